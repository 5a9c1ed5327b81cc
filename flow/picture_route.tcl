# Picture of the global routes of hre

source [file join [file dirname [info script]] settings.tcl]

read_lef $::env(TECH_LEF)
foreach file [concat $::env(CELL_LEFS) $::env(SLVT_LEF) $::env(MACRO_LEFS)] {
  read_lef $file
}
read_def $::env(PICTURE_DEF)
set_thread_count $::env(NUM_CORES)
set out $::env(PICTURE_DIR)

# Route globally with the flow's layers and adjustments, since a DEF keeps no routes
source $::env(PLATFORM_DIR)/fastroute.tcl
foreach {layer adjustment} $::env(GROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_iterations $::env(GROUTE_ITERATIONS)

# Draw the congestion of each 5 um bin from half the capacity up
gui::set_heatmap Routing Layer All
gui::set_heatmap Routing Type Congestion
gui::set_heatmap Routing GridX 5.0
gui::set_heatmap Routing GridY 5.0
gui::set_heatmap Routing DisplayMin 50.0
gui::set_heatmap Routing DisplayMax 100.0
gui::set_heatmap Routing ShowLegend 1
save_image -width 1200 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  -display_option {{Heat Maps/Routing Congestion} true} \
  $out/route_congestion.png
puts "picture: $out/route_congestion.png"

# Sum up the bins
gui::dump_heatmap Routing $out/route_congestion.csv
set file [open $out/route_congestion.csv]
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
puts [format "congestion: worst bin %.0f%%, %d of %d bins over 100%%" $worst $over $bins]
