# Placement of hre

source [file join [file dirname [info script]] common.tcl]

load_stage scan
read_constraints

# Route on M2 to M7, with the platform's margin for detailed routing
source $::env(PLATFORM_DIR)/fastroute.tcl

# Spread the cells, timed with the functional constraints
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# Release the low-density region, which the legalizer would take as a hard blockage
# Global placement has already spread the cells in it to the region's density.
foreach blockage [[ord::get_db_block] getBlockages] {
  odb::dbBlockage_destroy $blockage
}

# Stitch the chains by location
source [file join [file dirname [info script]] scan_stitch.tcl]
global_connect

# Stop on an illegal macro, an open supply pin or an unconstrained endpoint
check_macros
check_supplies 0
check_constraints
save_stage place_global

# Repair slew, load and fanout, the scan enable's among them
set_max_fanout $::env(MAX_FANOUT) [current_design]
estimate_parasitics -placement
repair_design

# Legalize
detailed_placement
check_placement -verbose
global_connect
check_supplies 1

# Report timing at the slow corner
set reports $::env(RESULTS_DIR)/reports
file mkdir $reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded > $reports/place_setup.txt
report_checks -path_delay min -group_path_count 3 > $reports/place_hold.txt
foreach clock {core_clk ctl_clk} {
  set file $reports/place_endpoints_$clock.txt
  report_checks -path_group $clock -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -format end > $file
  set worst INF
  set total 0.0
  set failing 0
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    if {![regexp {\s(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> slack]} continue
    if {$worst eq "INF" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  close $stream
  puts [format "timing: %s worst slack %s ps, tns %.1f ps, %d failing endpoints" $clock $worst $total $failing]
}
report_wns
report_tns
report_design_area

save_stage place
write_verilog -remove_cells $::env(TAP_CELL_NAME) $::env(RESULTS_DIR)/place.v

# Estimate routing congestion, without keeping the routes
global_route -allow_congestion -verbose -congestion_report_file $reports/place_congestion.rpt
