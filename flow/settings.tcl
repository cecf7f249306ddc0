# Layout settings

# Floorplan
set design_top lss_scheduler
set core_utilization 0.56
set core_aspect 1.5

# Outline of release 3.0, frozen as a size
# The specification's die-area limit of 26,300 um2 is below the 26,366 um2 that the netlist of c43f551
# (6,341.9 + 10,761.1 um2) gives at 65% once rounded up to whole rows and sites, so the outline is set
# directly: 490 rows by 3,675 sites, 1.5:1, 26,255 um2. Release 2.0 had 214.272 x 142.830 um at 56%.
set frozen_core {198.45 132.30}
# Inset the core by two rows at the north and south edges of the same die.
# The edge rows' M1 and M2 rails are centred on the core edge, so with no inset half of each rail
# and the via landings on it lay outside the die. Two rows keep every rail on the net it had before,
# so the rail-end supply pins keep their nets, apart from those beside the macro rows, which the
# macros' halos now cover.
set core_inset 0.54
set site_name asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# Macro rows
# Each entry: role, master, hierarchy pattern, index in name order, row, position, pin edge.
# The south row mirrors the north row about the core's centre line.
set macro_plan {
  intake_queue   fakeram_256x64  intake 0 north flush_west east
  engine_store_0 fakeram7_64x256 engine 0 north strip_west east
  engine_store_1 fakeram7_64x256 engine 1 north strip_east west
  ring_copy_a    fakeram7_64x256 ring   0 north flush_east west
  patch_copy_a   fakeram7_128x64 patch  0 south flush_west east
  patch_copy_b   fakeram7_128x64 patch  1 south stack_west east
  engine_store_2 fakeram7_64x256 engine 2 south strip_west east
  engine_store_3 fakeram7_64x256 engine 3 south strip_east west
  ring_copy_b    fakeram7_64x256 ring   1 south flush_east west
}
set macro_row_height 46.8
set intake_logic_width 12.0
set engine_strip_width 52.0
set macro_edge_min 14.0
set macro_halo 1.0
# Stacked SRAMs stand apart, because a pin 48 nm from the next macro's obstruction breaks the
# 72 nm wide-metal spacing on M4 once it is wired.
set macro_stack_gap 0.144
set pin_channel_width 5.0

# Pins
# Each entry: edge, ordered ports. West and east run north to south, south runs west to east.
# The issue path follows tile order, so issue_path[0] (tile 0, north-west) is northmost.
# The centre pins sit at the middle of the engine strip, with the ports before and after them to either side.
set pin_plan {
  west  {instr_valid instr_ready instr_data[*]}
  east  {issue_valid issue_ready issue_header[*] issue_path[*]}
  south {
    scan_en scan_in[*] scan_out[*] core_rst_n tick core_clk cfg_clk cfg_rst_n
    s_axi_awvalid s_axi_awready s_axi_awaddr[*]
    s_axi_wvalid s_axi_wready s_axi_wdata[*] s_axi_wstrb[*]
    s_axi_bvalid s_axi_bready s_axi_bresp[*]
    s_axi_arvalid s_axi_arready s_axi_araddr[*]
    s_axi_rvalid s_axi_rready s_axi_rdata[*] s_axi_rresp[*]
  }
}
set south_centre_pins {core_clk cfg_clk}
set pin_layers {west {M4 M6} east {M4 M6} south {M5 M7}}
set pin_edge_margin 2.0
# South pins stand on a lattice of 0.192 um slots, four M5 tracks and three M7 tracks, from the first
# M5 track. Each group starts on an even slot and alternates M5 and M7, so every M5 pin is on an even
# slot and every odd slot is free on M5 for a strap. The clock pins stand five slots apart.
set south_pin_slot 0.192
set south_centre_stride 5
set south_group_gap 1.0
# Power grid
set rail_width 0.018
set rail_pitch 0.54

# Straps: width, spacing, pitch, offset
# Each M5 strap stands on an odd slot of the south pin lattice, 0.12 um clear of the M5 pins on both sides,
# so that no strap is cut short above a pin and loses its rail vias. The pair's VDD strap takes the next
# odd slot, two slots east of its VSS strap, and the pitch is 28 slots. The floorplan stage derives the
# offset from the placed pins, so the last value here is only the first odd slot it starts from.
set strap_m5 {0.12 0.264 5.376 0.972}
set strap_m6 {0.288 0.096 5.4 0.513}
set strap_m7 {0.544 0.2 10.8 2.0}
set strap_m8 {1.6 2.0 10.0 4.0}
set strap_m9 {1.6 2.0 10.0 4.0}

# Bumps
set bump_pitch 40.0
set bump_pad 16.0

# Scan
set scan_twins {DFFHQN SDFH DFFLQN SDFL}
set scan_tie_master TIELOx1_ASAP7_75t_R
set scan_out_gate_master AND2x2_ASAP7_75t_R
set scan_out_buffer_master BUFx2_ASAP7_75t_R
set scan_chains 16
set scan_chain_clocks {core_clk {0 14} cfg_clk {15 15}}

# Placement
set place_density 0.60
# The issue port's registers are brought within this distance (um) of the east edge after global
# placement, because the specification gives the port 0.310 ns each way at 1 GHz.
set issue_outputs {issue_valid issue_header[*] issue_path[*]}
set issue_inputs {issue_ready}
set issue_register_edge_distance 10.0

# Spare cells
# Groups of the cells in spare_group.txt, inputs tied low and outputs open, stand on a grid over the middle
# band and the engine strip for fixes not yet known. The grid spans the middle band (between the macro rows)
# and the engine strip (between the engine store columns), and its pitch gives about 1.5% of the placed cells.
set spare_grid_regions {{0.0 47.34 198.45 84.96} {61.97 0.54 113.97 131.76}}
set spare_grid_pitch {16.0 16.0}
# A group stands this far (um) inside its region and from the core edges.
set spare_grid_margin 3.0
# Each group's cells are packed along its rows, this wide (um), every other row.
set spare_group_width 7.0
set spare_tie_master TIELOx1_ASAP7_75t_SL
# A tie-low cell holds the inputs of at most this many pool spares.
set spare_pool_tie_share 16
# The pools stand in discs around dispatch's lead registers and the window's pick registers. The dispatch
# pool holds, by type, twice the trial netlist of the 3.3 tick lead change (flow/spare_required.txt) and a
# tenth to a third more, so that twice the trial stays within 15 um of the lead registers, and 24 buffers for
# hold repair.
# The window pool holds about a quarter of that. The dispatch disc has a radius of 15 um, against 10.5 um in
# 3.2, whose denser pool crowded the global routes over dispatch.
# Each entry gives a name, the registers whose centre is the disc's, the radius (um) and the cells.
set spare_pools {
  dispatch {dispatch.lead* dispatch.ticks_seen*} 15.0
    {SDFHx1_ASAP7_75t_R 40 NAND2x1_ASAP7_75t_SL 172 NOR2x1_ASAP7_75t_SL 174 INVx1_ASAP7_75t_SL 200
     AOI22x1_ASAP7_75t_SL 84 OAI22x1_ASAP7_75t_SL 156 XOR2x1_ASAP7_75t_SL 36 XNOR2x1_ASAP7_75t_SL 24
     BUFx2_ASAP7_75t_SL 24}
  window {window.sel_* window.valid* window.dispatched* window.waiting*} 10.0
    {SDFHx1_ASAP7_75t_R 8 NAND2x1_ASAP7_75t_SL 44 NOR2x1_ASAP7_75t_SL 44 INVx1_ASAP7_75t_SL 50
     AOI22x1_ASAP7_75t_SL 18 OAI22x1_ASAP7_75t_SL 36 XOR2x1_ASAP7_75t_SL 8 XNOR2x1_ASAP7_75t_SL 5
     BUFx2_ASAP7_75t_SL 6}
}
# The grid leaves a further spare_pool_clearance around each disc.
set spare_pool_clearance 3.0
# Dispatch's slot, candidate and lead registers are fenced where they stood in release 3.1, so that placement keeps them
# beside the pool. The fence is inclusive: other cells, spares among them, may stand inside it too.
set dispatch_fence {72.0 3.0 98.0 30.0}
set dispatch_fence_registers {dispatch.lead* dispatch.ticks_seen* dispatch.slot* dispatch.state*}

# Clock tree
# Times are in ps, the Liberty unit.
set clock_buffer BUFx12_ASAP7_75t_L
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 30
# The report holds each clock's registers within 50 ps of each other, 4% of the core_clk period,
# midway between early and late arrival with the 5% derates.
set clock_skew_limit 50
set clock_balance_limit 30
set clock_balance_step_limit 8
# Each clock pin drives one buffer beside it and nothing else, so that both pins load the chip's driver alike. The
# core_clk pin buffer drives the root, the nine SRAM taps and some 50 um of wire, about 25 fF at the slow corner, so
# it takes the root buffer's master, which drives that load 5 ps faster than the tree's buffer, with 27 ps of slew
# against 36 ps.
set clock_pin_buffer BUFx16f_ASAP7_75t_L
# The chip may let the two pins' edges differ by this much, so the clock report holds the register means within
# the rest of clock_balance_limit behind each of these drivers, the same cell on both pins.
set clock_pin_allowance 15
set clock_pin_drivers {BUFx4_ASAP7_75t_R BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
# Hold repair aims 15 ps above the check. The flow's estimate reads hold 4 to 6 ps better than the sign-off
# extraction, and a block's hold reads up to 6 ps worse in flat timing at the top than alone.
set hold_margin 15
# The SRAMs ask 50 ps of hold, so their clock branches leave the tree at this depth, counted in buffers
# from the clock port before its pin buffer is added, and reach each SRAM through a buffer beside the tap and
# the SRAM's clock gate beside its clock pin. That clocks them ahead of the registers that write them. The gate
# is about 30 ps slower than the leaf buffer that it replaced, so the branches leave at the port net, ahead of
# the root buffer, and hang behind the pin buffer with the root.
set sram_clock_tap_depth 0
# Each SRAM's clock gate ends its branch beside the clock pin. Legalization may move it a few sites, and the
# clock tree stage stops if it stands farther than this from its planned place (um).
set sram_gate_offset_limit 3.0
# The RTL's clock gate is the smallest, which took about 190 ps at the slow corner to drive an SRAM's clock pin
# (25 fF) and clocked the SRAMs 84 to 116 ps after the registers. The placement stage gives each SRAM's gate
# the drive of the tree's buffers instead.
set sram_gate_master ICGx5_ASAP7_75t_L
# The rows at the north and south core edges see the largest supply drop, so no SRAM clock gate or
# buffer may stand in the outer two.
set sram_clock_edge_rows 2

# Routing
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set supply_only_layers {M8 M9}

# Global-route capacity held back on each layer
set layer_adjustments {M2 0.5 M3 0.3 M4 0.2 M5 0.2 M6 0.2 M7 0.2}
set route_time_limit 3600

# Finishing
# Each flavour needs its own fillers, because a filler must carry the implant of the cells beside it.
set fill_cells {}
foreach flavor {R L SL} {
  lappend fill_cells FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}

# Apply a test override, if one is given
if {[info exists ::env(FLOW_SETTINGS_OVERRIDE)] && $::env(FLOW_SETTINGS_OVERRIDE) ne ""} {
  puts "settings: override from $::env(FLOW_SETTINGS_OVERRIDE)"
  source $::env(FLOW_SETTINGS_OVERRIDE)
}
