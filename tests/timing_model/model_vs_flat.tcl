# Test top timed with the block's timing model or flat

source [file dirname [info script]]/../../scripts/kit_liberty.tcl
sta::suppress_msg_id 1212

set view $::env(TOP_VIEW)
set corner $::env(TOP_CORNER)
set handoff $::env(TOP_HANDOFF)
set process [dict get {slow SS typical TT fast FF} $corner]

# Read the top with the block as its model or as its routed netlist
read_kit_liberty $process
if {$view eq "model"} {
  read_liberty $handoff/lss_scheduler_$corner.lib
} else {
  read_verilog $handoff/lss_scheduler.v
}
read_verilog $::env(TOP_NETLIST)
link_design model_top
if {$view eq "flat"} {
  read_spef -path u_block $handoff/lss_scheduler_$corner.spef
}

# Put the block's input port nets on the top's nets
# The timer does not apply parasitics read with -path to a net whose driver lies outside the block, so the flat view
# would drive the input ports without their wires. The core_clk port net alone holds over 800 ohms.
if {$view eq "flat"} {
  read_spef $::env(TOP_PORT_SPEF)

  # Check that every input port net that reaches a cell of the block now has its wire
  set annotated 0
  set unloaded 0
  foreach pin [get_pins u_block/* -filter "direction == input"] {
    set net [get_nets -of_objects $pin]
    with_output_to_variable text [list report_net -digits 4 [get_full_name $net]]
    if {![regexp {\n u_block/\S+ input \(} $text]} {
      incr unloaded
      continue
    }
    if {![regexp {Wire capacitance: ([0-9.]+)} $text -> wire] || $wire <= 0} {
      error "model_vs_flat: [get_full_name $net] on [get_full_name $pin] has no parasitics\n$text"
    }
    incr annotated
  }
  puts "model_vs_flat: $annotated input port nets of the block read from $::env(TOP_PORT_SPEF), $unloaded reach no cell"
}

# Take the clocks and their uncertainty from the grade's functional SDC, on the top's own clock ports
set sdc [open $::env(TOP_SDC)]
while {[gets $sdc line] >= 0} {
  if {[regexp {^(create_clock|set_clock_uncertainty) } $line]} {
    eval $line
  }
}
close $sdc
if {[llength [all_clocks]] != 2} {
  error "model_vs_flat: $::env(TOP_SDC) creates [llength [all_clocks]] clocks, not core_clk and cfg_clk"
}
foreach clock [all_clocks] {
  puts "model_vs_flat: [get_name $clock] period [get_property $clock period] from $::env(TOP_SDC)"
}
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Derate the top's registers, and the block's cells only when flat, because the model holds its own derates
set top_registers [get_cells {launch_* capture_*}]
if {$view eq "flat"} {
  set_timing_derate -early 0.95 -cell_delay
  set_timing_derate -late 1.05 -cell_delay
  set_timing_derate -early 0.95 -net_delay
  set_timing_derate -late 1.05 -net_delay
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
  set_timing_derate -late 1.50 -cell_delay [get_lib_cells */fakeram*]
  set_timing_derate -late 1.50 -cell_check [get_lib_cells */fakeram*]
} else {
  set_timing_derate -early 0.95 -cell_delay $top_registers
  set_timing_derate -late 1.05 -cell_delay $top_registers
}

# Report the worst slack through each port group of the block
set groups {
  instructions {instr_valid instr_data[*] instr_ready}
  issue {issue_valid issue_header[*] issue_path[*] issue_ready}
  tick {tick}
  axi {s_axi_*}
  scan {scan_in[*] scan_out[*]}
  resets {core_rst_n cfg_rst_n}
}
set out [open $::env(TOP_OUT) w]
foreach {group patterns} $groups {
  foreach direction {in out} {
    set pins [get_pins -quiet [lmap pattern $patterns { string cat u_block/ $pattern }] -filter "direction == ${direction}put"]
    if {![llength $pins]} continue
    foreach side {max min} {
      set slacks [lmap path [find_timing_paths -path_delay $side -through $pins -group_path_count 1] { get_property $path slack }]
      # A port that case analysis holds constant has no path, flat or modelled
      set worst [expr {[llength $slacks] ? [format %.2f [tcl::mathfunc::min {*}$slacks]] : "none"}]
      puts $out "$group $direction $side $corner $worst"
    }
  }
}
close $out
puts "model_vs_flat: $view at the $corner corner written to $::env(TOP_OUT)"

# Show the worst path of each side
report_checks -path_delay max -through [get_pins u_block/*] -format full_clock_expanded -digits 2
report_checks -path_delay min -through [get_pins u_block/*] -format full_clock_expanded -digits 2
