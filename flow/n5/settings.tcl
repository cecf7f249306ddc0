# Layout settings of the five-engine derivative
# The flow reads this file after flow/settings.tcl, so every setting not named here is the block's.

# Floorplan
set design_top lss_scheduler_n5

# The outline follows the netlist at the starting utilization and aspect ratio until the RTL freeze
set frozen_core {}

# Macro rows
# A position {after ROLE GAP} stands GAP um east of a macro placed earlier in the plan.
# Engine 4's store has no partner, so it faces a region of its own east of engine 1's store, as wide as half
# the engine strip. The ring copies face each other across one channel in the south-east corner.
set macro_plan {
  intake_queue   fakeram_256x64  intake 0 north flush_west east
  engine_store_0 fakeram7_64x256 engine 0 north strip_west east
  engine_store_1 fakeram7_64x256 engine 1 north strip_east west
  engine_store_4 fakeram7_64x256 engine 4 north {after engine_store_1 26.0} west
  patch_copy_a   fakeram7_128x64 patch  0 south flush_west east
  patch_copy_b   fakeram7_128x64 patch  1 south stack_west east
  engine_store_2 fakeram7_64x256 engine 2 south strip_west east
  engine_store_3 fakeram7_64x256 engine 3 south strip_east west
  ring_copy_a    fakeram7_64x256 ring   0 south {after engine_store_3 2.0} east
  ring_copy_b    fakeram7_64x256 ring   1 south flush_east west
}

# Spare cells
set spare_pools {
  dispatch {core.dispatch.lead* core.dispatch.ticks_seen*} 15.0
    {SDFHx1_ASAP7_75t_R 40 NAND2x1_ASAP7_75t_SL 172 NOR2x1_ASAP7_75t_SL 174 INVx1_ASAP7_75t_SL 200
     AOI22x1_ASAP7_75t_SL 84 OAI22x1_ASAP7_75t_SL 156 XOR2x1_ASAP7_75t_SL 36 XNOR2x1_ASAP7_75t_SL 24
     BUFx2_ASAP7_75t_SL 24}
  window {core.window.sel_* core.window.valid* core.window.dispatched* core.window.waiting*} 10.0
    {SDFHx1_ASAP7_75t_R 8 NAND2x1_ASAP7_75t_SL 44 NOR2x1_ASAP7_75t_SL 44 INVx1_ASAP7_75t_SL 50
     AOI22x1_ASAP7_75t_SL 18 OAI22x1_ASAP7_75t_SL 36 XOR2x1_ASAP7_75t_SL 8 XNOR2x1_ASAP7_75t_SL 5
     BUFx2_ASAP7_75t_SL 6}
}
set dispatch_fence_registers {core.dispatch.lead* core.dispatch.ticks_seen* core.dispatch.slot* core.dispatch.state*}
# The grid spans the middle band, the engine strip and engine 4's region, at a pitch that gives about 1.5% of
# the placed cells.
set spare_grid_regions {{0.0 47.34 230.04 105.98} {61.97 0.54 113.97 152.82} {147.22 105.98 173.22 152.82}}
set spare_grid_pitch {19.0 19.0}

# Reports
# Every instance of the block stands under the top's instance core, so reports drop that prefix to name the unit.
set unit_prefix core.

# Clock tree
# Ten tap buffers beside the core_clk port driver crowd its rows, so they stand a row apart.
set sram_clock_tap_row_step 1
