# Functional mode constraints (ps, fF)
# Read after the clocks of one speed grade, constraints/clocks_1000.sdc, clocks_900.sdc or clocks_800.sdc.
# Every budget below is in absolute time and is the same in every grade.

set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Hold scan_en low because scan shift is timed in its own mode.
set_case_analysis 0 [get_ports scan_en]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAM macros beyond the cells because their Liberty is typical only.
# The late factor of 1.5 covers the slow-corner slow-down of the kit's own cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.50 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.50 -cell_check [get_lib_cells */fakeram*]

# Budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival core_clk]
set cfg_arrival [at_mean_arrival cfg_clk]

# Instruction port
set instr_in [get_ports {instr_valid instr_data[*]}]
set_input_delay {*}$core_arrival -max 500 $instr_in
set_input_delay {*}$core_arrival -min 0 $instr_in
set_output_delay {*}$core_arrival -max 500 [get_ports instr_ready]
set_output_delay {*}$core_arrival -min 0 [get_ports instr_ready]

# Issue port
set issue_out [get_ports {issue_valid issue_header[*] issue_path[*]}]
set_output_delay {*}$core_arrival -max 650 $issue_out
set_output_delay {*}$core_arrival -min 0 $issue_out
set_input_delay {*}$core_arrival -max 650 [get_ports issue_ready]
set_input_delay {*}$core_arrival -min 0 [get_ports issue_ready]

# Tick
set_input_delay {*}$core_arrival -max 550 [get_ports tick]
set_input_delay {*}$core_arrival -min 0 [get_ports tick]

# AXI4-Lite port
set axi_in [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*]
                       s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_out [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready
                        s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set_input_delay {*}$cfg_arrival -max 1100 $axi_in
set_input_delay {*}$cfg_arrival -min 0 $axi_in
set_output_delay {*}$cfg_arrival -max 1100 $axi_out
set_output_delay {*}$cfg_arrival -min 0 $axi_out

# Resets
set_input_delay {*}$core_arrival -max 550 [get_ports core_rst_n]
set_input_delay {*}$core_arrival -min 0 [get_ports core_rst_n]
set_input_delay {*}$cfg_arrival -max 550 [get_ports cfg_rst_n]
set_input_delay {*}$cfg_arrival -min 0 [get_ports cfg_rst_n]

# Scan ports, chain 15 on cfg_clk
set scan_core_in [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
                             scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]
                             scan_in[12] scan_in[13] scan_in[14]}]
set scan_core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
                              scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]
                              scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_arrival -max 550 $scan_core_in
set_input_delay {*}$core_arrival -min 0 $scan_core_in
set_output_delay {*}$core_arrival -max 650 $scan_core_out
set_output_delay {*}$core_arrival -min 0 $scan_core_out
set_input_delay {*}$cfg_arrival -max 550 [get_ports {scan_in[15]}]
set_input_delay {*}$cfg_arrival -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$cfg_arrival -max 650 [get_ports {scan_out[15]}]
set_output_delay {*}$cfg_arrival -min 0 [get_ports {scan_out[15]}]
