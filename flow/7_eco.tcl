# Routed repair

set flow_dir [file dirname [file normalize [info script]]]
set design_dir $::env(DESIGN_DIR)
read_db $design_dir/5_route.odb
source $flow_dir/platform.tcl
source $flow_dir/settings.tcl
source $flow_dir/guards.tcl
source $flow_dir/../scripts/kit_extraction.tcl
set_platform_limits
set_thread_count $::env(THREADS)
set start_time [clock seconds]

# Read the constraints with the tree built
# Wires are estimated first because the first timing update prints the libraries' own warnings,
# which would otherwise count against the constraints.
estimate_parasitics -placement
set ::clock_tree_built 1
tee -variable sdc_messages [list read_sdc $::env(SDC)]
set_propagated_clock [all_clocks]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Time the routed layout on the kit's extraction
# The router's own extraction would leave the decision below on the placement estimate, which read
# an 18 fF detour as a light net and passed a path that failed sign-off by 75 ps.
read_kit_extraction $design_dir/5_route.def $design_dir/5_route.spef
report_worst_slack -max
report_worst_slack -min
report_tns
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
# Count limit misses with scan_en free, because case analysis hides its slew
# Slack is taken before, since a free scan_en would time its functional input delay into every flop.
unset_case_analysis [get_ports scan_en]
tee -variable limit_report {report_check_types -max_slew -max_capacitance -max_fanout -violators}
set limit_misses [regexp -all -line {\(VIOLATED\)} $limit_report]
puts [format "eco: setup %.1f ps, hold %.1f ps, %d slew, capacitance or fanout misses" \
  $setup_slack $hold_slack $limit_misses]

# Repair what is left and route the changes
# Global routing reopens only the nets that the repairs touch, and the router then rewires those alone.
if {$setup_slack < 0 || $hold_slack < 0 || $limit_misses > 0} {
  remove_fillers
  global_route -start_incremental
  repair_design
  set_case_analysis 0 [get_ports scan_en]
  repair_timing -setup
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  check_placement -verbose
  global_connect
  global_route -end_incremental
  puts "eco: repairs placed after [expr {[clock seconds] - $start_time}] s"

  detailed_route -output_drc $design_dir/7_eco_drc.rpt -bottom_routing_layer [lindex $signal_layers 0] \
    -top_routing_layer [lindex $signal_layers 1] -droute_time_limit $route_time_limit -verbose 1
  set violations 0
  if {[file exists $design_dir/7_eco_drc.rpt]} {
    set report [open $design_dir/7_eco_drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $report]]
    close $report
  }
  if {$violations > 0} {
    error "eco: $violations router violations remain, listed in $design_dir/7_eco_drc.rpt"
  }
  puts "eco: rerouted with no router violations after [expr {[clock seconds] - $start_time}] s"
  set repaired 1
} else {
  puts "eco: nothing to repair"
  set repaired 0
}
set_case_analysis 0 [get_ports scan_en]

# Run the layout guards
check_constraint_matches eco $sdc_messages
check_unconstrained_endpoints eco
check_macro_placement eco
check_supply_pins eco

# Save
write_db $design_dir/7_eco.odb
write_def $design_dir/7_eco.def
puts "eco: saved $design_dir/7_eco.odb after [expr {[clock seconds] - $start_time}] s"

# Time the repaired layout on the kit's extraction
if {$repaired} {
  read_kit_extraction $design_dir/7_eco.def $design_dir/7_eco.spef
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
