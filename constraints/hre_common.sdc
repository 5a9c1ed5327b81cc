# Spicebush-HRE clocks and port budgets

# Clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ctl_clk -period $ctl_period [get_ports ctl_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Propagate clocks once the flow has built the tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Widen the derate on the memory macros, whose views are typical only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# Neighbours
# Leave the driver out of the hand-off views, whose timing model would add it to every arc.
if {![info exists ::hre_views] || !$::hre_views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Count port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ctl_outside [at_mean_arrival ctl_clk]

# Record stream, west
set rec_inputs [get_ports rec_* -filter "direction == input"]
set rec_outputs [get_ports rec_* -filter "direction == output"]
set_input_delay {*}$core_outside -max 470 $rec_inputs
set_input_delay {*}$core_outside -min 0 $rec_inputs
set_output_delay {*}$core_outside -max 470 $rec_outputs
set_output_delay {*}$core_outside -min 0 $rec_outputs

# Verdicts and releases, west
set vrd_outputs [get_ports vrd_*]
set_output_delay {*}$core_outside -max 470 $vrd_outputs
set_output_delay {*}$core_outside -min 0 $vrd_outputs

# Server names, east
set sni_inputs [get_ports sni_* -filter "direction == input"]
set sni_outputs [get_ports sni_* -filter "direction == output"]
set_input_delay {*}$core_outside -max 590 $sni_inputs
set_input_delay {*}$core_outside -min 0 $sni_inputs
set_output_delay {*}$core_outside -max 590 $sni_outputs
set_output_delay {*}$core_outside -min 0 $sni_outputs

# Control registers, north
set csr_inputs [get_ports csr_* -filter "direction == input"]
set csr_outputs [get_ports csr_* -filter "direction == output"]
set_input_delay {*}$ctl_outside -max 1060 $csr_inputs
set_input_delay {*}$ctl_outside -min 0 $csr_inputs
set_output_delay {*}$ctl_outside -max 1060 $csr_outputs
set_output_delay {*}$ctl_outside -min 0 $csr_outputs

# Scan ports, north, with 40% of the core period outside
set scan_budget [expr {round(0.4 * $core_period)}]
set scan_inputs [get_ports scan_* -filter "direction == input"]
set scan_outputs [get_ports scan_* -filter "direction == output"]
set_input_delay {*}$core_outside -max $scan_budget $scan_inputs
set_input_delay {*}$core_outside -min 0 $scan_inputs
set_output_delay {*}$core_outside -max $scan_budget $scan_outputs
set_output_delay {*}$core_outside -min 0 $scan_outputs

# The reset pins are asynchronous and feed two-flop synchronizers, so they get a
# bound of one core period from the pin in place of a budget. The bound also covers
# the scan_mode bypass to every register's reset, which is open in shift mode.
set reset_inputs [get_ports {core_rst_n ctl_rst_n}]
set_max_delay -ignore_clock_latency $core_period -from $reset_inputs

# The synchronizers take a reset edge at any time, and the bypass is used only with
# the reset held while the chains shift, so the reset pins have no hold check.
set_false_path -hold -from $reset_inputs
