# Placement of hre

source [file join [file dirname [info script]] common.tcl]

load_stage scan
read_constraints

# Route on M2 to M7, keeping tracks back for detailed routing
set_route_layers

# Keep each bank channel's register and selects at its channel mouth
# Channel c muxes macros m and m + 2, with m = (c / 2) * 4 + c % 2. The region spans the
# channel's width and lies mostly on the band side of the mouth, so that the 256 registered
# bits turn toward the middle of the band, where M2, M4 and M6 are free, rather than over
# the macros, where only M6 is.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set bank_macros [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp "^$::env(BANK_PREFIX)\\.macro\\\[(\\d+)\\\]\\." $name -> index]} {
    dict set bank_macros $index $inst
  }
}
set band_middle [expr {([[$block getCoreArea] yMin] + [[$block getCoreArea] yMax]) / 2}]
set depth [expr {round($::env(CHANNEL_REGION_DEPTH) * $dbu)}]
set reach [expr {round($::env(CHANNEL_REGION_REACH) * $dbu)}]
for {set channel 0} {$channel < $::env(BUFFER_MACROS) / 2} {incr channel} {
  set near [dict get $bank_macros [expr {($channel / 2) * 4 + $channel % 2}]]
  set far [dict get $bank_macros [expr {($channel / 2) * 4 + $channel % 2 + 2}]]
  set near_box [$near getBBox]
  set far_box [$far getBBox]
  set llx [expr {min([$near_box xMax], [$far_box xMax])}]
  set urx [expr {max([$near_box xMin], [$far_box xMin])}]
  if {[$near_box yMin] > $band_middle} {
    set edge [$near_box yMin]
    set lly [expr {$edge - $reach}]
    set ury [expr {$edge + $depth}]
  } else {
    set edge [$near_box yMax]
    set lly [expr {$edge - $depth}]
    set ury [expr {$edge + $reach}]
  }
  set region [odb::dbRegion_create $block channel_$channel]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $llx $lly $urx $ury
  set group [odb::dbGroup_create $region channel_$channel]
  set members 0
  foreach inst [$block getInsts] {
    if {[string match "$::env(BANK_PREFIX).channel\\\[$channel\\\].*" [string map {\\ {}} [$inst getName]]]} {
      $group addInst $inst
      incr members
    }
  }
  puts [format "region channel_%d: %d cells in %.2f %.2f %.2f %.2f" $channel $members \
    [expr {double($llx) / $dbu}] [expr {double($lly) / $dbu}] [expr {double($urx) / $dbu}] [expr {double($ury) / $dbu}]]
  if {$members == 0} {
    error "place: no cells of channel $channel"
  }
}

# Keep the range-merge unit in the north of its low-density region
# Left free, the placer spread three quarters of the unit west of the range-list macro, away
# from the room that the region leaves for the ECO's cells. The fence keeps other cells out,
# so it spans the region from its top down to a given depth, and the rest of the region stays
# open to other cells at its capped density. Fenced over the whole region, the cells that it
# kept out crowded the band's north edge and global routing overflowed there. The unit's
# registers gather north of the context-state macros, whose pins face west, so the fence
# reaches the region's top: with its top 15 um lower, the ECO's cells beside those
# registers overflowed global routing at the fence's edge.
set merge_blockages [[ord::get_db_block] getBlockages]
if {[llength $merge_blockages] != 1} {
  error "place: [llength $merge_blockages] blockages from the floorplan, expected the range-merge region"
}
set merge_box [[lindex $merge_blockages 0] getBBox]
set merge_depth [expr {round($::env(MERGE_FENCE_HEIGHT) * $dbu)}]
set region [odb::dbRegion_create $block merge_region]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [$merge_box xMin] [expr {[$merge_box yMax] - $merge_depth}] [$merge_box xMax] \
  [$merge_box yMax]
set group [odb::dbGroup_create $region merge_region]
set members 0
foreach inst [$block getInsts] {
  if {[string match "$::env(MERGE_UNIT).*" [$inst getName]] && ![[$inst getMaster] isBlock]} {
    $group addInst $inst
    incr members
  }
}
puts [format "region merge_region: %d cells" $members]
if {$members == 0} {
  error "place: no cells of $::env(MERGE_UNIT)"
}

# Thin out the band's edges between the two inner channels of each row, mouths included
# Both write lanes and the inner channels' outputs run along these edges on M4 and M6,
# between the write unit near the band's middle and the channel mouths to either side.
foreach {west east} $::env(STRIP_MACROS) {
  set west_box [[dict get $bank_macros $west] getBBox]
  set east_box [[dict get $bank_macros $east] getBBox]
  if {[$west_box yMin] > $band_middle} {
    set strip_ury [expr {double([$west_box yMin]) / $dbu}]
    set strip_lly [expr {$strip_ury - $::env(STRIP_HEIGHT)}]
  } else {
    set strip_lly [expr {double([$west_box yMax]) / $dbu}]
    set strip_ury [expr {$strip_lly + $::env(STRIP_HEIGHT)}]
  }
  create_blockage -region [list [expr {double([$west_box xMax]) / $dbu}] $strip_lly \
    [expr {double([$east_box xMin]) / $dbu}] $strip_ury] -max_density $::env(STRIP_DENSITY)
}

# Spread the cells, timed with the functional constraints
# The placer also follows its own congestion estimate, because the global router is
# left with an edge or two over capacity at the channel mouths without it.
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# Release the low-density region, which the legalizer would take as a hard blockage
# Global placement has already spread the cells in it to the region's density.
foreach blockage [[ord::get_db_block] getBlockages] {
  odb::dbBlockage_destroy $blockage
}

# Stitch the chains by location
source [file join [file dirname [info script]] scan_stitch.tcl]
global_connect

# Stop on an illegal macro, an open supply pin or an unconstrained endpoint
check_macros
check_supplies 0
check_constraints
save_stage place_global

# Buffer the ports, then repair slew, load and fanout, the scan enable's among them
buffer_ports
set_max_fanout $::env(MAX_FANOUT) [current_design]
estimate_parasitics -placement
repair_design

# Legalize
join_fences
detailed_placement
check_placement -verbose
global_connect
check_supplies 1

# Report functional timing at the slow corner, with the scan enable held at 0 again
estimate_parasitics -placement
report_stage_timing place

save_stage place
write_verilog -remove_cells $::env(TAP_CELL_NAME) $::env(RESULTS_DIR)/place.v

# Estimate routing congestion, without keeping the routes
set reports $::env(RESULTS_DIR)/reports
global_route -allow_congestion -verbose -congestion_report_file $reports/place_congestion.rpt
