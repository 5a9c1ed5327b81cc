# Sign-off settings shared by both revisions of hre

[[mode]]
name = "func"
sdc = ["constraints/hre_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hre_shift.sdc"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL ties scan_out low"

[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n", "ctl_rst_n"]
modes = ["func"]
reason = "reset pins, asserted and released through two-flop synchronizers"

# Scan ports in func mode keep 40% of the core period outside, as the constraints give them
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*_clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "*_rst_n"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "rec_*"
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "vrd_*"
modes = ["shift"]
output_ns = [0.0, 0.470]
load_ff = 4.0

[[timing.port]]
name = "sni_*"
modes = ["shift"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "csr_*"
modes = ["shift"]
input_ns = [0.0, 1.060]
output_ns = [0.0, 1.060]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0


[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches hold the scan bit for half a cycle where a chain passes from ctl_clk to core_clk registers"

[[allow]]
what = "constant_output"
names = ["csr_bresp", "csr_rresp"]
reason = "the register slave answers every access with OKAY, as the interface specification states"

[[allow]]
what = "unread_input"
names = ["csr_wdata[12]", "csr_wdata[13]", "csr_wdata[14]", "csr_wdata[15]", "csr_wdata[16]", "csr_wdata[17]", "csr_wdata[18]", "csr_wdata[19]", "csr_wdata[20]", "csr_wdata[21]", "csr_wdata[22]", "csr_wdata[23]", "csr_wdata[24]", "csr_wdata[25]", "csr_wdata[26]", "csr_wdata[27]", "csr_wdata[28]", "csr_wdata[29]", "csr_wdata[30]", "csr_wdata[31]", "csr_wstrb[2]", "csr_wstrb[3]"]
reason = "no writable register has bits above 11, so the upper write data and its strobes are unused, as the register map states"

# Feed points: one per modelled bump, 50 um per rail, written by the power grid stage
[power]
sources.VDD = [["M9", 39.660, 39.120], ["M9", 89.660, 39.120], ["M9", 139.660, 39.120], ["M9", 189.660, 39.120], ["M9", 239.660, 39.120], ["M9", 289.660, 39.120], ["M9", 339.660, 39.120], ["M9", 39.660, 89.120], ["M9", 89.660, 89.120], ["M9", 139.660, 89.120], ["M9", 189.660, 89.120], ["M9", 239.660, 89.120], ["M9", 289.660, 89.120], ["M9", 339.660, 89.120], ["M9", 39.660, 139.120], ["M9", 89.660, 139.120], ["M9", 139.660, 139.120], ["M9", 189.660, 139.120], ["M9", 239.660, 139.120], ["M9", 289.660, 139.120], ["M9", 339.660, 139.120], ["M9", 39.660, 189.120], ["M9", 89.660, 189.120], ["M9", 139.660, 189.120], ["M9", 189.660, 189.120], ["M9", 239.660, 189.120], ["M9", 289.660, 189.120], ["M9", 339.660, 189.120], ["M9", 39.660, 239.120], ["M9", 89.660, 239.120], ["M9", 139.660, 239.120], ["M9", 189.660, 239.120], ["M9", 239.660, 239.120], ["M9", 289.660, 239.120], ["M9", 339.660, 239.120]]
sources.VSS = [["M9", 14.660, 14.120], ["M9", 64.660, 14.120], ["M9", 114.660, 14.120], ["M9", 164.660, 14.120], ["M9", 214.660, 14.120], ["M9", 264.660, 14.120], ["M9", 314.660, 14.120], ["M9", 364.660, 14.120], ["M9", 14.660, 64.120], ["M9", 64.660, 64.120], ["M9", 114.660, 64.120], ["M9", 164.660, 64.120], ["M9", 214.660, 64.120], ["M9", 264.660, 64.120], ["M9", 314.660, 64.120], ["M9", 364.660, 64.120], ["M9", 14.660, 114.120], ["M9", 64.660, 114.120], ["M9", 114.660, 114.120], ["M9", 164.660, 114.120], ["M9", 214.660, 114.120], ["M9", 264.660, 114.120], ["M9", 314.660, 114.120], ["M9", 364.660, 114.120], ["M9", 14.660, 164.120], ["M9", 64.660, 164.120], ["M9", 114.660, 164.120], ["M9", 164.660, 164.120], ["M9", 214.660, 164.120], ["M9", 264.660, 164.120], ["M9", 314.660, 164.120], ["M9", 364.660, 164.120], ["M9", 14.660, 214.120], ["M9", 64.660, 214.120], ["M9", 114.660, 214.120], ["M9", 164.660, 214.120], ["M9", 214.660, 214.120], ["M9", 264.660, 214.120], ["M9", 314.660, 214.120], ["M9", 364.660, 214.120], ["M9", 14.660, 264.120], ["M9", 64.660, 264.120], ["M9", 114.660, 264.120], ["M9", 164.660, 264.120], ["M9", 214.660, 264.120], ["M9", 264.660, 264.120], ["M9", 314.660, 264.120], ["M9", 364.660, 264.120]]
