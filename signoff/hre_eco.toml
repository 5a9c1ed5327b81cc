include = ["signoff/hre.limits.toml", "signoff/hre_common.toml"]
design = "eco/design.json"
related_clocks = [["core_clk", "ctl_clk"]]

[files]
synth = "build/hre_eco/synth/hre.v"
def = "build/hre_eco/final.def"
gds = "build/hre_eco/final.gds"

# The ECO starts from the routed base revision, whose ports, pins, outline, clock tree
# and placed cells must stay as they are
[frozen]
start = "build/hre/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
# The ECO's three M1 flops join an existing clock leaf and scan chain, as the specification
# allows, so they are the only new sinks of the clock tree
except = ["u_range_merge.m1_wrong_length_ahead$_DFF_P_", "u_range_merge.m1_wrong_length_forward$_DFF_P_",
  "u_range_merge.m1_wrong_length_lookup$_DFF_P_"]
reason = "new flops of the ECO on an existing clock leaf (clknet_leaf_86_core_clk) and in scan chain 2, which the requirements allow; no clock buffer is added, moved or resized"

[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 400
