# Functional ECO of hre

source [file join [file dirname [info script]] common.tcl]

load_stage_corners base
set ::clock_tree_built 1
read_constraints
set_route_layers
set reports $::env(RESULTS_DIR)/reports
file mkdir $reports
set block [ord::get_db_block]

# Index the range-merge registers by their RTL names
set registers [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^(u_range_merge\.[a-z0-9_]+(\[[0-9]+\])?)\$} $name -> register]} {
    dict set registers $register $inst
  }
}
puts "eco: [dict size $registers] range-merge registers in the base layout"

# Give a register's output net and whether it carries the complement
proc register_output {register} {
  if {![dict exists $::registers u_range_merge.$register]} {
    error "eco: register $register is not in the base layout"
  }
  set inst [dict get $::registers u_range_merge.$register]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$pin in {Q QN}} {
      return [list [$iterm getNet] [expr {$pin eq "QN"}] $inst]
    }
  }
  error "eco: register $register has no Q or QN pin"
}

# Add a cell of the ECO's flavour, driving a new net named after it
set added {}
set touched {}
proc add_cell {type name inputs} {
  set master [[ord::get_db] findMaster ${type}_ASAP7_75t_$::env(ECO_FLAVOR)]
  if {$master eq "NULL"} {
    error "eco: no cell $type"
  }
  set inst [odb::dbInst_create $::block $master eco_$name]
  set net [odb::dbNet_create $::block eco_${name}_y]
  foreach {pin input} $inputs {
    [$inst findITerm $pin] connect $input
    lappend ::touched $input
  }
  [$inst findITerm Y] connect $net
  lappend ::added $inst
  lappend ::touched $net
  return $net
}

# Compare two register bits: high when they are equal, or when they differ for sense
# "differ". The cell is placed beside the first register. With "buffered", it is placed
# beside the second instead, and the first register drives it through a buffer of its own,
# since the two registers lie far apart and the registers are weak.
set anchors [dict create]
proc compare_bits {name first second {sense equal} {reach near}} {
  lassign [register_output $first] first_net first_inverted first_register
  lassign [register_output $second] second_net second_inverted second_register
  set equal_cell [expr {$first_inverted == $second_inverted ? "XNOR2x1" : "XOR2x1"}]
  set differ_cell [expr {$first_inverted == $second_inverted ? "XOR2x1" : "XNOR2x1"}]
  set type [expr {$sense eq "equal" ? $equal_cell : $differ_cell}]
  set anchor $first_register
  if {$reach eq "buffered"} {
    set first_net [add_cell BUFx4 ${name}_reach [list A $first_net]]
    dict set ::anchors [[$first_net getFirstOutput] getInst] $first_register
    set anchor $second_register
  }
  set net [add_cell $type $name [list A $first_net B $second_net]]
  dict set ::anchors [[$net getFirstOutput] getInst] $anchor
  return $net
}

# Reduce nets four at a time with AND or OR cells until no more than a few are left
proc reduce {function name nets {left 1}} {
  set cells [dict get {and {2 AND2x2 3 AND3x1 4 AND4x1} or {2 OR2x2 3 OR3x2 4 OR4x2}} $function]
  set level 0
  while {[llength $nets] > $left} {
    set next {}
    for {set i 0} {$i < [llength $nets]} {incr i 4} {
      set group [lrange $nets $i [expr {$i + 3}]]
      if {[llength $group] == 1} {
        lappend next $group
        continue
      }
      set inputs {}
      foreach pin {A B C D} net $group {
        if {$net ne ""} {
          lappend inputs $pin $net
        }
      }
      lappend next [add_cell [dict get $cells [llength $group]] ${name}_${level}_[expr {$i / 4}] $inputs]
    }
    set nets $next
    incr level
  }
  return $nets
}

# OR nets in alternating NOR and NAND stages of two or three inputs, faster than OR4 cells,
# until no more than a few are left; give them and whether they are inverted. Stages after
# the first drive the longer wires between the compare cells, so they are of double strength,
# as is the first stage where its inputs are such stages.
proc reduce_fast {name nets {left 1} {strength 1}} {
  set inverted 0
  set level 0
  while {[llength $nets] > $left} {
    set function [expr {$inverted ? "NAND" : "NOR"}]
    set groups [expr {([llength $nets] + 2) / 3}]
    set pairs [expr {3 * $groups - [llength $nets]}]
    set next {}
    set first 0
    for {set group 0} {$group < $groups} {incr group} {
      set size [expr {$group < $pairs ? 2 : 3}]
      set inputs {}
      foreach pin {A B C} net [lrange $nets $first [expr {$first + $size - 1}]] {
        if {$net ne ""} {
          lappend inputs $pin $net
        }
      }
      lappend next [add_cell ${function}${size}x[expr {$level ? 2 : $strength}] ${name}_${level}_$group $inputs]
      incr first $size
    }
    set nets $next
    set inverted [expr {!$inverted}]
    incr level
  }
  return [list $nets $inverted]
}

# Take the fillers out, so that the added cells find room
remove_fillers
global_route -start_incremental

# Another message: the fragment's epoch or sequence differs from the loaded state's. The
# state registers are loaded heavily, so they drive the compare cells beside them.
set key_bits {}
for {set bit 0} {$bit < 32} {incr bit} {
  set state [expr {$bit < 16 ? "source_sequence\[$bit\]" : "source_epoch\[[expr {$bit - 16}]\]"}]
  lappend key_bits [compare_bits key_differs_$bit "m1_key\[$bit\]" $state differ buffered]
}

# Same message length as recorded. This term arrives last, so its final stage is one NOR.
set differ_bits {}
for {set bit 0} {$bit < 12} {incr bit} {
  lappend differ_bits [compare_bits length_differs_$bit "m1_msg_len\[$bit\]" "source_length\[$bit\]" differ buffered]
}
set length_groups [reduce or length_differs $differ_bits 3]
set same_length [add_cell NOR3x1 same_length [list A [lindex $length_groups 0] B [lindex $length_groups 1] \
  C [lindex $length_groups 2]]]

# The context is assembling on entry to M2: not released, no open of the first record,
# and the forwarded or looked-up phase is assembling
proc phase_assembling {name register} {
  lassign [register_output "${register}\[0\]"] low low_inverted
  lassign [register_output "${register}\[1\]"] high high_inverted
  if {!$low_inverted || !$high_inverted} {
    error "eco: expected complement outputs on $register"
  }
  set high_true [add_cell INVx1 ${name}_high [list A $high]]
  return [add_cell NOR2x1 $name [list A $low B $high_true]]
}
set update_assembling [phase_assembling update_assembling update_phase]
set lookup_assembling [phase_assembling lookup_assembling m1_phase]
lassign [register_output m1_forward] forward_complement forward_inverted
lassign [register_output m1_released] released_complement released_inverted
lassign [register_output m1_first] first_complement first_inverted
lassign [register_output m1_open] open_complement open_inverted
if {!($forward_inverted && $released_inverted && $first_inverted && $open_inverted)} {
  error "eco: expected complement outputs on the phase registers"
}
set forward [add_cell INVx1 forward [list A $forward_complement]]
set phase_assembling [add_cell AO22x1 phase_assembling \
  [list A1 $forward A2 $update_assembling B1 $forward_complement B2 $lookup_assembling]]
set no_open [add_cell OR2x2 no_open [list A $first_complement B $open_complement]]
set not_assembling [add_cell NAND3x1 not_assembling \
  [list A $released_complement B $no_open C $phase_assembling]]

# Turn a fragment malformed. Class bit 0 rises when the class is a fragment (bit 1 low)
# and every term above holds. The new net carries its complement, as the register's
# own output does: it is low where bit 0 is set, or where bit 1 is low, the key is the
# same, the context is assembling and the length differs.
lassign [register_output "m1_class\[0\]"] class_low class_low_inverted class_low_register
lassign [register_output "m1_class\[1\]"] class_high class_high_inverted
if {!$class_low_inverted || !$class_high_inverted} {
  error "eco: expected complement outputs on the class register"
}
set class_high_true [add_cell INVx1 class_high [list A $class_high]]
# The phase term arrives last, so it joins the key's four partial terms in the final two stages
lassign [reduce_fast key_differs $key_bits 4] key_groups key_inverted
lassign [reduce_fast kept [concat $key_groups [list $not_assembling $class_high_true]] 1 2] kept kept_inverted
if {$key_inverted || $kept_inverted} {
  error "eco: the key terms reduce to the wrong sense"
}
set kept [lindex $kept 0]

# Move the verdict logic to the new class bit. The register's scan successor and the
# logic of its own next state, hold buffers included, stay on the register's output.
proc sequential {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName]]}]
}
set own_cone [dict create]
set frontier [list [[$class_low_register findITerm D] getNet]]
while {[llength $frontier]} {
  set net [lindex $frontier end]
  set frontier [lrange $frontier 0 end-1]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  if {[dict exists $own_cone $inst] || [sequential $inst]} continue
  dict set own_cone $inst 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend frontier [$iterm getNet]
    }
  }
}

# Check that a cell of the register's own next state feeds nothing else, or it would need a copy
proc own_cell_alone {inst} {
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
    foreach load [[$output getNet] getITerms] {
      set other [$load getInst]
      if {$other ne $inst && $other ne $::class_low_register && ![dict exists $::own_cone $other]} {
        error "eco: [$inst getName] feeds both the class register and [$other getName]"
      }
    }
  }
}

# Tell whether a cell drives a scan input, which must stay on the register's own value
proc feeds_scan {inst} {
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
    foreach load [[$output getNet] getITerms] {
      if {[$load getInst] ne $inst && [[$load getMTerm] getName] eq "SI"} {
        return 1
      }
    }
  }
  return 0
}

# Follow a repair buffer or inverter that passes the class bit on to other logic alone, so
# that the new bit takes its loads directly and its delay leaves the path
proc passes_on {inst} {
  if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
    return 0
  }
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return 0
  }
  foreach load [[$output getNet] getITerms] {
    set other [$load getInst]
    if {$other ne $inst && ([dict exists $::own_cone $other] || $other eq $::class_low_register)} {
      return 0
    }
  }
  return 1
}

set moved 0
set bypassed {}
set class_now ""
set class_now_true ""
set pending [list [list $class_low 0]]
while {[llength $pending]} {
  lassign [lindex $pending 0] net inverted
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {![$iterm isInputSignal] || $inst eq $class_low_register || $pin eq "SI" || [lsearch -exact $added $inst] >= 0} {
      continue
    }
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]] && ([dict exists $own_cone $inst] || [feeds_scan $inst])} {
      # Keep a repair cell that the register's own next state or a scan input shares, and
      # follow it to its other loads, which take the new class bit
      set flips [regexp {^INV} [[$inst getMaster] getName]]
      lappend pending [list [[$inst findITerm Y] getNet] [expr {$inverted ^ $flips}]]
      puts "eco: [$inst getName] kept for the register's own next state or scan, its other loads followed"
      continue
    }
    if {[dict exists $own_cone $inst]} {
      own_cell_alone $inst
      continue
    }
    if {[passes_on $inst]} {
      set flips [regexp {^INV} [[$inst getMaster] getName]]
      lappend pending [list [[$inst findITerm Y] getNet] [expr {$inverted ^ $flips}]]
      lappend bypassed $inst
      continue
    }
    if {$class_now eq ""} {
      set class_now [add_cell OA21x2 class_now [list A1 $kept A2 $same_length B $class_low]]
    }
    set source $class_now
    if {$inverted} {
      if {$class_now_true eq ""} {
        set class_now_true [add_cell INVx2 class_now_true [list A $class_now]]
      }
      set source $class_now_true
    }
    $iterm disconnect
    $iterm connect $source
    puts "eco: [$inst getName]/$pin moved to the new class bit"
    incr moved
  }
}
if {$moved == 0} {
  error "eco: no verdict logic found on the class register"
}

# Remove the bypassed repair cells, whose outputs now drive nothing
foreach inst $bypassed {
  set output [[$inst findITerm Y] getNet]
  puts "eco: [$inst getName] removed, its loads moved to the new class bit"
  odb::dbInst_destroy $inst
  if {[llength [$output getITerms]] == 0} {
    odb::dbNet_destroy $output
  }
}
puts "eco: [dict size $own_cone] cells in the class register's own next state left in place"
lappend touched $class_low
puts "eco: [llength $added] cells added, $moved pins moved, [llength $bypassed] repair cells removed"

# Place each added cell at the middle of the cells that drive it, in the order they
# were made, or beside its anchor register, then legalize them with every other cell locked
foreach inst $added {
  if {[dict exists $anchors $inst]} {
    set location [[dict get $anchors $inst] getLocation]
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    continue
  }
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    set box [[$driver getInst] getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    incr count
  }
  $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
  $inst setPlacementStatus PLACED
}
# Let the added cells into the range-merge unit's fence, which keeps its room for them
set merge_group [$block findGroup merge_region]
if {$merge_group eq "NULL"} {
  error "eco: the base layout has no range-merge fence"
}
foreach inst $added {
  $merge_group addInst $inst
}

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# Route the changed nets again
set touched [lsort -unique $touched]
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength $touched] nets to route again"
utl::teeStringBegin
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
set log [utl::teeStringEnd]
if {[regexp {exceed the adjusted capacity by (\d+) tracks} $log -> overflow]} {
  error "eco: overflow of $overflow tracks, see $reports/eco_congestion.rpt"
}
detailed_route -output_drc $reports/eco_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -verbose 1

# Check antennas; the kit has no diode cell, so a violation stops the flow
set antennas [check_antennas -report_file $reports/eco_antenna.rpt]
puts "antenna: $antennas violations after the ECO"
if {$antennas > 0} {
  error "eco: $antennas antenna violations, see $reports/eco_antenna.rpt"
}

save_stage droute
