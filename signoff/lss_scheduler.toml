include = ["signoff/lss_scheduler.limits.toml", "signoff/lss_scheduler.bumps.toml"]
design = "design.json"
patience = 3

# Clocks from one source, cfg_clk rising on every other core_clk edge
related_clocks = [["core_clk", "cfg_clk"]]

[files]
synth = "build/lss_scheduler/1_synth.v"
def = "build/lss_scheduler/6_final.def"
gds = "build/lss_scheduler/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Kit macros without a behavioural model of their own
[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.v"]

# The kit's model ORs each write into the old word
[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after the first global placement"

[power]
workload = "test=workload"

# Byte address bits below the 32-bit word
[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "every register is a 32-bit word and the interface ignores address bits 1:0, as AXI4-Lite byte addresses of a 32-bit slave allow"
