# Release 3.3 at 800 MHz: the tick lead change, made in metal and vias over the rebuilt 3.2 layout
name = "lss_scheduler_eco"
include = ["signoff/lss_scheduler.limits.toml", "signoff/lss_scheduler.bumps.toml"]
design = "build/eco/src/design.json"
patience = 3

# Clocks from one source, cfg_clk rising on every other core_clk edge
related_clocks = [["core_clk", "cfg_clk"]]

[files]
synth = "build/eco/lss_scheduler/1_synth.v"
def = "build/eco/lss_scheduler/6_final.def"
gds = "build/eco/lss_scheduler/6_final.gds"

# The base layers are those of release 3.2, which make rebuilds from rtl/ and the flow unchanged
[frozen]
start = "build/lss_scheduler/6_final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M8", "V8", "M9"]
reason = "the change rewires spare cells that the 3.2 base already holds, so every cell keeps its master and place, fill and taps included, the clock tree and the supply straps above M7 stay, and the block's pins stay where chip integration placed them"

[[mode]]
name = "func"
sdc = ["build/eco/src/constraints/clocks_800.sdc", "build/eco/src/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco/src/constraints/shift.sdc"]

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

# Hand-off views of the changed layout, committed from make eco-handoff: the abstract and timing models,
# which serve both grades, and the constraints of the 800 MHz grade
[[rebuilt]]
committed = "handoff/lss_scheduler.lef"
built = "build/eco/handoff/lss_scheduler.lef"

[[rebuilt]]
committed = "handoff/lss_scheduler_*.lib"
built = "build/eco/handoff/lss_scheduler_*.lib"

[[rebuilt]]
committed = "handoff/lss_scheduler_800_*.sdc"
built = "build/eco/handoff/lss_scheduler_800_*.sdc"

# Deliberate test bug in the RTL, caught by the bench on the patched copy
[[fault]]
patch = "tests/faults/commit_no_map_check.patch"
build = "make eco-sources"
fails = "bench:run/test=moves"

# Deliberate test bugs in the changed netlist, each caught by a check of the project's own
[[fault]]
name = "unapproved_cell"
build = "python3 tests/faults/unapproved_cell.py build/eco/lss_scheduler/6_final.v"
command = "make census CENSUS_NETLIST=build/eco/lss_scheduler/6_final.v"
says = "INVxp33_ASAP7_75t_R is not on the approved list"
release = true
needs = ["build/eco/lss_scheduler/6_final.v"]

[[fault]]
name = "scan_loop"
build = "python3 tests/faults/scan_loop.py build/eco/lss_scheduler/6_final.v"
command = "make scan-shift NETLIST=build/eco/lss_scheduler/6_final.v"
says = "1 of 16 chains failed"
release = true
needs = ["build/eco/lss_scheduler/6_final.v"]

# Targets of the change: metal and vias only
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
