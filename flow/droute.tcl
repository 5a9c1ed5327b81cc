# Detailed routing of hre

source [file join [file dirname [info script]] common.tcl]

load_stage_corners groute
set ::clock_tree_built 1
read_constraints
set_route_layers
set reports $::env(RESULTS_DIR)/reports
file mkdir $reports

# Route on M2 to M7 from the global routes of the database
detailed_route -output_drc $reports/droute_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -verbose 1

# Check antennas; the kit has no diode cell, so a violation stops the flow
set antennas [check_antennas -report_file $reports/droute_antenna.rpt]
puts "antenna: $antennas violations after detailed routing"
if {$antennas > 0} {
  error "droute: $antennas antenna violations, see $reports/droute_antenna.rpt"
}

save_stage droute
