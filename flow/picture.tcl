# Pictures of the placed block

source [file join [file dirname [info script]] settings.tcl]

# Read the views and the layout
read_lef $::env(TECH_LEF)
foreach file [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $file
}
read_def $::env(PICTURE_DEF)
set out $::env(PICTURE_DIR)

# Draw macros, pins and the cell density, without the supply wires
# Single cells are below a pixel at this size, so the density map shows them.
save_image -width 800 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {{Heat Maps/Placement Density} true} \
  $out/layout.png
puts "picture: $out/layout.png"

# Draw the wire estimate of the placement (RUDY) and sum it up
save_image -width 1200 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {{Heat Maps/Estimated Congestion (RUDY)} true} \
  $out/congestion.png
puts "picture: $out/congestion.png"
gui::dump_heatmap RUDY $out/congestion.csv
set file [open $out/congestion.csv]
gets $file
set bins 0
set over 0
set worst 0.0
while {[gets $file line] >= 0} {
  set value [lindex [split $line ,] 4]
  incr bins
  if {$value > 100.0} {
    incr over
  }
  if {$value > $worst} {
    set worst $value
  }
}
close $file
puts [format "congestion: RUDY worst bin %.0f%%, %d of %d bins over 100%%" $worst $over $bins]
