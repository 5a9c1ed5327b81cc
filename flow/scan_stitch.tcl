# Scan chain stitching of hre

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# Find the clock port behind a net, through buffers, inverters and clock gates
proc clock_root {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Order flops in bands of rows, turning at the end of each band
proc snake {flops downward} {
  set band $::env(SCAN_BAND)
  set rows {}
  foreach flop $flops {
    lassign $flop inst x y
    dict lappend rows [expr {int($y / $band)}] $flop
  }
  set keys [lsort -integer [dict keys $rows]]
  if {$downward} {
    set keys [lreverse $keys]
  }
  set ordered {}
  set eastward 1
  foreach key $keys {
    set row [lsort -real -index 1 [dict get $rows $key]]
    if {!$eastward} {
      set row [lreverse $row]
    }
    set ordered [concat $ordered $row]
    set eastward [expr {!$eastward}]
  }
  return $ordered
}

# Collect the scan flops with their places and clock ports
set flops {}
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
  set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {$root eq ""} {
    error "scan: no clock port found behind [$inst getName]"
  }
  lappend flops [list $inst $x $y]
  dict set domains $inst $root
}
set chains $::env(SCAN_CHAINS)
set total [llength $flops]
puts "scan: $total scan flops in [llength [lsort -unique [dict values $domains]]] clock domains"

# Cut the block into vertical strips of equal flop counts, one chain each
# Each chain runs down the west half of its strip and back up the east half, so
# that both of its ends lie near the north edge with the scan ports. Within a
# chain the flops of each clock come together, so it changes clock at most once,
# and it ends on the clock that times the scan ports.
set by_x [lsort -real -index 1 $flops]
set start 0
set lockups 0
set dead_nets {}
set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
  set length [expr {$total / $chains + ($chain < $total % $chains ? 1 : 0)}]
  set strip [lrange $by_x $start [expr {$start + $length - 1}]]
  incr start $length
  set groups {}
  foreach flop $strip {
    dict lappend groups [dict get $domains [lindex $flop 0]] $flop
  }
  set roots [lsort [dict keys $groups]]
  set last [lsearch -exact $roots $::env(SCAN_CLOCK)]
  if {$last >= 0} {
    set roots [concat [lreplace $roots $last $last] $::env(SCAN_CLOCK)]
  }
  set order {}
  foreach root $roots {
    set members [lsort -real -index 1 [dict get $groups $root]]
    set half [expr {[llength $members] / 2}]
    set order [concat $order [snake [lrange $members 0 [expr {$half - 1}]] 1] \
      [snake [lrange $members $half end] 0]]
  }

  # Join scan_in to the first flop, each QN to the next SI, the last QN to scan_out
  set port_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$port_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $port_in connect $net
  }
  set previous ""
  foreach flop $order {
    set inst [lindex $flop 0]
    if {$previous ne "" && [dict get $domains $previous] ne [dict get $domains $inst]} {
      # Hold the bit for half a cycle where the chain changes clock
      set latch [odb::dbInst_create $block [$db findMaster $::env(LOCKUP_CELL)] "scan_lockup_$chain"]
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      set net [odb::dbNet_create $block "scan_lockup_${chain}_q"]
      [$latch findITerm Q] connect $net
      set location [$previous getLocation]
      $latch setLocation [lindex $location 0] [lindex $location 1]
      $latch setPlacementStatus PLACED
      puts $chain_file "$chain lockup [$latch getName]"
      incr lockups
    }
    [$inst findITerm SI] connect $net
    puts $chain_file "$chain flop [$inst getName]"
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_qn"]
      $output connect $net
    }
    set previous $inst
  }
  set port_out [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$port_out getNet]
  if {$old_net ne "NULL"} {
    lappend dead_nets $old_net
  }
  $port_out disconnect
  $port_out connect $net
  puts [format "scan: chain %d, %d flops, %s to %s" $chain [llength $order] \
    [[lindex $order 0 0] getName] [[lindex $order end 0] getName]]
}
close $chain_file
puts "scan: $chains chains, $lockups lockup latches"

# Remove the cells that held scan_out low in the RTL
# Synthesis drives each port from a buffer on one tie cell. The buffers would be left
# driving nets that still carry the ports' names, so every net that drives nothing is
# removed with its driver, back to the tie cell.
while {[llength $dead_nets]} {
  set net [lindex $dead_nets 0]
  set dead_nets [lrange $dead_nets 1 end]
  if {[llength [$net getBTerms]]} continue
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      incr loads
    }
  }
  if {$loads} continue
  if {$driver ne ""} {
    set inst [$driver getInst]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ni $dead_nets} {
        lappend dead_nets [$iterm getNet]
      }
    }
    puts "scan: removed [$inst getName] ([[$inst getMaster] getName]), which drove nothing"
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
}
