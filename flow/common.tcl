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

# Write the database and a DEF of a step
proc save_stage {name} {
  write_db $::env(RESULTS_DIR)/$name.odb
  write_def $::env(RESULTS_DIR)/$name.def
  puts "saved $name"
}

# Read the functional constraints, and stop on any line that matches nothing
proc read_constraints {} {
  utl::teeStringBegin
  read_sdc $::env(SDC_FILE)
  set log [utl::teeStringEnd]
  set faults [regexp -all -inline -line {^\[WARNING STA-\d+\].*$} $log]
  if {[llength $faults]} {
    error "constraints: [llength $faults] lines of $::env(SDC_FILE) match nothing or do nothing"
  }

  # Free the scan enable, so that repair buffers its net and shift paths get hold repair.
  # The sign-off modes hold it by case analysis.
  unset_case_analysis [get_ports $::env(SCAN_ENABLE)]

  # Wire values, with M8 and M9 from the extraction rules since the platform leaves them out
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
  set_dont_use $::env(DONT_USE_CELLS)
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
