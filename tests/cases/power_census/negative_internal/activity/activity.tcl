set "::so::activity(core_clk)" {2e+09 0.5}
set "::so::activity(u_ram.macro.ce_in)" {1e+08 0.25}
set "::so::activity(u_ram.macro.clk)" {5e+08 0.125}
set "::so::activity(u_unit.r\$_DFF_P_.QN)" {1e+08 0.5}
