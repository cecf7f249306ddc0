# Issue port without output delays

read_db $::env(DESIGN_DIR)/3_place.odb
source flow/platform.tcl
source flow/guards.tcl
set_platform_limits
read_sdc $::env(SDC)

# Drop the output delays of the issue port
unset_output_delay -clock core_clk [get_ports {issue_valid issue_header[*] issue_path[*]}]
check_unconstrained_endpoints test
