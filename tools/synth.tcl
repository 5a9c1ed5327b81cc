# Spicebush-HRE synthesis

# Read the words from make
set options [dict create threads 8 stages ""]
foreach word $argv {
  if {![regexp {^([a-z_]+)=(.*)$} $word -> key value]} {
    error "synth.tcl: expected key=value, got '$word'"
  }
  dict set options $key $value
}
foreach key {top netlist sdc libs macros lefs rtl} {
  if {![dict exists $options $key]} { error "synth.tcl: $key= is missing" }
}
set top [dict get $options top]
set netlist [dict get $options netlist]
set reports [file dirname $netlist]
puts "synth: $top into $netlist"

# Libraries, standard cells first so that they set ps and fF
set_thread_count [dict get $options threads]
read_liberty {*}[dict get $options libs]
read_liberty {*}[dict get $options macros]
read_lef {*}[dict get $options lefs]
flow_source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# Bar cells that layout or scan can't use
# Flip-flops without a scan twin of the same output polarity stay out: DFFHQx4 and
# DFFLQx4 have Q while SDFH and SDFL have QN, and DFFASRHQN has none. Scan flops come
# from the scan swap after the floorplan.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  SDF*
  DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*
  DHLx* DLLx*
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# Keep every register of the RTL by name and in its own polarity, for the register-by-register proofs
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Read the design
read_rtl -top $top {*}[dict get $options rtl]
link_design $top

# Keep the clock gates that the RTL places (u_icg inside hre_clock_gate), even where one is always enabled
set gates [get_cells -hierarchical -quiet *u_icg]
puts "synth: [llength $gates] clock gates kept"
if {[llength $gates]} { set_dont_touch $gates }

# Constraints of the functional mode
read_sdc -read_dir /opt/signoff [dict get $options sdc]

# Build
set stages [dict get $options stages]
if {$stages ne ""} {
  file delete -force $stages
  synthesize -stages $stages
} else {
  synthesize
}
write_netlist $netlist

# Report
report_results > $reports/results.txt
report_cell_usage > $reports/cells.txt
report_estimate -path_count 4 > $reports/estimate.txt
report_checks -group_count 20 -format end > $reports/endpoints.txt
report_checks -path_count 1 -to [get_ports -filter "direction == output"] > $reports/worst_outputs.txt

# Report the worst paths into the registers and macros of each clock
set worst {}
foreach clock {core_clk ctl_clk} {
  set file $reports/worst_$clock.txt
  report_checks -path_count 3 -to [all_registers -clock $clock -data_pins] > $file
  set channel [open $file]
  regexp {slack (-?[0-9.]+)} [read $channel] -> slack
  close $channel
  lappend worst "$clock [format %.0f $slack] ps"
}

# Count cells by threshold voltage, and their area apart from the macros
set counts [dict create L 0 R 0 SL 0 macro 0 other 0]
set cell_area 0.0
set macro_area 0.0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[string match fakeram* $master]} {
    dict incr counts macro
    set macro_area [expr {$macro_area + [get_property $cell area]}]
    continue
  }
  set cell_area [expr {$cell_area + [get_property $cell area]}]
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavour]} {
    dict incr counts $flavour
  } else {
    dict incr counts other
  }
}
set cells [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]

# Write the summary
set lines [list "standard_cells $cells"]
foreach flavour {L R SL} name {LVT RVT SLVT} {
  set share [expr {$cells ? 100.0 * [dict get $counts $flavour] / $cells : 0.0}]
  lappend lines [format "%s %d %.1f%%" $name [dict get $counts $flavour] $share]
}
lappend lines "macros [dict get $counts macro]" "other [dict get $counts other]"
lappend lines [format "area_cells %.1f um2" $cell_area] [format "area_macros %.1f um2" $macro_area]
foreach line $worst { lappend lines "worst_slack $line" }
set summary [open $reports/summary.txt w]
puts $summary [join $lines "\n"]
close $summary
puts "synth: [join $lines {, }]"
report_results
