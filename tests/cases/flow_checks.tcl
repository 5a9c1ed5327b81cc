# Faults that the layout checks must refuse

source [file join [file dirname [info script]] .. .. flow common.tcl]

set passed 0
set failed 0

# Expect a check to stop with an error whose text matches a pattern
proc expect_refusal {name pattern script} {
  global passed failed
  puts "case $name"
  if {[catch {uplevel #0 $script} message]} {
    if {[regexp $pattern $message]} {
      puts "  refused as expected: $message"
      incr passed
      return
    }
    puts "  refused for another reason: $message"
  } else {
    puts "  not refused"
  }
  incr failed
}

load_stage place_global
set block [ord::get_db_block]

# A constraint that matches nothing
set constraints [file join $::env(RESULTS_DIR) extra_constraint.sdc]
set file [open $constraints w]
puts $file "source [file normalize $::env(SDC_FILE)]"
puts $file "set_false_path -to \[get_pins no_such_cell/D\]"
close $file
set functional $::env(SDC_FILE)
set ::env(SDC_FILE) $constraints
expect_refusal constraint_matches_nothing {match nothing} {read_constraints}
set ::env(SDC_FILE) $functional
read_constraints

# An endpoint that no constraint reaches: a new flop fed by a new input without a delay
set port_net [odb::dbNet_create $block open_input]
set port [odb::dbBTerm_create $port_net open_input]
$port setIoType INPUT
set flop [odb::dbInst_create $block [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_R] open_flop]
[$flop findITerm D] connect $port_net
[$flop findITerm CLK] connect [[$block findBTerm core_clk] getNet]
expect_refusal unconstrained_endpoint {unconstrained} {check_constraints}
odb::dbInst_destroy $flop
odb::dbBTerm_destroy $port
odb::dbNet_destroy $port_net

# A macro moved onto its neighbour
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set moved [lindex $macros 0]
set origin [$moved getLocation]
set box [[lindex $macros 1] getBBox]
$moved setPlacementStatus PLACED
$moved setLocation [expr {[$box xMin] + 1000}] [expr {[$box yMin] + 1000}]
$moved setPlacementStatus FIRM
expect_refusal macro_overlap {macros: [0-9]+ faults} {check_macros}
$moved setPlacementStatus PLACED
$moved setLocation {*}$origin
$moved setPlacementStatus FIRM

# A cell whose supply pin is left open
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set cell $inst
    break
  }
}
set supply [$cell findITerm VDD]
set supply_net [$supply getNet]
$supply disconnect
expect_refusal open_supply_pin {supply pins have no net} {check_supplies 0}
$supply connect $supply_net

puts "$passed passed, $failed failed"
if {$failed} {
  exit 1
}
