# Clock tree of hre

source [file join [file dirname [info script]] common.tcl]

load_stage_corners place
read_lef -library $::env(SLVT_LEF)
read_constraints

# Free the tree's buffers, whose Liberty was read before their LEF
unset_dont_use [get_lib_cells [concat $::env(CTS_ROOT_BUFFER) $::env(CTS_BUFFERS) $::env(CTS_MACRO_BUFFER)]]
set_route_layers
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Estimate clock wires on the upper layers that the trunks use
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

# Take the macro clock pins off the clock nets
# The tree is then balanced on the registers alone, and each macro joins it below through a
# buffer of its own, at the registers' mean arrival.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm $::env(MACRO_CLOCK_PIN)]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "cts: [$inst getName] has no clock net"
  }
  lappend macro_clocks [list $iterm [$net getName]]
  $iterm disconnect
}
puts "cts: [llength $macro_clocks] macro clock pins taken off their nets"

# Build both trees from the pins in the north gap
clock_tree_synthesis \
  -root_buf $::env(CTS_ROOT_BUFFER) \
  -buf_list $::env(CTS_BUFFERS) \
  -max_skew $::env(CTS_MAX_SKEW) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -max_slew $::env(CTS_MAX_SLEW)

# Find the clock port behind a net through buffers alone, or nothing behind a gate
proc buffered_root {net} {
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
    if {![regexp {^(BUF|CKBUF)} [[$inst getMaster] getName]]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Hang each macro clock pin on a buffer of its own, fed from the tree net whose arrival
# suits it best
# The buffer stands at the macro's clock pin, since the pin takes 25 fF. Its arrival is
# first estimated from the net's arrival, the buffer and the wire to it, then measured,
# and a macro that misses the registers' mean arrival is fed again with the error known.
estimate_parasitics -placement
set targets [dict create]
foreach sink [clock_sinks] {
  lassign $sink clock pin
  dict lappend targets $clock [get_property $pin arrival_max_rise]
}
dict for {clock values} $targets {
  dict set targets $clock [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}
set tree_nets {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} continue
  set net [[$inst findITerm Y] getNet]
  set root [buffered_root $net]
  if {$root eq ""} continue
  lassign [$inst getLocation] x y
  lappend tree_nets [list $root $net $x $y [get_property [get_pins [$inst getName]/Y] arrival_max_rise]]
}

# Pick the tree net of a clock whose estimate comes nearest the target, favouring near nets
proc pick_feed {root x y offset target} {
  global tree_nets
  set dbu [[ord::get_db_block] getDefUnits]
  set best ""
  set best_cost 0
  foreach entry $tree_nets {
    lassign $entry net_root net net_x net_y arrival
    if {$net_root ne $root} continue
    set distance [expr {double(abs($net_x - $x) + abs($net_y - $y)) / $dbu}]
    set estimate [expr {$arrival + $offset + $::env(CTS_MACRO_WIRE_DELAY) * $distance}]
    set cost [expr {abs($estimate - $target) + $::env(CTS_MACRO_DISTANCE_COST) * $distance}]
    if {$best eq "" || $cost < $best_cost} {
      set best $net
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    error "cts: no ungated tree net of $root"
  }
  return $best
}

set macro_buffer [$db findMaster $::env(CTS_MACRO_BUFFER)]
set hung {}
foreach pair $macro_clocks {
  lassign $pair iterm root
  lassign [$iterm getAvgXY] found x y
  set index [llength $hung]
  set buffer [odb::dbInst_create $block $macro_buffer clkbuf_macro_$index]
  set net [odb::dbNet_create $block clknet_macro_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [pick_feed $root $x $y $::env(CTS_MACRO_DELAY) [dict get $targets $root]]
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend hung [list $iterm $buffer $root $x $y]
}
detailed_placement

# Measure the macros and feed again those that miss
set pins [dict create]
foreach pin [get_pins -hierarchical */$::env(MACRO_CLOCK_PIN)] {
  dict set pins [get_full_name $pin] $pin
}
foreach round {1 2} {
  estimate_parasitics -placement
  set moved 0
  foreach entry $hung {
    lassign $entry iterm buffer root x y
    set name "[string map {\\ {}} [[$iterm getInst] getName]]/$::env(MACRO_CLOCK_PIN)"
    set arrival [get_property [dict get $pins $name] arrival_max_rise]
    set target [dict get $targets $root]
    set input [$buffer findITerm A]
    set feed [$input getNet]
    puts [format "cts: %s at %.1f ps, target %.1f ps, fed from %s" $name $arrival $target [$feed getName]]
    if {abs($arrival - $target) <= $::env(CTS_MACRO_TOLERANCE)} continue
    foreach tree_entry $tree_nets {
      if {[lindex $tree_entry 1] eq $feed} {
        lassign $tree_entry net_root net net_x net_y feed_arrival
      }
    }
    set distance [expr {double(abs($net_x - $x) + abs($net_y - $y)) / $dbu}]
    set offset [expr {$arrival - $feed_arrival - $::env(CTS_MACRO_WIRE_DELAY) * $distance}]
    set better [pick_feed $root $x $y $offset $target]
    if {$better ne $feed} {
      $input disconnect
      $input connect $better
      incr moved
    }
  }
  puts "cts: round $round fed $moved macro buffers again"
  if {$moved == 0} break
}

# Time with the tree: port delays follow the mean clock arrival from here on
set ::clock_tree_built 1
read_constraints
set_route_layers
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
estimate_parasitics -placement
report_clock_tree clock_tree_built

# Repair slew and load, setup, then hold at both corners with a margin for routing
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

# Legalize the new cells
join_fences
detailed_placement
check_placement -verbose
global_connect
check_supplies 1

estimate_parasitics -placement
report_clock_tree cts
report_stage_timing cts {slow fast}
save_stage cts
