# Clock insertion and skew check of hre

source [file join [file dirname [info script]] common.tcl]

set corner $::env(CHECK_CORNER)
set insertion_limit $::env(CLOCK_INSERTION_LIMIT)
set skew_limit $::env(CLOCK_SKEW_LIMIT)
puts "check: clocks at the $corner corner of $::env(CHECK_DEF)"

# Read the corner's views, the routed layout and its parasitics
if {$corner eq "slow"} {
  set libraries [concat $::env(LIBS_SS) $::env(SLVT_LIBS_SS)]
} elseif {$corner eq "fast"} {
  set libraries [concat $::env(LIBS_FF) $::env(SLVT_LIBS_FF)]
} else {
  error "check: no corner named $corner"
}
read_lef $::env(TECH_LEF)
foreach file [concat $::env(CELL_LEFS) $::env(SLVT_LEF) $::env(MACRO_LEFS)] {
  read_lef $file
}
foreach file [concat $libraries $::env(MACRO_LIBS)] {
  read_liberty $file
}
read_def $::env(CHECK_DEF)
set ::clock_tree_built 1
read_constraints
read_spef $::env(CHECK_SPEF)

# Stop on clock nets that the parasitics leave out
utl::teeStringBegin
report_parasitic_annotation -report_unannotated
set log [utl::teeStringEnd]
set unannotated 0
foreach line [split $log "\n"] {
  set name [string trim $line]
  if {$name eq "" || [llength $name] != 1} continue
  set pin [get_pins -quiet $name]
  if {$pin ne "" && [get_property $pin clocks] ne ""} {
    puts "check: clock driver $name has no parasitics"
    incr unannotated
  }
}
if {$unannotated} {
  error "check: $unannotated clock nets have no parasitics in $::env(CHECK_SPEF)"
}

# Time the tree without the derates, which belong to the paths and not to the tree's delay
set_timing_derate -early -cell_delay 1.0
set_timing_derate -late -cell_delay 1.0
set_timing_derate -early -net_delay 1.0
set_timing_derate -late -net_delay 1.0
set_timing_derate -early -cell_delay 1.0 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.0 [get_lib_cells */fakeram*]

# Count every macro clock pin among the sinks
set macros 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macros
  }
}
set macro_sinks [dict create]
foreach sink [clock_sinks] {
  lassign $sink clock pin
  if {[string match "*/$::env(MACRO_CLOCK_PIN)" [get_full_name $pin]]} {
    dict incr macro_sinks $clock
  }
}
set timed [tcl::mathop::+ 0 {*}[dict values $macro_sinks]]
if {$timed != $macros} {
  error "check: $timed macro clock pins are timed, of $macros macros"
}

# Judge each clock
set failures 0
set figures [clock_tree_figures]
if {[llength $figures] != [llength [all_clocks]]} {
  error "check: [llength $figures] clocks with sinks, [llength [all_clocks]] defined"
}
foreach entry $figures {
  lassign $entry clock count insertion skew
  if {![string is double -strict $insertion] || ![string is double -strict $skew]} {
    error "check: $clock has no arrival at some sink"
  }
  set verdict PASS
  if {$insertion > $insertion_limit} {
    puts [format "FAIL %s %s: insertion %.1f ps over %s ps" $clock $corner $insertion $insertion_limit]
    set verdict FAIL
  }
  if {$skew > $skew_limit} {
    puts [format "FAIL %s %s: skew %.1f ps over %s ps" $clock $corner $skew $skew_limit]
    set verdict FAIL
  }
  if {$verdict eq "FAIL"} {
    incr failures
  }
  set clock_macros [expr {[dict exists $macro_sinks $clock] ? [dict get $macro_sinks $clock] : 0}]
  puts [format "%s %s %s: %d sinks (%d macros), insertion %.1f ps (limit %s), skew %.1f ps (limit %s)" \
    $verdict $clock $corner $count $clock_macros $insertion $insertion_limit $skew $skew_limit]
}
if {$failures} {
  error "check: FAIL, $failures clocks out of their limits at the $corner corner"
}
puts "check: PASS, every clock within its limits at the $corner corner"
