# Fill, final database and parasitics of hre

source [file join [file dirname [info script]] common.tcl]

load_stage_corners droute
set ::clock_tree_built 1
read_constraints
set reports $::env(RESULTS_DIR)/reports
file mkdir $reports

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
