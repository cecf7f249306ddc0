# Routing

set flow_dir [file dirname [file normalize [info script]]]
set design_dir $::env(DESIGN_DIR)
read_db $design_dir/4_cts.odb
source $flow_dir/platform.tcl
source $flow_dir/settings.tcl
source $flow_dir/guards.tcl
set_platform_limits
set_thread_count $::env(THREADS)

# Read the constraints with the tree built
# Wires are estimated first because the first timing update prints the libraries' own warnings,
# which would otherwise count against the constraints.
estimate_parasitics -placement
set ::clock_tree_built 1
tee -variable sdc_messages [list read_sdc $::env(SDC)]
set_propagated_clock [all_clocks]
set start_time [clock seconds]

# Keep signals and clocks on M2 to M7
# M1 holds the cells' own pins and the rails, and M8 and M9 carry only the supply straps.
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Hold back capacity where detailed routing needs room
# M2 and M3 carry nearly every pin access next to the M2 rails, so they give up the most.
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route globally, failing on overflow
global_route -guide_file $design_dir/5_route.guide -congestion_report_file $design_dir/5_route_congestion.rpt
puts "route: global route done after [expr {[clock seconds] - $start_time}] s"

# Report timing on the global routes
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# Stop here for a trial of the global-route settings
if {[info exists ::env(ROUTE_GLOBAL_ONLY)] && $::env(ROUTE_GLOBAL_ONLY)} {
  puts "route: stopped after global route for a trial"
  exit 0
}

# Repair setup and hold on the global routes
global_route -start_incremental
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental
puts "route: repair on global routes done after [expr {[clock seconds] - $start_time}] s"
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# Check antennas
# The ASAP7 technology LEF states no antenna rules, so the check can only come back clean and no diodes are added.
check_antennas

# Route in detail
detailed_route -output_drc $design_dir/5_route_drc.rpt -bottom_routing_layer [lindex $signal_layers 0] \
  -top_routing_layer [lindex $signal_layers 1] -droute_time_limit $route_time_limit -verbose 1
puts "route: detailed route done after [expr {[clock seconds] - $start_time}] s"

# Fail on any violation that the router left
set violations 0
if {[file exists $design_dir/5_route_drc.rpt]} {
  set report [open $design_dir/5_route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
}
if {$violations > 0} {
  error "route: $violations router violations remain, listed in $design_dir/5_route_drc.rpt"
}
puts "route: no router violations"

# Run the layout guards
check_constraint_matches route $sdc_messages
check_unconstrained_endpoints route
check_macro_placement route
check_supply_pins route

# Save
# The database is written before extraction, which would drop the router's patches.
write_db $design_dir/5_route.odb
write_def $design_dir/5_route.def
puts "route: saved $design_dir/5_route.odb after [expr {[clock seconds] - $start_time}] s"

# Report timing on extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
report_worst_slack -max
report_worst_slack -min
report_tns
