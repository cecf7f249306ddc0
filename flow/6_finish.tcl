# Finishing

set flow_dir [file dirname [file normalize [info script]]]
set design_dir $::env(DESIGN_DIR)
read_db $design_dir/7_eco.odb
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

# Fill the rows
# Plain fillers only, which hold nothing but the rails. Decap cells carry M1 shapes that can break
# spacing to finished wires.
filler_placement $fill_cells
check_placement -verbose
global_connect

# Run the layout guards
check_constraint_matches finish $sdc_messages
check_unconstrained_endpoints finish
check_macro_placement finish
check_supply_pins finish

# Save the database, netlist and constraints
# Taps and fillers stay out of the netlist because they have no function and no timing view.
write_db $design_dir/6_final.odb
write_def $design_dir/6_final.def
write_verilog -remove_cells [concat [list $tap_master] $fill_cells] $design_dir/6_final.v
write_sdc -no_timestamp $design_dir/6_final.sdc
puts "finish: saved $design_dir/6_final.odb after [expr {[clock seconds] - $start_time}] s"

# Report on extracted wires, setup at the slow corner and hold at the fast one
read_kit_extraction $design_dir/6_final.def $design_dir/6_final.spef
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew}
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_skew
report_clock_skew -hold

# Count cells
set counts [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    dict incr counts macros
  } elseif {$master_name eq $tap_master} {
    dict incr counts taps
  } elseif {$master_name in $fill_cells} {
    dict incr counts fillers
  } else {
    dict incr counts cells
    if {[regexp {^(BUF|INV|CKINV)} $master_name]} {
      dict incr counts buffers
    }
  }
}
puts "finish: [dict get $counts cells] standard cells, of which [dict get $counts buffers] buffers and inverters,\
  [dict get $counts taps] taps, [dict get $counts fillers] fillers, [dict get $counts macros] macros"

# Draw the routed layout
set env(PICTURE_DEF) $design_dir/6_final.def
set env(PICTURE_PNG) $design_dir/6_final.png
set env(PICTURE_HIDDEN_LAYERS) {M8 M9}
set env(QT_QPA_PLATFORM) offscreen
exec openroad -no_init -exit $flow_dir/picture.tcl >@ stdout 2>@ stderr
