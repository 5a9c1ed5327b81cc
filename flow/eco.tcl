# Functional ECO of hre

source [file join [file dirname [info script]] common.tcl]

load_stage_corners base
set ::clock_tree_built 1
read_constraints
set_route_layers
set reports $::env(RESULTS_DIR)/reports
file mkdir $reports
set block [ord::get_db_block]

# Index the registers of the header and range-merge units by their RTL names
set registers [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^((u_header|u_range_merge)\.[a-z0-9_]+(\[[0-9]+\])?)\$} $name -> register]} {
    dict set registers $register $inst
  }
}
puts "eco: [dict size $registers] header and range-merge registers in the base layout"

# Give a register's output as a signal: a net, whether it carries the complement, and the
# cell to place its loads beside
proc register_signal {register} {
  if {![dict exists $::registers $register]} {
    error "eco: register $register is not in the base layout"
  }
  set inst [dict get $::registers $register]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$pin in {Q QN}} {
      return [list [$iterm getNet] [expr {$pin eq "QN"}] $inst]
    }
  }
  error "eco: register $register has no Q or QN pin"
}

# Give a read data bit of a state macro as a signal
proc macro_signal {macro bit} {
  set inst [$::block findInst $macro]
  if {$inst eq "NULL"} {
    error "eco: macro $macro is not in the base layout"
  }
  set iterm [$inst findITerm "rd_out\[$bit\]"]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco: $macro/rd_out\[$bit\] has no net"
  }
  return [list [$iterm getNet] 0 ""]
}

# Add a cell of the ECO's flavour, or of the one given, driving a new net, and give that net.
# With an anchor the cell is placed beside it, else among the cells that it connects to.
set added {}
set touched {}
set anchors [dict create]
proc add_cell {type name inputs {anchor ""} {flavor ""}} {
  if {$flavor eq ""} {
    set flavor $::env(ECO_FLAVOR)
  }
  set master [[ord::get_db] findMaster ${type}_ASAP7_75t_$flavor]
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
  if {$anchor ne ""} {
    dict set ::anchors $inst $anchor
  }
  return $net
}

# Give a signal's true value or its complement as a net, with one shared inverter a net
set inverters [dict create]
proc inverted_net {signal {type INVx1} {flavor ""}} {
  lassign $signal net inverted anchor
  if {![dict exists $::inverters $net]} {
    dict set ::inverters $net [add_cell $type [regsub {^eco_} [$net getName] ""]_inverted [list A $net] $anchor \
      $flavor]
  }
  return [dict get $::inverters $net]
}
proc true_net {signal} {
  lassign $signal net inverted
  return [expr {$inverted ? [inverted_net $signal] : $net}]
}
proc complement_net {signal} {
  lassign $signal net inverted
  return [expr {$inverted ? $net : [inverted_net $signal]}]
}

# Compare two bits; the signal is high when they are equal, or differ for sense "differ".
# The compare cell is placed beside the anchor, where one input is a timed net.
proc compare_bits {name first second {sense equal} {anchor ""}} {
  set alike [expr {[lindex $first 1] == [lindex $second 1]}]
  set equal_cell [expr {$alike ? "XNOR2x1" : "XOR2x1"}]
  set differ_cell [expr {$alike ? "XOR2x1" : "XNOR2x1"}]
  set type [expr {$sense eq "equal" ? $equal_cell : $differ_cell}]
  return [list [add_cell $type $name [list A [lindex $first 0] B [lindex $second 0]] $anchor] 0 ""]
}

# AND or OR signals of one sense in alternating NAND and NOR stages of two or three inputs,
# down to one signal or to the number asked for, which are then given as a list
proc reduce {function name signals {left 1}} {
  set inverted [lindex $signals 0 1]
  foreach signal $signals {
    if {[lindex $signal 1] != $inverted} {
      error "eco: $name mixes senses"
    }
  }
  set nets {}
  foreach signal $signals {
    lappend nets [lindex $signal 0]
  }
  set cell [expr {($function eq "and") != $inverted ? "NAND" : "NOR"}]
  set level 0
  while {[llength $nets] > $left} {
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
      lappend next [add_cell ${cell}${size}x1 ${name}_${level}_$group $inputs]
      incr first $size
    }
    set nets $next
    set cell [expr {$cell eq "NAND" ? "NOR" : "NAND"}]
    set inverted [expr {!$inverted}]
    incr level
  }
  if {$left > 1} {
    set partials {}
    foreach net $nets {
      lappend partials [list $net $inverted ""]
    }
    return $partials
  }
  return [list [lindex $nets 0] $inverted ""]
}

# Give the signal of the opposite value, on the same net
proc negate {signal} {
  lassign $signal net inverted anchor
  return [list $net [expr {!$inverted}] $anchor]
}

# Give a signal in the sense asked for
proc with_sense {signal inverted} {
  if {[lindex $signal 1] == $inverted} {
    return $signal
  }
  return [list [expr {$inverted ? [complement_net $signal] : [true_net $signal]}] $inverted [lindex $signal 2]]
}

# Take the fillers out, so that the added cells find room
remove_fillers
global_route -start_incremental

# M1: the header's fields reach the compares through two buffers each, since the compares lie
# far off in the range-merge unit and the message length also feeds the header checks of M1.
# The header's registers lie at the range-list macro's south-west corner and the compares
# east of the macro. Over the macro only M6 runs east and west, and at its east edge the base
# layout's wires leave no M6 track for the fields. So the first buffer stands beside the
# register, which keeps its load as it was, and the second in a row under the macro's bottom
# edge, in the order of the registers from west to east, from where the field passes below
# the macro.
set header_buffers {}
proc header_buffer {name register} {
  set header [register_signal $register]
  set near [add_cell BUFx2 ${name}_near [list A [lindex $header 0]] [lindex $header 2]]
  set net [add_cell BUFx2 $name [list A $near]]
  lappend ::header_buffers [list [[$net getFirstOutput] getInst] [lindex [[lindex $header 2] getLocation] 0]]
  return [list $net [lindex $header 1] ""]
}
set header_length {}
set header_key {}
for {set bit 0} {$bit < 12} {incr bit} {
  lappend header_length [header_buffer header_length_$bit "u_header.hdr_msg_len\[$bit\]"]
}
for {set bit 0} {$bit < 32} {incr bit} {
  set field [expr {$bit < 16 ? "sequence\[$bit\]" : "epoch\[[expr {$bit - 16}]\]"}]
  lappend header_key [header_buffer header_key_$bit u_header.hdr_$field]
}

# M1: compare the record's message with that of the record ahead. Each compare sits beside
# the record ahead's register: its key feeds the M2 compares, and a short branch leaves the
# length's routes as they were, where the column beside the range-list macro is full.
set key_same {}
set length_same {}
for {set bit 0} {$bit < 32} {incr bit} {
  set ahead [register_signal "u_range_merge.m1_key\[$bit\]"]
  lappend key_same [compare_bits ahead_key_$bit [lindex $header_key $bit] $ahead equal [lindex $ahead 2]]
}
for {set bit 0} {$bit < 12} {incr bit} {
  set ahead [register_signal "u_range_merge.m1_msg_len\[$bit\]"]
  lappend length_same [compare_bits ahead_length_$bit [lindex $header_length $bit] $ahead equal [lindex $ahead 2]]
}
set wrong_ahead [concat [reduce and ahead_key_same $key_same 4] \
  [list [negate [reduce and ahead_length_same $length_same]]]]

# M1: the record follows the record ahead of its context, as the forwarding does: the context
# matches that record's, which is valid or a cut that drops its context. Each context compare
# stops at two partial matches, which the selects below take directly.
proc context_same {name register} {
  set differs {}
  for {set bit 0} {$bit < 6} {incr bit} {
    lappend differs [compare_bits ${name}_$bit [register_signal "u_range_merge.$register\[$bit\]"] \
      [register_signal "u_header.hdr_ctx\[$bit\]"] differ]
  }
  set partials {}
  foreach half [list [lrange $differs 0 2] [lrange $differs 3 5]] index {0 1} {
    lappend partials [add_cell NOR3x1 ${name}_same_$index [list A [lindex $half 0 0] B [lindex $half 1 0] \
      C [lindex $half 2 0]]]
  }
  return $partials
}
lassign [context_same ahead_context m1_ctx] ahead_low ahead_high
set valid [register_signal u_range_merge.m1_valid]
set token [register_signal u_range_merge.m1_token]
set code_high [register_signal "u_range_merge.last_code\[2\]"]
set code_pair [compare_bits code_pair [register_signal "u_range_merge.last_code\[1\]"] \
  [register_signal "u_range_merge.last_code\[0\]"] equal]
set cut_drop [reduce and cut_drop [list [with_sense $token 0] [with_sense [negate $code_high] 0] $code_pair]]
set ahead_live [true_net [reduce or ahead_live [list [with_sense $valid 1] [with_sense $cut_drop 1]]]]
set forward [list [add_cell NAND3x1 forward_not [list A $ahead_low B $ahead_high C $ahead_live]] 1 ""]

# M1: select the state held for the record as the source mux does, but for the result of the
# record ahead: the held source when the record follows in its packet or chains to the record
# ahead, else the kept state of its context, else the state macros' read data
set chain_broken [add_cell NAND3x2 chain_broken [list A $ahead_low B $ahead_high C [true_net $valid]]]
lassign [context_same state_context state_ctx] state_low state_high
set state_broken [add_cell NAND3x2 state_broken [list A $state_low B $state_high \
  C [true_net [register_signal u_range_merge.state_held]]]]
set chain [inverted_net [list $chain_broken 0 ""] INVx2]
set first [register_signal u_header.hdr_first]
set later_far [add_cell BUFx4 later_far [list A [complement_net $first]] [lindex $first 2]]
set first_far [add_cell INVx3 first_far [list A [complement_net $first]] [lindex $first 2]]
set select_source [add_cell NAND2x2 select_source [list A $chain_broken B $first_far]]
set select_state [add_cell NOR3x2 select_state [list A $chain B $later_far C $state_broken]]
set select_any [add_cell NAND3x2 select_any [list A $chain_broken B $first_far C $state_broken]]

# M1: compare the record's message with the held state. Each held bit comes from an AOI22
# beside the held source, whose loads are timed in M2, and an OA21 that takes the macro bit
# when neither register is selected.
proc held_bit {name source state macro} {
  set registers [add_cell AOI22x1 ${name}_registers [list A1 $::select_source A2 [complement_net $source] \
    B1 $::select_state B2 [complement_net $state]] [lindex $source 2]]
  set net [add_cell OA21x2 $name [list A1 $::select_any A2 [true_net $macro] B $registers]]
  return [list $net 0 [[$net getFirstOutput] getInst]]
}
set key_same {}
set length_same {}
for {set bit 0} {$bit < 32} {incr bit} {
  set field [expr {$bit < 16 ? "sequence\[$bit\]" : "epoch\[[expr {$bit - 16}]\]"}]
  set macro [expr {$bit < 16 ? [macro_signal u_range_merge.u_sequence_ram.u_ram $bit] : \
    [macro_signal u_range_merge.u_key_ram.u_ram [expr {$bit - 16}]]}]
  set held [held_bit held_key_$bit [register_signal u_range_merge.source_$field] \
    [register_signal u_range_merge.state_$field] $macro]
  lappend key_same [compare_bits held_key_same_$bit [lindex $header_key $bit] $held equal [lindex $held 2]]
}
for {set bit 0} {$bit < 12} {incr bit} {
  set held [held_bit held_length_$bit [register_signal "u_range_merge.source_length\[$bit\]"] \
    [register_signal "u_range_merge.state_length\[$bit\]"] \
    [macro_signal u_range_merge.u_key_ram.u_ram [expr {$bit + 16}]]]
  lappend length_same [compare_bits held_length_same_$bit [lindex $header_length $bit] $held equal \
    [lindex $held 2]]
}
set wrong_held [concat [reduce and held_key_same $key_same 4] \
  [list [negate [reduce and held_length_same $length_same]]]]

# Register the compares apart for a forwarded and a looked-up record, leaving out the first
# record of an opening packet, in scan flops named as synthesis names the RTL's registers.
# The flops feed M2 beside the update register.
set compared [list [add_cell OR2x2 compared [list A [complement_net $first] \
  B [complement_net [register_signal u_header.hdr_open]]]] 0 ""]
proc add_flop {register terms anchor} {
  set inverted [lindex $terms end 1]
  set uniform {}
  foreach term $terms {
    lappend uniform [with_sense $term $inverted]
  }
  set data [true_net [reduce and ${register}_data $uniform]]
  set master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_$::env(ECO_FLAVOR)]
  set inst [odb::dbInst_create $::block $master "u_range_merge.$register\$_DFF_P_"]
  set output [odb::dbNet_create $::block eco_${register}_qn]
  [$inst findITerm D] connect $data
  [$inst findITerm QN] connect $output
  lappend ::added $inst
  lappend ::touched $data $output
  lappend ::flops $inst
  dict set ::anchors $inst $anchor
  return [list $output 1 $inst]
}
set flops {}
set update_register [lindex [register_signal "u_range_merge.update_phase\[0\]"] 2]
set ahead [add_flop m1_wrong_length_ahead [concat [list $compared $forward] $wrong_ahead] $update_register]
set forwarded [add_flop m1_wrong_length_forward [concat [list $compared $forward] $wrong_held] $update_register]
set looked_up [add_flop m1_wrong_length_lookup [concat [list $compared [negate $forward]] $wrong_held] \
  $update_register]

# M2: the class bit turns malformed when the compare picked by the phase's low bits holds and
# neither the phase's high bit, a release nor the class rules it out. Every term comes from
# registers; the record ahead's store selects last, since its register lies farthest away.
# Each gate is placed beside the register that it serves, the last ones beside the class
# register, whose loads lie there.
set forward_register [register_signal u_range_merge.m1_forward]
set store [register_signal u_range_merge.m2_store]
set update_low [register_signal "u_range_merge.update_phase\[0\]"]
set update_high [register_signal "u_range_merge.update_phase\[1\]"]
set lookup_low [register_signal "u_range_merge.m1_phase\[0\]"]
set lookup_high [register_signal "u_range_merge.m1_phase\[1\]"]
set released [register_signal u_range_merge.m1_released]
set class_low [register_signal "u_range_merge.m1_class\[0\]"]
set class_high [register_signal "u_range_merge.m1_class\[1\]"]

# Another length after the record ahead stored, and after it stored nothing. These gates, up
# to the class bit's OA21, take the class path's flavour, since the class bit opens the M2 loop.
set fast $::env(ECO_CLASS_FLAVOR)
set after_store [add_cell OAI22x1 after_store [list A1 [complement_net $update_low] A2 [complement_net $ahead] \
  B1 [complement_net $lookup_low] B2 [complement_net $looked_up]] $update_register $fast]
set after_none [add_cell OAI22x1 after_none [list A1 [complement_net $update_low] A2 [complement_net $forwarded] \
  B1 [complement_net $lookup_low] B2 [complement_net $looked_up]] $update_register $fast]

# Drive both senses of the store from beside its register, then select
set store_far [add_cell BUFx4 store_far [list A [complement_net $store]] [lindex $store 2] $fast]
set store_far_inverted [add_cell INVx3 store_far_inverted [list A [complement_net $store]] [lindex $store 2] $fast]
set length_kept [add_cell AOI22x1 length_kept [list A1 $store_far_inverted A2 $after_store \
  B1 $store_far B2 $after_none] [lindex $class_low 2] $fast]

# Skipped, released, or a high bit in the phase that M2 takes: the looked-up phase and the
# release are joined beside their registers, the forwarded phase beside the class register
set forward_far [inverted_net $forward_register INVx2 $fast]
set lookup_clear [add_cell OA21x2 lookup_clear [list A1 $forward_far A2 [complement_net $lookup_high] \
  B [complement_net $released]] [lindex $forward_register 2] $fast]
inverted_net $update_high INVx1 $fast
set update_set [add_cell NAND2x1 update_set [list A $forward_far B [true_net $update_high]] \
  [lindex $class_low 2] $fast]
set exempt [add_cell NAND3x2 exempt [list A [complement_net $class_high] B $update_set C $lookup_clear] \
  [lindex $class_low 2] $fast]

# Move the verdict logic to the new class bit. The register's scan successor and the logic
# of its own next state, hold buffers included, stay on the register's output.
lassign $class_low class_low_net class_low_inverted class_register
if {!$class_low_inverted} {
  error "eco: expected a complement output on the class register"
}
proc sequential {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName]]}]
}
set own_cone [dict create]
set frontier [list [[$class_register findITerm D] getNet]]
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
      if {$other ne $inst && $other ne $::class_register && ![dict exists $::own_cone $other]} {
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

set moved 0
set class_now ""
set class_now_true ""
set pending [list [list $class_low_net 0]]
while {[llength $pending]} {
  lassign [lindex $pending 0] net inverted
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {![$iterm isInputSignal] || $inst eq $class_register || $pin eq "SI" || [lsearch -exact $added $inst] >= 0} {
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
    # The class bit's OA21 keeps the ECO's flavour, which the edit of the broken copy names
    if {$class_now eq ""} {
      set class_now [add_cell OA21x2 class_now [list A1 $exempt A2 $length_kept B $class_low_net] $class_register]
    }
    set source $class_now
    if {$inverted} {
      if {$class_now_true eq ""} {
        set class_now_true [add_cell INVx2 class_now_true [list A $class_now] $class_register]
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

puts "eco: [dict size $own_cone] cells in the class register's own next state left in place"
lappend touched $class_low_net

# Place each header field's second buffer in the row under the range-list macro, 3 um in
# from its sides and 2.5 um below it, and each other added cell beside its anchor, or at the
# middle of the placed cells that it shares a net with, first in the order the cells were
# made and then twice more over all of them
set range_macro [$block findInst u_range_merge.u_range_ram.u_ram]
if {$range_macro eq "NULL"} {
  error "eco: the base layout has no range-list macro"
}
set macro_box [$range_macro getBBox]
set row_margin [expr {int(3.0 * [$block getDbUnitsPerMicron])}]
set row_below [expr {int(2.5 * [$block getDbUnitsPerMicron])}]
set row_step [expr {([$macro_box dx] - 2 * $row_margin) / [llength $header_buffers]}]
set sites [dict create]
set index 0
foreach item [lsort -integer -index 1 $header_buffers] {
  dict set sites [lindex $item 0] [list [expr {[$macro_box xMin] + $row_margin + $index * $row_step}] \
    [expr {[$macro_box yMin] - $row_below}]]
  incr index
}
set placed [dict create]
proc cell_middle {inst} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40} continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst} continue
      if {[lsearch -exact $::added $neighbour] >= 0 && ![dict exists $::placed $neighbour]} continue
      lassign [$other getAvgXY] found pin_x pin_y
      if {!$found} continue
      incr x $pin_x
      incr y $pin_y
      incr count
    }
  }
  if {$count == 0} {
    error "eco: [$inst getName] has no placed neighbour"
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}
for {set pass 0} {$pass < 3} {incr pass} {
  foreach inst $added {
    if {[dict exists $sites $inst]} {
      set location [dict get $sites $inst]
    } elseif {[dict exists $anchors $inst]} {
      set location [[dict get $anchors $inst] getLocation]
    } else {
      set location [cell_middle $inst]
    }
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    dict set placed $inst 1
  }
}

# Give a clock net whose driver chain reaches core_clk through buffers and inverters alone
proc ungated_core_clock {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] eq "core_clk"}]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
  return 0
}

# Read the base layout's scan chains
set chains {}
set stream [open $::env(BASE_SCAN_CHAINS)]
while {[gets $stream line] >= 0} {
  # Split rather than read the line as a list, which would drop the escapes in the names
  set words [split $line " "]
  if {[llength $words] == 3} {
    lappend chains $words
  }
}
close $stream

# Put each flop on the clock leaf of the nearest range-merge register clocked by core_clk
# without a gate, and into the scan chain right after that register, which must not end it
proc chain_position {name} {
  set index [lsearch -exact -index 2 $::chains $name]
  if {$index < 0} {
    return -1
  }
  lassign [lindex $::chains $index] chain
  lassign [lindex $::chains [expr {$index + 1}]] next_chain next_kind
  if {$next_chain ne $chain || $next_kind ne "flop"} {
    return -1
  }
  return $index
}
proc join_leaf_and_chain {flop} {
  lassign [$flop getLocation] x y
  set best ""
  foreach {register inst} $::registers {
    if {![string match u_range_merge.* $register] || ![string match SDF* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] register_x register_y
    set distance [expr {abs($register_x - $x) + abs($register_y - $y)}]
    if {$best ne "" && $distance >= $best_distance} continue
    if {![ungated_core_clock [[$inst findITerm CLK] getNet]] || [chain_position [$inst getName]] < 0} continue
    set best $inst
    set best_distance $distance
  }
  if {$best eq ""} {
    error "eco: no ungated range-merge register on a chain for [$flop getName]"
  }
  set clock [[$best findITerm CLK] getNet]
  set enable [[$best findITerm SE] getNet]
  [$flop findITerm CLK] connect $clock
  [$flop findITerm SE] connect $enable

  # Take the successor's scan input, and drive it from the new flop
  set index [chain_position [$best getName]]
  lassign [lindex $::chains $index] chain
  set successor [$::block findInst [lindex $::chains [expr {$index + 1}] 2]]
  set scan_in [$successor findITerm SI]
  set scan_net [$scan_in getNet]
  $scan_in disconnect
  [$flop findITerm SI] connect $scan_net
  $scan_in connect [[$flop findITerm QN] getNet]
  set ::chains [linsert $::chains [expr {$index + 1}] [list $chain flop [$flop getName]]]
  lappend ::scan_inputs [$flop findITerm SI] $scan_in
  lappend ::touched $clock $enable $scan_net
  puts [format "eco: %s on %s, chain %s after %s, %.1f um away" [$flop getName] [$clock getName] $chain \
    [$best getName] [expr {$best_distance / 1000.0}]]
}
set scan_inputs {}
foreach flop $flops {
  join_leaf_and_chain $flop
}

# Write the chains with the new flops
set stream [open $::env(RESULTS_DIR)/scan_chains.txt w]
foreach line $chains {
  puts $stream [join $line " "]
}
close $stream

# Copy each select of the held state's bits for each group of its loads in order of x, beside
# the group, rather than buffer it
proc split_driver {net size} {
  set driver [[$net getFirstOutput] getInst]
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set type [regsub {_ASAP7_75t_.*$} [[$driver getMaster] getName] ""]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $iterm $x $y]
    }
  }
  set loads [lsort -integer -index 1 $loads]
  set group 0
  for {set first 0} {$first < [llength $loads]} {incr first $size} {
    set members [lrange $loads $first [expr {$first + $size - 1}]]
    set inst $driver
    if {$group > 0} {
      set copy [add_cell $type [string range [$driver getName] 4 end]_$group $inputs]
      set inst [[$copy getFirstOutput] getInst]
    }
    set x 0
    set y 0
    foreach member $members {
      lassign $member iterm load_x load_y
      if {$group > 0} {
        $iterm disconnect
        $iterm connect $copy
      }
      incr x $load_x
      incr y $load_y
    }
    $inst setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
    incr group
  }
}
split_driver $select_source 22
split_driver $select_state 22
split_driver $select_any 22

# Let the added cells that lie in the range-merge unit's fence into its group, which keeps
# room for them, then legalize them with every other cell locked
set merge_group [$block findGroup merge_region]
if {$merge_group eq "NULL"} {
  error "eco: the base layout has no range-merge fence"
}
set fence [lindex [[$merge_group getRegion] getBoundaries] 0]
foreach inst $added {
  lassign [$inst getLocation] x y
  if {$x >= [$fence xMin] && $x < [$fence xMax] && $y >= [$fence yMin] && $y < [$fence yMax]} {
    $merge_group addInst $inst
  }
}
legalize $added
global_connect

# Repair hold on the scan inputs that the new flops changed, with the placement's wires, by a
# buffer beside the input for each round that misses the margin
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
set hold_buffers 0
foreach iterm $scan_inputs {
  set inst [$iterm getInst]
  for {set round 0} {$round < 4} {incr round} {
    estimate_parasitics -placement
    set slack [get_property [get_pins [$inst getName]/SI] slack_min]
    if {$slack >= $::env(HOLD_SLACK_MARGIN)} break
    set net [$iterm getNet]
    set buffer [add_cell BUFx2 scan_hold_$hold_buffers [list A $net]]
    $iterm disconnect
    $iterm connect $buffer
    set buffer_inst [[$buffer getFirstOutput] getInst]
    $buffer_inst setLocation {*}[$inst getLocation]
    $buffer_inst setPlacementStatus PLACED
    incr hold_buffers
    puts [format "eco: hold %.1f ps on %s/SI, buffer added" $slack [$inst getName]]
    legalize [list $buffer_inst]
  }
}

puts "eco: [llength $added] cells added, $moved pins moved, no cell removed"

# Route the changed nets again
set touched [lsort -unique $touched]
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength $touched] nets to route again"
utl::teeStringBegin
global_route -end_incremental -congestion_report_file $reports/eco_congestion_incremental.rpt
set log [utl::teeStringEnd]

# Route all nets again globally where the incremental route leaves overflow, as the routing
# stage does, and stop on any overflow that remains
if {[regexp {exceed the adjusted capacity by (\d+) tracks} $log -> overflow]} {
  puts "eco: the incremental route left an overflow of $overflow tracks, see $reports/eco_congestion_incremental.rpt;\
    all nets routed again"
  utl::teeStringBegin
  global_route -congestion_iterations $::env(GROUTE_ITERATIONS) -congestion_report_file $reports/eco_congestion.rpt
  set log [utl::teeStringEnd]
  if {[regexp {exceed the adjusted capacity by (\d+) tracks} $log -> overflow]} {
    error "eco: overflow of $overflow tracks, see $reports/eco_congestion.rpt"
  }
  # A route that ends with no overflow writes the incremental route's markers into its own
  # report, so that report is not kept
  file delete $reports/eco_congestion.rpt
}
puts "eco: no overflow"
detail_route_checked eco

save_stage droute
