# Clocks of the 900 MHz grade (ps), read ahead of func.sdc
# 900 MHz exactly is 1111.1 ps, which is above the specification's 1.111 ns, so the periods are
# 1111 and 2222 ps. cfg_clk rises on every other core_clk edge of the same source.
create_clock -name core_clk -period 1111 -waveform {0 555.5} [get_ports core_clk]
create_clock -name cfg_clk -period 2222 -waveform {0 1111} [get_ports cfg_clk]
