# Power grid of hre

source [file join [file dirname [info script]] common.tcl]

load_stage floorplan
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Join every supply pin to its net
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, straps on M5 and M6 over cells and macros alike
# The straps are denser than the platform's (M5 and M6 at half its pitch, M5 wider),
# because the thin rails and the M2 to M5 via stacks set most of the static drop
# in the dense middle of the band.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $::env(PDN_M5_WIDTH) -spacing 0.072 -pitch $::env(PDN_M5_PITCH) -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $::env(PDN_M6_PITCH) -offset 0.513

# Mesh on M8 and M9 under the bumps, reached from M6 through M7 straps
# Each rail's M8 and M9 straps are one bump pitch apart and the other rail's lie
# halfway between, so every bump sits where an M8 and an M9 strap of its rail cross.
set pitch $::env(BUMP_PITCH)
set half [expr {$pitch / 2}]
set top_width $::env(PDN_TOP_WIDTH)
set top_offset [expr {$pitch / 4}]
set m7_pitch $::env(PDN_M7_PITCH)
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing [expr {$m7_pitch / 2 - 0.544}] -pitch $m7_pitch \
  -offset $top_offset
add_pdn_stripe -grid core -layer M8 -width $top_width -spacing [expr {$half - $top_width}] -pitch $pitch \
  -offset $top_offset
add_pdn_stripe -grid core -layer M9 -width $top_width -spacing [expr {$half - $top_width}] -pitch $pitch \
  -offset $top_offset

# Add an M8 strap of each rail beside the other rail's bump row
# The M7 straps then run at most about 15 um to an M8 strap of their rail instead of 25 um,
# which was the largest part of the drop at the 1 GHz macro power. M8 carries no signals.
set extra_offset [expr {$top_offset - $::env(PDN_M8_EXTRA_GAP)}]
add_pdn_stripe -grid core -layer M8 -width $top_width -pitch $pitch -offset $extra_offset -nets VDD
add_pdn_stripe -grid core -layer M8 -width $top_width -pitch $pitch -offset [expr {$extra_offset + $half}] -nets VSS

# Vias between the layers
# Cuts between M6 and M7 and between M8 and M9 are spread to the deck's spacing,
# which pdngen's default via arrays break.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro supply pins on M4, joined from the M5 straps above them
set masters [list $::env(BUFFER_MACRO) $::env(RANGE_MACRO) $::env(STATE_MACRO) $::env(NAME_MACRO)]
set halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
define_pdn_grid -name macros -macro -cells $masters -halo $halo -voltage_domains CORE
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
check_supplies 0

# Record the feed points: one for each bump, where its rail's M8 and M9 straps cross
# A bump row lies as far from the core's bottom as its rail's first M9 strap from the core's
# left edge, modulo the bump pitch; the added M8 straps hold no bumps.
set core [$block getCoreArea]
set pitch_dbu [expr {round($pitch * $dbu)}]
set points {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set rows {}
  set columns {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      set layer [[$wire getTechLayer] getName]
      if {$layer eq "M8"} {
        lappend rows [expr {([$wire yMin] + [$wire yMax]) / 2}]
      } elseif {$layer eq "M9"} {
        lappend columns [expr {([$wire xMin] + [$wire xMax]) / 2}]
      }
    }
  }
  set columns [lsort -integer -unique $columns]
  set column_phase [expr {([lindex $columns 0] - [$core xMin]) % $pitch_dbu}]
  set bump_rows {}
  foreach y [lsort -integer -unique $rows] {
    if {($y - [$core yMin]) % $pitch_dbu == $column_phase} {
      lappend bump_rows $y
    }
  }
  foreach y $bump_rows {
    foreach x $columns {
      lappend points [list $net_name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
  }
}
set file [open $::env(RESULTS_DIR)/feed_points.txt w]
foreach point $points {
  puts $file [format "%s M9 %.3f %.3f" {*}$point]
}
close $file
puts "pdn: [llength $points] feed points in $::env(RESULTS_DIR)/feed_points.txt"

save_stage pdn
