# Common steps of the layout scripts

source [file join [file dirname [info script]] settings.tcl]

set_thread_count $::env(NUM_CORES)

# Read the kit's views: LEF for a new design, Liberty at the slow corner always
proc read_libraries {with_lef} {
  if {$with_lef} {
    read_lef $::env(TECH_LEF)
    foreach file [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
      read_lef $file
    }
  }
  foreach file [concat $::env(LIBS_SS) $::env(MACRO_LIBS)] {
    read_liberty $file
  }
}

# Load the database of an earlier step
proc load_stage {name} {
  read_libraries 0
  read_db $::env(RESULTS_DIR)/$name.odb
}

# Load the database of an earlier step with the slow and fast corners
# The macros have a typical view only, so both corners read the same one.
proc load_stage_corners {name} {
  define_corners slow fast
  foreach corner {slow fast} files [list $::env(LIBS_SS) $::env(LIBS_FF)] \
    slvt_files [list $::env(SLVT_LIBS_SS) $::env(SLVT_LIBS_FF)] {
    foreach file [concat $files $slvt_files $::env(MACRO_LIBS)] {
      read_liberty -corner $corner $file
    }
  }
  read_db $::env(RESULTS_DIR)/$name.odb
}

# Write the database and a DEF of a step
proc save_stage {name} {
  write_db $::env(RESULTS_DIR)/$name.odb
  write_def $::env(RESULTS_DIR)/$name.def
  puts "saved $name"
}

# Read a mode's constraints, and stop on any line that matches nothing
proc read_constraints {{mode func}} {
  set file [expr {$mode eq "shift" ? $::env(SDC_SHIFT_FILE) : $::env(SDC_FILE)}]
  utl::teeStringBegin
  read_sdc $file
  set log [utl::teeStringEnd]
  # The fast Liberty lacks a few XOR arcs of the slow one (STA-1122), which the timer
  # reports when it first links the corners; that is no fault of the constraints.
  set faults [regexp -all -inline -line {^\[WARNING STA-(?!1122\])\d+\].*$} $log]
  if {[llength $faults]} {
    puts [join $faults "\n"]
    error "constraints: [llength $faults] lines of $file match nothing or do nothing"
  }

  # Free the scan enable in the functional mode, so that repair buffers its net and shift
  # paths get hold repair. The sign-off modes hold it by case analysis.
  if {$mode eq "func"} {
    unset_case_analysis [get_ports $::env(SCAN_ENABLE)]
  }

  # Wire values, with M8 and M9 from the extraction rules since the platform leaves them out
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
  set_dont_use $::env(DONT_USE_CELLS)

  # Keep the clock tree's own flavour out of repair once the tree stands
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_dont_use $::env(CLOCK_ONLY_CELLS)
  }
}

# Repair setup with the scan enable held at its functional value
# Sign-off times the functional mode with scan_en at 0 and shift at 10 ns, so paths through
# the scan enable's tree need nothing at 1 GHz. Left free, they drew setup repair, and the
# threshold voltage step put 22% of the cells into SLVT for them.
proc repair_setup {args} {
  set_case_analysis 0 [get_ports $::env(SCAN_ENABLE)]
  repair_timing -setup {*}$args
  unset_case_analysis [get_ports $::env(SCAN_ENABLE)]
}

# Put the repair cells that stand inside a fenced region into its group
# Repair, hold and clock buffers join no group, so legalization would push those that
# repair placed inside a fence out to its edge, where they crowd the rows and the routes
# along it. At 1 GHz the repair of the placement left 744 such cells inside the fences.
proc join_fences {} {
  set block [ord::get_db_block]
  set fences {}
  foreach region [$block getRegions] {
    set groups [$region getGroups]
    if {[llength $groups] != 1} continue
    foreach box [$region getBoundaries] {
      lappend fences [list [lindex $groups 0] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    foreach fence $fences {
      lassign $fence group llx lly urx ury
      if {$x >= $llx && $x < $urx && $y >= $lly && $y < $ury} {
        $group addInst $inst
        incr joined
        break
      }
    }
  }
  puts "fences: $joined ungrouped cells joined the fence they stand in"
}

# Stop on a macro that is unplaced, off the grid, outside the core or overlapping another
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set boxes {}
  set faults 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    set llx [$box xMin]
    set lly [$box yMin]
    set urx [$box xMax]
    set ury [$box yMax]
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED" && [$inst getPlacementStatus] ne "FIXED"} {
      puts "macro $name: not fixed ([$inst getPlacementStatus])"
      incr faults
    }
    if {$llx % $grid || $lly % $grid} {
      puts "macro $name: off the manufacturing grid"
      incr faults
    }
    if {$llx < [$core xMin] || $lly < [$core yMin] || $urx > [$core xMax] || $ury > [$core yMax]} {
      puts "macro $name: outside the core"
      incr faults
    }
    foreach {other ollx olly ourx oury} $boxes {
      if {$llx < $ourx && $ollx < $urx && $lly < $oury && $olly < $ury} {
        puts "macro $name: overlaps $other"
        incr faults
      }
    }
    lappend boxes $name $llx $lly $urx $ury
  }
  if {$faults} {
    error "macros: $faults faults"
  }
  puts "macros: [expr {[llength $boxes] / 5}] placed legally"
}

# Stop on a supply pin without a net, or a supply net whose shapes are not joined
# Cells join the rails only once they are legal, so before that only the grid is checked.
proc check_supplies {legal} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
        if {$open < 10} {
          puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] has no net"
        }
        incr open
      }
    }
  }
  if {$open} {
    error "supplies: $open supply pins have no net"
  }
  foreach net {VDD VSS} {
    if {$legal} {
      check_power_grid -net $net
    } else {
      check_power_grid -net $net -floorplanning
    }
  }
  puts "supplies: every supply pin is connected"
}

# Stop on clock faults and on endpoints that no constraint reaches
# check_setup also lists endpoints that set_max_delay alone times (the reset pins),
# so each listed endpoint is looked up and only those without a slack count.
proc check_constraints {} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints
  set log [utl::teeStringEnd]
  set open {}
  set listing 0
  foreach line [split $log "\n"] {
    if {[regexp {unconstrained endpoints} $line]} {
      set listing 1
    } elseif {$listing && [regexp {^\s+(\S+)$} $line -> name]} {
      set object [get_pins -quiet $name]
      if {$object eq ""} {
        set object [get_ports -quiet $name]
      }
      if {$object eq "" || [get_property $object slack_max] eq "INF"} {
        lappend open $name
      }
    } else {
      set listing 0
    }
  }
  if {[llength $open]} {
    error "constraints: [llength $open] endpoints are unconstrained: [lrange $open 0 9]"
  }
  if {![check_setup -no_clock -multiple_clock -loops -generated_clocks]} {
    error "constraints: clock faults (check_setup)"
  }
  puts "constraints: every endpoint is constrained"
}

# Report a stage's functional timing: paths, and worst and total slack by clock
# The scan enable goes back to its functional value, which repair had freed.
# With corners, each gets its own reports, named by the corner.
proc report_stage_timing {stage {corners {}} {mode func}} {
  if {$mode eq "func"} {
    set_case_analysis 0 [get_ports $::env(SCAN_ENABLE)]
  }
  set reports $::env(RESULTS_DIR)/reports
  file mkdir $reports
  if {$corners eq ""} {
    set corners [list {}]
  }
  foreach corner $corners {
    set select {}
    set tag $stage
    if {$corner ne ""} {
      set select [list -corner $corner]
      set tag ${stage}_$corner
    }
    report_checks {*}$select -path_delay max -group_path_count 3 -format full_clock_expanded > $reports/${tag}_setup.txt
    report_checks {*}$select -path_delay min -group_path_count 3 -format full_clock_expanded > $reports/${tag}_hold.txt
    report_check_types {*}$select -max_slew -max_capacitance -violators > $reports/${tag}_electrical.txt
    set stream [open $reports/${tag}_electrical.txt]
    set violations [regexp -all {\(VIOLATED\)} [read $stream]]
    close $stream
    puts "electrical: $stage $corner $violations slew and capacitance violations"
    foreach clock {core_clk ctl_clk} {
      foreach check {max min} name {setup hold} prefix {"" hold_} {
        set file $reports/${tag}_${prefix}endpoints_$clock.txt
        report_checks {*}$select -path_group $clock -path_delay $check -group_path_count 100000 \
          -endpoint_path_count 1 -format end > $file
        lassign [sum_endpoints $file] worst total failing
        puts [format "timing: %s %s %s %s worst slack %s ps, tns %.1f ps, %d failing endpoints" \
          $stage $corner $name $clock $worst $total $failing]
      }
    }
  }
  report_design_area
}

# Worst slack, total negative slack and failing count of an endpoint report
proc sum_endpoints {file} {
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
  return [list $worst $total $failing]
}

# Collect the clock pins of registers and macros, with the clock of each
proc clock_sinks {} {
  set sinks {}
  foreach pin [concat [all_registers -clock_pins] [get_pins -quiet -hierarchical */$::env(MACRO_CLOCK_PIN)]] {
    foreach clock [get_property $pin clocks] {
      lappend sinks [list [get_property $clock name] $pin]
    }
  }
  return [lsort -unique -index 1 $sinks]
}

# Insertion delay and skew of each clock, macro clock pins included
# Insertion is the latest late arrival at a sink and skew the spread of late arrivals, over
# the corners that the session has loaded. Returns a list of clock, sinks, insertion and skew.
proc clock_tree_figures {} {
  set arrivals [dict create]
  foreach sink [clock_sinks] {
    lassign $sink clock pin
    dict lappend arrivals $clock [get_property $pin arrival_max_rise]
  }
  set figures {}
  foreach clock [lsort [dict keys $arrivals]] {
    set values [lsort -real [dict get $arrivals $clock]]
    set first [lindex $values 0]
    set last [lindex $values end]
    lappend figures [list $clock [llength $values] $last [expr {$last - $first}]]
  }
  return $figures
}

# Print the clock figures of a stage, and the tool's latency report of each corner
proc report_clock_tree {stage {corners {slow fast}}} {
  foreach entry [clock_tree_figures] {
    lassign $entry clock count insertion skew
    puts [format "clocks: %s %s %d sinks, insertion %.1f ps, skew %.1f ps" $stage $clock $count $insertion $skew]
  }
  foreach corner $corners {
    report_clock_latency -corner $corner
  }
}

# Count the markers of a report of the router's checker
proc count_markers {file} {
  set count 0
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
      incr count
    }
  }
  close $stream
  return $count
}

# Set the routing layers, and the share of each layer's tracks kept back for detailed routing
# M5 to M7 carry no cell pins, so they keep back less than the platform's 25%.
proc set_route_layers {} {
  source $::env(PLATFORM_DIR)/fastroute.tcl
  foreach {layer adjustment} $::env(GROUTE_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# Legalize the cells given with every other placed cell locked, so that only they move
proc legalize {movable} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $movable $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Route in detail on the flow's layers, and stop on any router marker or antenna violation;
# the kit has no diode cell
proc detail_route_checked {name} {
  set reports $::env(RESULTS_DIR)/reports
  detailed_route -output_drc $reports/${name}_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -verbose 1
  set markers [count_markers $reports/${name}_drc.rpt]
  puts "$name: $markers router markers after detailed routing"
  if {$markers > 0} {
    error "$name: $markers router markers, see $reports/${name}_drc.rpt"
  }
  set antennas [check_antennas -report_file $reports/${name}_antenna.rpt]
  puts "$name: $antennas antenna violations after detailed routing"
  if {$antennas > 0} {
    error "$name: $antennas antenna violations, see $reports/${name}_antenna.rpt"
  }
}
