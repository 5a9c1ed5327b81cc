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

# Corners as sign-off names them, with the libraries of each
set corners {slow {SS slow} typical {TT typical} fast {FF fast}}

# Load the final layout with one corner's libraries and parasitics
# One corner a session, because with several loaded the fast corner takes the slow
# corner's delays in places and the fast view would hide hold misses at the top.
# The broken check loads the slow corner beside the fast one instead.
proc load_corner {view} {
  set loaded [list $view]
  if {[info exists ::env(HANDOFF_MIXED)]} {
    set loaded [list slow $view]
  }
  define_corners {*}$loaded
  foreach corner $loaded {
    set tag [lindex [dict get $::corners $corner] 0]
    foreach file [concat $::env(LIBS_$tag) $::env(SLVT_LIBS_$tag) $::env(MACRO_LIBS)] {
      read_liberty -corner $corner $file
    }
  }
  read_db $::env(RESULTS_DIR)/final.odb
  foreach corner $loaded {
    read_spef -corner $corner $::env(RESULTS_DIR)/final.spef
  }
}

# Read a mode's constraints as sign-off reads them: the files of its sign-off
# configuration in order, from the project's root, with the clock tree built and the
# sign-off variables set. Stop on any line that matches nothing.
proc read_mode {mode view files} {
  lassign [dict get $::corners $view] tag role
  foreach {name value} [list SIGNOFF_MODE $mode SIGNOFF_CORNER $tag SIGNOFF_ROLE $role] {
    set ::$name $value
    set ::env($name) $value
  }
  set ::clock_tree_built 1
  utl::teeStringBegin
  foreach file $files {
    read_sdc $file
  }
  set log [utl::teeStringEnd]
  set faults [regexp -all -inline -line {^\[WARNING STA-(?!1122\])\d+\].*$} $log]
  if {[llength $faults]} {
    puts [join $faults "\n"]
    error "handoff: [llength $faults] lines of $files match nothing or do nothing"
  }
}

# Constraints of one mode at one corner, exactly as sign-off reads them
# The timer writes them out, so that the port budgets that at_mean_arrival places at the mean
# clock arrival name the clock pin of the register nearest that mean at this corner, and
# the file calls no procedure. The first lines name the files read and their digests.
if {[string match sdc_* $view]} {
  lassign [split $view _] - mode corner
  load_corner $corner
  set top [[ord::get_db_block] getName]
  set files $::env(HANDOFF_SDC_$mode)
  read_mode $mode $corner $files
  set file $views/${top}_${mode}_$corner.sdc
  write_sdc -no_timestamp -digits 6 $file.body
  set stream [open $file w]
  puts $stream "# $top constraints, mode $mode, corner $corner"
  foreach source $files {
    puts $stream "# read [file tail $source] sha256 [lindex [exec sha256sum $source] 0] from $source"
  }
  set body [open $file.body]
  puts -nonewline $stream [read $body]
  close $body
  close $stream
  file delete $file.body
  puts "handoff: wrote the $mode constraints of $top at the $corner corner from $files"
  exit
}

# Timing view of one corner
if {![dict exists $corners $view]} {
  error "handoff: unknown view $view"
}
load_corner $view
set top [[ord::get_db_block] getName]

# Read the functional constraints without the input drivers, since the model may count
# the clock port's driver into every arc
set ::hre_views 1
read_mode func $view $::env(HANDOFF_SDC_func)

set library $views/${top}_$view.lib
if {[info exists ::env(HANDOFF_MIXED)]} {
  set library $::env(HANDOFF_MIXED)
}
write_timing_model -corner $view -library_name ${top}_$view -cell_name $top $library
puts "handoff: wrote the $view timing view of $top to $library"
if {[info exists ::env(HANDOFF_MIXED)]} {
  exit
}

# Record what the layout gives each port, in the terms of the view's arcs
# Slacks are as constrained. Each clock's line gives the late and early arrival at the
# pin that its port budgets count from. The view's checks carry the derates of the
# constraints and its delay arcs don't, so inputs are timed with derates and outputs
# without. Clock uncertainty is in neither.
set reports $::env(RESULTS_DIR)/reports
file mkdir $reports
set stream [open $reports/handoff_ports_$view.txt w]
foreach clock {core_clk ctl_clk} {
  set reference [get_pins [lindex [at_mean_arrival $clock] end]]
  puts $stream [format "clock %s %.2f %.2f %.2f %.2f" $clock [get_property [get_clocks $clock] period] \
    [mean_clock_arrival $clock] [get_property $reference arrival_max_rise] [get_property $reference arrival_min_rise]]
}
set rows {}
foreach port [get_ports *] {
  set direction [get_property $port direction]
  if {$direction ni {input output}} continue
  lappend rows [list [get_full_name $port] $direction [get_property $port slack_max] [get_property $port slack_min]]
}
set_clock_uncertainty 0 [all_clocks]

# Take the worst of both edges for each port
# An input's setup is the capture edge less the input's arrival and the slack, and its
# hold the arrival less the slack, which is what the view's checks give.
proc input_figures {port} {
  set figures {}
  foreach delay {max min} {
    set path [find_timing_paths -from $port -path_delay $delay]
    if {$path eq ""} {
      return {}
    }
    set start [get_property [lindex [get_property $path points] 0] arrival]
    set clock [get_property $path endpoint_clock]
    if {$delay eq "max"} {
      lappend figures [expr {[get_property $clock period] - $start - [get_property $path slack]}]
    } else {
      lappend figures [expr {$start - [get_property $path slack]}]
    }
  }
  return [list [get_property $clock name] {*}$figures]
}
set clocks {}
foreach row $rows {
  lassign $row name direction
  if {$direction eq "input"} {
    dict set clocks $name [input_figures [get_ports $name]]
  } else {
    set path [find_timing_paths -to [get_ports $name] -path_delay max]
    dict set clocks $name [expr {$path eq "" ? {} : [get_property [get_property $path endpoint_clock] name]}]
  }
}

# Clock-to-output without derates
unset_timing_derate
foreach row $rows {
  lassign $row name direction slack_max slack_min
  set figures [dict get $clocks $name]
  if {$direction eq "output" && $figures ne ""} {
    set port [get_ports $name]
    lappend figures [get_property [find_timing_paths -to $port -path_delay max] arrival] \
      [get_property [find_timing_paths -to $port -path_delay min] arrival]
  }
  if {$figures eq ""} {
    set figures {- - -}
  }
  set values [lmap value [concat $slack_max $slack_min [lrange $figures 1 end]] {
    expr {[string is double -strict $value] ? [format %.2f $value] : $value}
  }]
  puts $stream [join [list port $name $direction [lindex $figures 0] {*}$values]]
}
close $stream
puts "handoff: recorded the layout's timing of [llength $rows] ports at the $view corner"
