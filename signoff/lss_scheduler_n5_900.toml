# The five-engine derivative at 900 MHz, judged on its layout built to 1 GHz (signoff/lss_scheduler_n5_1000.toml)
name = "lss_scheduler_n5_900"
include = ["signoff/lss_scheduler_n5_900.limits.toml", "signoff/lss_scheduler_n5.bumps.toml"]
design = "design_n5_900.json"
patience = 3

# Clocks from one source, cfg_clk rising on every other core_clk edge
related_clocks = [["core_clk", "cfg_clk"]]

[files]
synth = "build/lss_scheduler_n5/1_synth.v"
def = "build/lss_scheduler_n5/6_final.def"
gds = "build/lss_scheduler_n5/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/clocks_900.sdc", "constraints/func.sdc"]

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

# Hand-off views of the layout, committed from make handoff into handoff/n5: the abstract and timing models, which
# serve every grade, and the constraints of the 900 MHz grade
[[rebuilt]]
committed = "handoff/n5/lss_scheduler_n5.lef"
built = "build/lss_scheduler_n5/handoff/lss_scheduler_n5.lef"

[[rebuilt]]
committed = "handoff/n5/lss_scheduler_n5_*.lib"
built = "build/lss_scheduler_n5/handoff/lss_scheduler_n5_*.lib"

[[rebuilt]]
committed = "handoff/n5/lss_scheduler_n5_900_*.sdc"
built = "build/lss_scheduler_n5/handoff/lss_scheduler_n5_900_*.sdc"

# Deliberate test bug in the RTL, caught by the bench
[[fault]]
patch = "tests/faults/commit_no_map_check.patch"
fails = "bench:run/test=moves"

# Deliberate test bugs in the routed netlist, each caught by a check of the project's own
[[fault]]
name = "unapproved_cell"
build = "python3 tests/faults/unapproved_cell.py build/lss_scheduler_n5/6_final.v"
command = "make census DESIGN=lss_scheduler_n5 CENSUS_NETLIST=build/lss_scheduler_n5/6_final.v"
says = "INVxp33_ASAP7_75t_R is not on the approved list"
release = true
needs = ["build/lss_scheduler_n5/6_final.v"]

[[fault]]
name = "scan_loop"
build = "python3 tests/faults/scan_loop.py build/lss_scheduler_n5/6_final.v"
command = "make scan-shift DESIGN=lss_scheduler_n5 NETLIST=build/lss_scheduler_n5/6_final.v"
says = "1 of 16 chains failed"
release = true
needs = ["build/lss_scheduler_n5/6_final.v"]
