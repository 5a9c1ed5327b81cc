# Threshold voltage of hre

source [file join [file dirname [info script]] common.tcl]

load_stage_corners cts
set ::clock_tree_built 1
read_constraints
set_route_layers
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
estimate_parasitics -placement
set reports $::env(RESULTS_DIR)/reports
file mkdir $reports

# Count the standard cells of each flavour, returning the SLVT share in percent
proc report_flavours {stage} {
  set counts [dict create L 0 R 0 SL 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match TAPCELL* $master]} continue
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavour]} {
      dict incr counts $flavour
    }
  }
  set cells [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
  foreach flavour {SL L R} name {SLVT LVT RVT} {
    puts [format "vt: %s %s %d cells, %.2f%%" $stage $name [dict get $counts $flavour] \
      [expr {100.0 * [dict get $counts $flavour] / $cells}]]
  }
  return [expr {100.0 * [dict get $counts SL] / $cells}]
}

# Report the cells' leakage at the fast corner, where it is highest, apart from the macros
proc report_leakage {stage} {
  set file $::env(RESULTS_DIR)/reports/${stage}_power_fast.txt
  report_power -corner fast -digits 6 > $file
  set stream [open $file]
  set leakage 0.0
  set groups 0
  while {[gets $stream line] >= 0} {
    if {[regexp {^(Sequential|Combinational|Clock)\s+\S+\s+\S+\s+(\S+)\s+\S+} $line -> group value]} {
      set leakage [expr {$leakage + $value}]
      incr groups
    }
  }
  close $stream
  if {$groups != 3} {
    error "vt: $groups of the three cell groups in $file"
  }
  puts [format "vt: %s cell leakage at FF %.2f uW" $stage [expr {$leakage * 1e6}]]
}

report_flavours before
report_leakage vt_before
report_stage_timing vt_before {slow fast}
unset_case_analysis [get_ports $::env(SCAN_ENABLE)]

# Swap threshold voltages by slack
# Synthesis and the repair after the tree use RVT and LVT, which left the clock tree stage
# about 16 ps over 1 GHz before routing. Cells on paths under the margin move to a faster
# flavour, SLVT among them, and cells with slack to spare go back to a slower one for
# leakage. Nothing else changes here: no sizing, buffering or moves.
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $::env(DONT_USE_CELLS)
repair_setup -sequence vt_swap -setup_margin $::env(VT_SETUP_MARGIN)

# Bar SLVT from every later repair, so that its share stays what this step set
set_dont_use $::env(CLOCK_ONLY_CELLS)
set share [report_flavours after]
if {$share > $::env(VT_SLVT_SHARE)} {
  error [format "vt: SLVT share %.2f%% over the step's bound of %s%%" $share $::env(VT_SLVT_SHARE)]
}

# Repair hold at both corners, since faster cells shorten the hold paths too
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
join_fences
detailed_placement
check_placement -verbose
global_connect
check_supplies 1

estimate_parasitics -placement
report_leakage vt_after
report_stage_timing vt {slow fast}
save_stage vt
