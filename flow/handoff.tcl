# Hand-off views of hre

source [file join [file dirname [info script]] common.tcl]

set view $::env(HANDOFF_VIEW)
set views $::env(HANDOFF_DIR)
file mkdir $views

# Abstract and netlist from the final database
if {$view eq "abstract"} {
  load_stage final
  set top [[ord::get_db_block] getName]

  # Close the busy layers, M1 to M7, over the whole block, while M8 and M9 keep their
  # straps as drawn, so that the chip sees the supply mesh and its pins
  write_abstract_lef -edge_detail 0 $views/$top.lef
  write_verilog -include_pwr_gnd -remove_cells $::env(FILL_CELLS) $views/$top.v
  puts "handoff: wrote the abstract and the netlist of $top"

  # Find the side and position of every signal pin
  # A pin lies on the die edge nearest its shape's centre. Positions run west to east on
  # the north and south edges and south to north on the east and west edges.
  set block [ord::get_db_block]
  set scale [expr {double([$block getDefUnits])}]
  set die [$block getDieArea]
  set rows {}
  foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    set name [$term getName]
    set boxes {}
    foreach pin [$term getBPins] {
      lappend boxes {*}[$pin getBoxes]
    }
    if {[llength $boxes] != 1} {
      error "handoff: pin $name has [llength $boxes] shapes, expected one"
    }
    set box [lindex $boxes 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 - [$die xMin]}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 - [$die yMin]}]
    set edges [list north [expr {[$die dy] - $y}] $x east [expr {[$die dx] - $x}] $y south $y $x west $x $y]
    set nearest {}
    foreach {side distance along} $edges {
      if {$nearest eq "" || $distance < [lindex $nearest 1]} {
        set nearest [list $side $distance $along]
      }
    }
    lassign $nearest side distance along
    set position [expr {$along / $scale}]
    lappend rows [list [lsearch {north east south west} $side] $position $name \
      [string tolower [$term getIoType]] $side [[$box getTechLayer] getName]]
  }

  # Write the pin order, side by side
  set stream [open $views/${top}_pins.csv w]
  puts $stream "pin,direction,side,layer,position_um"
  set counts [dict create north 0 east 0 south 0 west 0]
  foreach row [lsort -integer -index 0 [lsort -real -index 1 [lsort -dictionary -index 2 $rows]]] {
    lassign $row order position name direction side layer
    puts $stream [format "%s,%s,%s,%s,%.3f" $name $direction $side $layer $position]
    dict incr counts $side
  }
  close $stream
  puts "handoff: wrote the order of [llength $rows] pins of $top, by side: $counts"
  exit
}

# Constraints of one mode, as the flow reads them on the final layout
# The timer writes them out, so that the port budgets that the helper procedures place
# at the mean clock arrival name a register's clock pin and no helper or path.
if {$view in {func shift}} {
  load_stage_corners final
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/final.spef
  }
  set top [[ord::get_db_block] getName]
  set ::clock_tree_built 1
  read_constraints $view

  # Hold scan shift off again in the functional mode, since read_constraints frees it for repair
  if {$view eq "func"} {
    set_case_analysis 0 [get_ports $::env(SCAN_ENABLE)]
  }

  write_sdc -no_timestamp $views/${top}_$view.sdc
  puts "handoff: wrote the $view constraints of $top"
  exit
}

# Timing view of one corner
# Each corner has a session of its own, because with several corners loaded the fast
# model takes some of its figures (the minimum period) from the slow corner.
if {$view ni {slow fast}} {
  error "handoff: unknown view $view"
}
set corner_tag [dict get {slow SS fast FF} $view]
define_corners $view
foreach file [concat $::env(LIBS_$corner_tag) $::env(CLOCK_LIBS_$corner_tag) $::env(MACRO_LIBS)] {
  read_liberty -corner $view $file
}
read_db $::env(RESULTS_DIR)/final.odb
read_spef -corner $view $::env(RESULTS_DIR)/final.spef
set top [[ord::get_db_block] getName]

# Read the functional constraints without the input drivers
set ::clock_tree_built 1
set ::hre_views 1
read_constraints

# Hold scan shift off again, since read_constraints frees it for repair
set_case_analysis 0 [get_ports $::env(SCAN_ENABLE)]

write_timing_model -corner $view -library_name ${top}_$view -cell_name $top $views/${top}_$view.lib

# Record the ports that the layout times, for the check of the views
set reports $::env(RESULTS_DIR)/reports
file mkdir $reports
set stream [open $reports/handoff_ports_$view.txt w]
foreach port [get_ports *] {
  puts $stream [join [list [get_full_name $port] [get_property $port direction] [get_property $port slack_max] \
    [get_property $port slack_min]]]
}
close $stream

# Report the layout's own figures of a few ports in the terms of the view's arcs
# The view's checks carry the derates of the constraints and its delay arcs don't, so the
# inputs are timed with them and the outputs without. Uncertainty is left out of both.
set_clock_uncertainty 0 [all_clocks]
set figures {}
foreach port $::env(HANDOFF_PORTS) {
  set object [get_ports $port]
  if {[get_property $object direction] ne "input"} continue
  set setup {}
  set hold {}
  foreach edge {rise fall} {
    set path [find_timing_paths -${edge}_from $object -path_delay max]
    set start [get_property [lindex [get_property $path points] 0] arrival]
    set period [get_property [get_property $path endpoint_clock] period]
    lappend setup [expr {$period - $start - [get_property $path slack]}]
    set path [find_timing_paths -${edge}_from $object -path_delay min]
    set start [get_property [lindex [get_property $path points] 0] arrival]
    lappend hold [expr {$start - [get_property $path slack]}]
  }
  lappend figures [format "%s setup %.1f hold %.1f" $port [tcl::mathfunc::max {*}$setup] [tcl::mathfunc::max {*}$hold]]
}
unset_timing_derate
foreach port $::env(HANDOFF_PORTS) {
  set object [get_ports $port]
  if {[get_property $object direction] ne "output"} continue
  set late {}
  set early {}
  foreach edge {rise fall} {
    lappend late [get_property [find_timing_paths -${edge}_to $object -path_delay max] arrival]
    lappend early [get_property [find_timing_paths -${edge}_to $object -path_delay min] arrival]
  }
  lappend figures [format "%s clock-to-output late %.1f early %.1f" $port [tcl::mathfunc::max {*}$late] \
    [tcl::mathfunc::min {*}$early]]
}
set stream [open $reports/handoff_layout_$view.txt w]
puts $stream [join $figures "\n"]
close $stream
puts "handoff: layout figures of the $view view's example ports, in ps"
puts [join $figures "\n"]
