# Clocks of the 800 MHz grade (ps), read ahead of func.sdc
# cfg_clk rises on every other core_clk edge of the same source.
create_clock -name core_clk -period 1250 -waveform {0 625} [get_ports core_clk]
create_clock -name cfg_clk -period 2500 -waveform {0 1250} [get_ports cfg_clk]
