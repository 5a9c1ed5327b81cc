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

[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 400
