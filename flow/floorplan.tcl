# Floorplan of hre

source [file join [file dirname [info script]] common.tcl]

read_libraries 1
read_verilog $::env(SYNTH_NETLIST_FILES)
link_design hre
read_constraints
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Add up the macro and cell area of the netlist
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "netlist: cells %.0f um2, macros %.0f um2" $cell_area $macro_area]

# Size the core for the target utilization, on whole sites and rows
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set margin_x $::env(CORE_MARGIN_X)
set margin_y $::env(CORE_MARGIN_Y)
if {$::env(CORE_AREA) eq ""} {
  set core_target [expr {($cell_area + $macro_area) * 100.0 / $::env(CORE_UTILIZATION)}]
  set sites [expr {round(sqrt($core_target / $::env(CORE_ASPECT_RATIO)) / $site_width)}]
  set core_width [expr {$sites * $site_width}]
  set rows [expr {round($core_width * $::env(CORE_ASPECT_RATIO) / $row_height)}]
  set core_height [expr {$rows * $row_height}]
  set core [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
  set die [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]]
} else {
  set core $::env(CORE_AREA)
  set die $::env(DIE_AREA)
}
initialize_floorplan -die_area $die -core_area $core -site $::env(PLACE_SITE)
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Read back the core as the rows made it
set core_box [$block getCoreArea]
set core_llx [expr {double([$core_box xMin]) / $dbu}]
set core_lly [expr {double([$core_box yMin]) / $dbu}]
set core_urx [expr {double([$core_box xMax]) / $dbu}]
set core_ury [expr {double([$core_box yMax]) / $dbu}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / (($core_urx - $core_llx) * ($core_ury - $core_lly))}]
puts [format "floorplan: die %.3f x %.3f, core %.3f %.3f %.3f %.3f, utilization %.2f%%" \
  [lindex $die 2] [lindex $die 3] $core_llx $core_lly $core_urx $core_ury $utilization]

# Find a role's macros, ordered by the index in their instance names
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    if {![regexp {\[(\d+)\]} [$inst getName] -> index] && ![regexp {(\d+)\D*$} [$inst getName] -> index]} {
      set index 0
    }
    lappend found [list $index [$inst getName] $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -dictionary -index 1 $found]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# Place a macro near x y, on the tracks of its pins, and report where it went
proc place_at {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDefUnits]
  puts [format "macro %-40s %-5s %9.3f %9.3f" [$inst getName] $orient \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}

# Buffer macros in two rows of four facing pairs
# Pairs are macros m and m+2, so both members of a pair are on the same write lane.
# The west member of a pair faces east and the east member west, across a shared
# channel; the north row is flipped so that clock, address and control pins sit at
# the band end of each channel. Snapping to the pin tracks moves a macro by up to
# half a track, so each row is asked for one track inside the core.
set buffers [macros_of $::env(BUFFER_MACRO)]
if {[llength $buffers] != $::env(BUFFER_MACROS)} {
  error "floorplan: [llength $buffers] buffer macros, expected $::env(BUFFER_MACROS)"
}
set buffer_master [[lindex $buffers 0] getMaster]
set buffer_width [expr {double([$buffer_master getWidth]) / $dbu}]
set buffer_height [expr {double([$buffer_master getHeight]) / $dbu}]
set channel $::env(CHANNEL_WIDTH)
set pair_width [expr {2 * $buffer_width + $channel}]
set back_gap $::env(BACK_TO_BACK_GAP)
set halo_x $::env(MACRO_ROWS_HALO_X)
if {$back_gap > 2 * $halo_x} {
  error [format "floorplan: back-to-back gap %.3f um would hold a row piece, at most %.3f" $back_gap [expr {2 * $halo_x}]]
}
set gap [expr {$core_urx - $core_llx - 4 * $pair_width - 2 * $back_gap}]
set gap_needed [expr {$::env(MIN_ROW_WIDTH) + 2 * $halo_x}]
if {$gap < $gap_needed} {
  error [format "floorplan: middle gap %.3f um, at least %.3f needed" $gap $gap_needed]
}
set pair_x [list $core_llx [expr {$core_llx + $pair_width + $back_gap}] \
  [expr {$core_urx - 2 * $pair_width - $back_gap}] [expr {$core_urx - $pair_width}]]
set north_y [expr {$core_ury - $buffer_height - 0.048}]
set south_y [expr {$core_lly + 0.048}]
foreach row {north south} y [list $north_y $south_y] first {0 8} orients {{R180 MX} {MY R0}} {
  foreach slot {0 1 2 3} west_index {0 1 4 5} {
    set x [lindex $pair_x $slot]
    set west [lindex $buffers [expr {$first + $west_index}]]
    set east [lindex $buffers [expr {$first + $west_index + 2}]]
    place_at $west $x $y [lindex $orients 0]
    place_at $east [expr {$x + $buffer_width + $channel}] $y [lindex $orients 1]
  }
}
set band_lly [expr {double([[[lindex $buffers 8] getBBox] yMax]) / $dbu}]
set band_ury [expr {double([[[lindex $buffers 0] getBBox] yMin]) / $dbu}]

# Spacing that the buffer macros' obstructions need from each other, layer by layer
set obstruction_spacing 0.0
foreach box [$buffer_master getObstructions] {
  set spacing [[$box getTechLayer] getSpacing [expr {min([$box getDX], [$box getDY])}] [$box getDY]]
  set obstruction_spacing [expr {max($obstruction_spacing, double($spacing) / $dbu)}]
}

# Measure the back-to-back and middle gaps on the placed macros
# place_macro has snapped them to the pin tracks, so the pin spans below follow these
# edges and not the planned ones.
set gap_llx $core_llx
set gap_urx $core_urx
foreach row {north south} first {0 8} {
  set edges {}
  foreach index {0 2 1 3 4 6 5 7} {
    set box [[lindex $buffers [expr {$first + $index}]] getBBox]
    lappend edges [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]
  }
  foreach {west east} {1 2 5 6} {
    set width [expr {[lindex $edges [expr {2 * $east}]] - [lindex $edges [expr {2 * $west + 1}]]}]
    puts [format "floorplan: %s row back-to-back gap %.3f to %.3f, %.3f um" $row \
      [lindex $edges [expr {2 * $west + 1}]] [lindex $edges [expr {2 * $east}]] $width]
    if {$width < $obstruction_spacing - 0.0005 || $width > 2 * $halo_x + 0.0005} {
      error [format "floorplan: back-to-back gap %.3f um, outside %.3f to %.3f" $width $obstruction_spacing [expr {2 * $halo_x}]]
    }
  }
  set gap_llx [expr {max($gap_llx, [lindex $edges 7])}]
  set gap_urx [expr {min($gap_urx, [lindex $edges 8])}]
}
if {$gap_urx - $gap_llx < $gap_needed} {
  error [format "floorplan: placed middle gap %.3f um, at least %.3f needed" [expr {$gap_urx - $gap_llx}] $gap_needed]
}
puts [format "floorplan: band %.3f to %.3f, middle gap %.3f to %.3f (%.3f um), obstructions %.3f um apart at least" \
  $band_lly $band_ury $gap_llx $gap_urx [expr {$gap_urx - $gap_llx}] $obstruction_spacing]

# Range-list macro after the header unit, facing east to the range-merge unit
set band_middle [expr {($band_lly + $band_ury) / 2}]
set range_list [macros_of $::env(RANGE_MACRO)]
set range_master [[lindex $range_list 0] getMaster]
set range_x [expr {$core_llx + $::env(HEADER_WIDTH)}]
set range_y [expr {$band_middle - double([$range_master getHeight]) / $dbu / 2}]
place_at [lindex $range_list 0] $range_x $range_y MY
set merge_llx [expr {$range_x + double([$range_master getWidth]) / $dbu}]

# Context-state macros stacked after the range-merge unit, facing west to it
set states [macros_of $::env(STATE_MACRO)]
set state_master [[lindex $states 0] getMaster]
set state_height [expr {double([$state_master getHeight]) / $dbu}]
set state_x [expr {$merge_llx + $::env(MERGE_WIDTH)}]
place_at [lindex $states 0] $state_x $band_middle R0
# Keep the two macros a row apart, since their M4 edges would break the spacing rule
place_at [lindex $states 1] $state_x [expr {$band_middle - $state_height - $::env(STATE_MACRO_GAP)}] R0
set merge_urx [expr {$state_x + double([$state_master getWidth]) / $dbu}]

# SNI queue macro near the east edge, facing the output slice
set names [macros_of $::env(NAME_MACRO)]
set name_master [[lindex $names 0] getMaster]
set name_x [expr {$core_urx - $::env(OUTPUT_WIDTH) - double([$name_master getWidth]) / $dbu}]
set name_y [expr {$band_middle - double([$name_master getHeight]) / $dbu / 2}]
place_at [lindex $names 0] $name_x $name_y MY
check_macros

# Cut the rows around the macros and place taps
tapcell -distance $::env(TAPCELL_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# Stop on a row piece too short for a tap
set short_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set width [expr {double([$box xMax] - [$box xMin]) / $dbu}]
  if {$width < $::env(MIN_ROW_WIDTH)} {
    puts [format "row %s: %.2f um wide at %.2f %.2f" [$row getName] $width \
      [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
    incr short_rows
  }
}
if {$short_rows} {
  error "floorplan: $short_rows row pieces under $::env(MIN_ROW_WIDTH) um"
}

# Keep room around the range-merge unit for the functional change
# The partial blockage caps the cell density between the range-list and state macros.
set margin $::env(MERGE_MARGIN)
create_blockage -region [list [expr {$merge_llx - $margin}] [expr {$range_y - $margin}] \
  [expr {$merge_urx + $margin}] [expr {$range_y + double([$range_master getHeight]) / $dbu + $margin}]] \
  -max_density $::env(MERGE_DENSITY)

# Place the pins where release 1.0 put them, since the chip is wired to them
# Each row of the table gives a pin's side, layer and centre along that side.
set die [$block getDieArea]
set die_top [expr {double([$die yMax]) / $dbu}]
set die_right [expr {double([$die xMax]) / $dbu}]
set clock_middle [expr {($gap_llx + $gap_urx) / 2}]
set clock_half [expr {$::env(CLOCK_PIN_SPAN) / 2}]
set table [open $::env(PIN_TABLE)]
set placed 0
set faults {}
foreach line [split [read $table] "\n"] {
  if {$line eq "" || [string match "#*" $line] || [string match "pin,*" $line]} continue
  lassign [split $line ,] name direction side layer position
  lassign [dict get $::env(PIN_SIZES) $layer] width height
  switch $side {
    north { set location [list $position [expr {$die_top - $height / 2}]] }
    west { set location [list [expr {$width / 2}] $position] }
    east { set location [list [expr {$die_right - $width / 2}] $position] }
    default { error "floorplan: pin $name on the $side side" }
  }
  place_pin -pin_name $name -layer $layer -location $location -pin_size [list $width $height] -force_to_die_boundary
  incr placed

  # Check that the table still fits the placed macros
  if {$side eq "north" && ($position < $gap_llx || $position > $gap_urx)} {
    lappend faults "$name at x $position, outside the middle gap"
  }
  if {$name in {core_clk ctl_clk} && abs($position - $clock_middle) > $clock_half} {
    lappend faults "$name at x $position, more than $clock_half um from the middle gap's middle"
  }
}
close $table
if {$placed != [llength [get_ports *]]} {
  error "floorplan: $placed pins in $::env(PIN_TABLE) for [llength [get_ports *]] ports"
}
if {[llength $faults]} {
  error "floorplan: [join $faults {; }]"
}
puts [format "floorplan: %d pins from %s, middle gap %.3f to %.3f" $placed $::env(PIN_TABLE) $gap_llx $gap_urx]

check_constraints

save_stage floorplan
