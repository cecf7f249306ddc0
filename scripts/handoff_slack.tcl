# Worst slack of the block from its hand-off files alone

source [file dirname [info script]]/kit_liberty.tcl
sta::suppress_msg_id 1212

read_kit_liberty $::env(SLACK_CORNER) $::env(SLACK_SEQ_DIR)
read_verilog $::env(SLACK_NETLIST)
link_design lss_scheduler
read_sdc $::env(SLACK_SDC)
read_spef $::env(SLACK_SPEF)

# Time recovery, removal and gated clocks as sign-off does
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Report the worst path and the worst at an output
set side $::env(SLACK_SIDE)
set out [open $::env(SLACK_OUT) w]
puts $out "worst [format %.4f [sta::time_sta_ui [sta::worst_slack_cmd $side]]]"
set slacks [lmap path [find_timing_paths -path_delay $side -to [all_outputs] -group_path_count 1] { get_property $path slack }]
if {[llength $slacks]} {
  puts $out "output [format %.4f [tcl::mathfunc::min {*}$slacks]]"
}
close $out

# List every endpoint's worst path
set out [open $::env(SLACK_OUT).ends w]
foreach path [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
  puts $out [join [list [get_full_name [get_property $path endpoint]] [get_property $path slack] \
                     [get_full_name [get_property $path startpoint]]] \t]
}
close $out

report_checks -path_delay $side -format full_clock_expanded -digits 4 -fields {slew cap}
report_checks -path_delay $side -to [all_outputs] -format full_clock_expanded -digits 4
