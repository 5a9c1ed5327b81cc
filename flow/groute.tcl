# Global routing of hre

source [file join [file dirname [info script]] common.tcl]

load_stage_corners vt
set ::clock_tree_built 1
read_constraints
set_route_layers
set reports $::env(RESULTS_DIR)/reports
file mkdir $reports

# Repair slew, load and fanout with the reset bypass free
# The bypass drives the synchronous resets in scan shift only, so with scan_mode held at 0
# its nets are constant and repair leaves them alone. On the first routed 1 GHz layout the
# core reset's bypass reached five loads with a slew of 364 ps against 320 ps.
proc repair_electrical {args} {
  unset_case_analysis [get_ports scan_mode]
  repair_design {*}$args
  set_case_analysis 0 [get_ports scan_mode]
}

# Route globally
global_route -congestion_iterations $::env(GROUTE_ITERATIONS) -verbose \
  -congestion_report_file $reports/groute_congestion.rpt

# Repair what the routed wires show
estimate_parasitics -global_routing
report_clock_tree groute_before_repair
report_stage_timing groute_before_repair {slow fast}
repair_electrical -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)

# Change only the cells of paths under the margin
# Sizing every cell together for slack and area resized 14,085 cells of the first 1 GHz
# layout here, most of them on paths that met.
repair_setup -setup_margin $::env(SETUP_SLACK_MARGIN) -few_cells

# Pad hold with the kit's delay cells as well as buffers
# A thousand or more ends fall under the hold margin once the wires are routed, and their
# padding takes over 2,000 cells. A delay cell gives more delay for its area than a buffer,
# and it drives one nearby pin, so its weak output does no harm.
unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
set_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
repair_electrical -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
join_fences
detailed_placement
check_placement -verbose
global_connect

# Route all nets again, since an incremental route leaves the repair's overflow in place,
# and stop on any overflow that remains
utl::teeStringBegin
global_route -congestion_iterations $::env(GROUTE_ITERATIONS) -verbose \
  -congestion_report_file $reports/groute_congestion.rpt
set log [utl::teeStringEnd]
if {[regexp {exceed the adjusted capacity by (\d+) tracks} $log -> overflow]} {
  error "groute: overflow of $overflow tracks, see $reports/groute_congestion.rpt"
}
puts "groute: no overflow"

estimate_parasitics -global_routing
report_clock_tree groute
report_stage_timing groute {slow fast}
save_stage groute
write_guides $::env(RESULTS_DIR)/groute.guide
