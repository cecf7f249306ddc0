# Clocks of the 1 GHz grade (ps), read ahead of func.sdc
# cfg_clk rises on every other core_clk edge of the same source.
create_clock -name core_clk -period 1000 -waveform {0 500} [get_ports core_clk]
create_clock -name cfg_clk -period 2000 -waveform {0 1000} [get_ports cfg_clk]
