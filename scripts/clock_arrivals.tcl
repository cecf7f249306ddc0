# Mean register clock arrival of the routed block

source [file dirname [info script]]/kit_liberty.tcl
sta::suppress_msg_id 1212

set corner $::env(ARRIVAL_CORNER)
read_kit_liberty $corner [expr {[info exists ::env(ARRIVAL_SEQ_DIR)] ? $::env(ARRIVAL_SEQ_DIR) : ""}]
read_verilog $::env(ARRIVAL_NETLIST)
link_design lss_scheduler

# Read the block's own constraints, which set the clocks, drivers, derates and case analysis
foreach file $::env(ARRIVAL_SDC) {
  source $file
}
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
read_spef $::env(ARRIVAL_SPEF)

# Average the early and late arrival of each register's rising clock edge
# Macros and clock gates are no sinks of the tree, so they are left out.
set out [open $::env(ARRIVAL_OUT) w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set count 0
  set early 0.0
  set late 0.0
  foreach pin [all_registers -clock $name -rise_clock $name -edge_triggered -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match fakeram* $master] || [string match ICG* $master]} continue
    set min [get_property $pin arrival_min_rise]
    set max [get_property $pin arrival_max_rise]
    if {![string is double -strict $min] || ![string is double -strict $max] || abs($min) > 1e6 || abs($max) > 1e6} {
      error "clock_arrivals: [get_full_name $pin] has no arrival of $name"
    }
    incr count
    set early [expr {$early + $min}]
    set late [expr {$late + $max}]
  }
  if {$count == 0} {
    error "clock_arrivals: $name reaches no register"
  }
  set early [expr {$early / $count}]
  set late [expr {$late / $count}]
  puts $out [format "%s %s %d %.4f %.4f %.4f" $name $corner $count $early $late [expr {($early + $late) / 2}]]
  puts [format "clock_arrivals: %s at %s: %d registers, early %.2f ps, late %.2f ps, mean %.2f ps" \
          $name $corner $count $early $late [expr {($early + $late) / 2}]]
}
close $out
