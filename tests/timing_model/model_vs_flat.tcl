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

# Lump each input port's wire onto the top's net
# Parasitics of a net whose driver lies outside the block are not applied across the hierarchy, so the flat view
# would drive the input ports without their wires, which the model counts in its pin capacitance.
proc port_wire_loads {spef_file} {
  set names [dict create]
  set loads [dict create]
  set spef [open $spef_file]
  while {[gets $spef line] >= 0} {
    if {[regexp {^(\*[0-9]+) (\S+)$} $line -> index name]} {
      dict set names $index [string map {\\ {}} $name]
    } elseif {[regexp {^\*D_NET (\S+) (\S+)} $line -> index picofarads] && [dict exists $names $index]} {
      dict set loads [dict get $names $index] [expr {$picofarads * 1000.0}]
    }
  }
  close $spef
  return $loads
}
if {$view eq "flat"} {
  set loads [port_wire_loads $handoff/lss_scheduler_$corner.spef]
  set lumped 0
  foreach pin [get_pins u_block/* -filter "direction == input"] {
    set port [string map {\\ {}} [string range [get_full_name $pin] [string length u_block/] end]]
    if {[dict exists $loads $port]} {
      set_load [dict get $loads $port] [get_nets -of_objects $pin]
      incr lumped
    }
  }
  puts "model_vs_flat: $lumped input port wires lumped onto the top's nets"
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
