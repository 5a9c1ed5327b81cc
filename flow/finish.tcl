# Fill, final database and parasitics of hre

source [file join [file dirname [info script]] common.tcl]

# The routed stage to finish: the hold repair of the base layout, or the ECO's routing
load_stage_corners $::env(ROUTED_STAGE)
set ::clock_tree_built 1
read_constraints
set reports $::env(RESULTS_DIR)/reports
file mkdir $reports

# Clip the channel regions where they reach into the range-merge fence
# The north channel regions reach into the band, and channel 1's ends about 5 um inside the
# fence, where only fence members were placed. Sign-off's placement check refuses a cell that
# stands in two regions, so the channel region is clipped at the fence's edge, and every
# member must still lie inside its own region.
set block [ord::get_db_block]
set fence [[lindex [[$block findRegion merge_region] getBoundaries] 0] getBox]
foreach region [$block getRegions] {
  if {![string match channel_* [$region getName]]} continue
  set box [lindex [$region getBoundaries] 0]
  if {[$box xMax] <= [$fence xMin] || [$box xMin] >= [$fence xMax]} continue
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] llx lly urx ury
  if {$lly < [$fence yMax] && $ury > [$fence yMax]} {
    set lly [$fence yMax]
  } elseif {$ury > [$fence yMin] && $lly < [$fence yMin]} {
    set ury [$fence yMin]
  } else {
    continue
  }
  set name [$region getName]
  set group [lindex [$region getGroups] 0]
  set members [$group getInsts]
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $llx $lly $urx $ury
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "finish: %s clipped to %.3f %.3f %.3f %.3f, %d cells" $name \
    [expr {$llx / 1000.0}] [expr {$lly / 1000.0}] [expr {$urx / 1000.0}] [expr {$ury / 1000.0}] [llength $members]]
}
foreach region [$block getRegions] {
  set box [[lindex [$region getBoundaries] 0] getBox]
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      set cell [$inst getBBox]
      if {[$cell xMin] < [$box xMin] || [$cell xMax] > [$box xMax] || [$cell yMin] < [$box yMin] || [$cell yMax] > [$box yMax]} {
        error "finish: [$inst getName] lies outside its region [$region getName]"
      }
    }
  }
}

# Fill the rows with plain fillers, which have no pins to route
# Decap cells added after routing can come too close to wires, so none are used.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_supplies 1

# Count what the router's checker and the antenna rules find
drt::check_drc -output_file $reports/final_drc.rpt
set drc [count_markers $reports/final_drc.rpt]
set antennas [check_antennas -report_file $reports/final_antenna.rpt]
puts "final: router checker $drc markers, $antennas antenna violations"

# Write the layout before extraction, which drops the router's patches
save_stage final
write_verilog -remove_cells $::env(FILL_CELLS) $::env(RESULTS_DIR)/final.v

# Extract the routed wires and time both corners
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/final.spef
}
report_clock_tree final
report_stage_timing final {slow fast}
report_wns
report_tns
