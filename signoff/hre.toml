# Sign-off of hre, base revision

include = ["signoff/hre.limits.toml", "signoff/hre_common.toml"]
design = "design.json"
related_clocks = [["core_clk", "ctl_clk"]]

[files]
synth = "build/hre/synth/hre.v"
def = "build/hre/final.def"
gds = "build/hre/final.gds"
