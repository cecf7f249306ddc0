# Clock tree

set flow_dir [file dirname [file normalize [info script]]]
set design_dir $::env(DESIGN_DIR)
read_db $design_dir/3_place.odb
source $flow_dir/platform.tcl
source $flow_dir/settings.tcl
source $flow_dir/guards.tcl
source $flow_dir/sram_gates.tcl
set_platform_limits
set_thread_count $::env(THREADS)
read_sdc $::env(SDC)
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set start_time [clock seconds]

# Take the SRAM clock gates off the clock nets
# The tree builder would give the SRAMs' gates a tree of their own, clocked well before the registers,
# which costs hold buffers on every SRAM input. They are hung on the register tree once it is built.
set sram_gate_pins {}
foreach {gate macro} [sram_clock_gates] {
  set pin [$gate findITerm CLK]
  set ports [[$pin getNet] getBTerms]
  if {[llength $ports] != 1} {
    error "cts: the clock gate [$gate getName] of [$macro getName] is not clocked straight from a clock port"
  }
  lappend sram_gate_pins $pin [[lindex $ports 0] getName] $macro
  $pin disconnect
}
puts "cts: [expr {[llength $sram_gate_pins] / 3}] SRAM clock gates taken off the clock nets"

# Take the tool's own tree options from its hook
set clock_tree_options {}
if {[info exists ::env(CTS_HOOK)] && $::env(CTS_HOOK) ne ""} {
  source $::env(CTS_HOOK)
}

# Build the register trees
clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_root_buffer -sink_clustering_buffer $clock_buffer \
  -apply_ndr none {*}$clock_tree_options
puts "cts: trees built after [expr {[clock seconds] - $start_time}] s"

# List a clock network's nets from its port, each with its polarity and its depth in buffers
# The walk passes buffers and inverters, and clock gates only when asked to.
proc clock_network_nets {port through_gates} {
  set block [ord::get_db_block]
  set found [dict create]
  set pending [list [list [[$block findBTerm $port] getNet] 0 0]]
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net inverted depth
    set pending [lrange $pending 1 end]
    if {[dict exists $found [$net getName]]} {
      continue
    }
    dict set found [$net getName] [list $inverted $depth]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[regexp {^(INV|CKINV)} $master_name]} {
        set next [expr {!$inverted}]
      } elseif {[regexp {^BUF} $master_name] || ($through_gates && [regexp {^ICG} $master_name])} {
        set next $inverted
      } else {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [list [$output getNet] $next [expr {$depth + 1}]]
        }
      }
    }
  }
  return $found
}

# Return the instance that drives a net, or nothing
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Return the first buffer that a net drives, or nothing
proc net_first_buffer_load {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [string match {BUF*} [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Keep a new clock buffer clear of the edge rows
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set lowest_y [expr {[$core yMin] + ($sram_clock_edge_rows + 1) * $row_height}]
set highest_y [expr {[$core yMax] - ($sram_clock_edge_rows + 2) * $row_height}]
proc clear_of_edge_rows {y} {
  return [expr {min(max($y, $::lowest_y), $::highest_y)}]
}

# Give each SRAM a clock branch of its own from a tap net high in the register tree
# A tap buffer beside the tap net's driver keeps the long wire off the tap net, which would otherwise
# delay every register below it. The SRAM's clock gate beside its clock pin ends the branch. Gated nets
# are never taps, so no other gate stands on the branch.
set sram_clock_buffers {}
# Where the settings give sram_clock_tap_row_step, successive tap buffers stand that many rows apart, away
# from the nearer edge, so that legalization beside a crowded port driver keeps each one out of the edge rows.
set tap_row_step [expr {[info exists sram_clock_tap_row_step] ? $sram_clock_tap_row_step : 0}]
set tap_index 0
foreach {pin clock_port macro} $sram_gate_pins {
  set gate [$pin getInst]
  lassign [sram_gate_location $gate $macro] gate_x gate_y
  set gate_box [$gate getBBox]
  set pin_x [expr {([$gate_box xMin] + [$gate_box xMax]) / 2}]
  set pin_y [expr {([$gate_box yMin] + [$gate_box yMax]) / 2}]

  # Find the nearest tap driver at the planned depth
  set nearest ""
  set nearest_distance 0
  dict for {net_name polarity} [clock_network_nets $clock_port 0] {
    lassign $polarity inverted depth
    if {$inverted || $depth != $sram_clock_tap_depth} {
      continue
    }
    set net [$block findNet $net_name]
    set driver [net_driver $net]
    if {$driver eq "" && $depth == 0} {
      set driver [net_first_buffer_load $net]
    }
    if {$driver eq "" || ![string match {BUF*} [[$driver getMaster] getName]]} {
      continue
    }
    set box [$driver getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $driver
      set nearest_distance $distance
      set tap_net $net
    }
  }
  if {$nearest eq ""} {
    error "cts: no ungated $clock_port net at depth $sram_clock_tap_depth for [$macro getName]"
  }
  $pin connect $tap_net

  # Keep the gate where the placement stage put it, beside the SRAM's clock pin
  set offset [expr {(abs([$gate_box xMin] - $gate_x) + abs([$gate_box yMin] - $gate_y)) / double($dbu)}]
  if {$offset > $sram_gate_offset_limit} {
    error [format "cts: the clock gate %s of %s stands %.1f um from its place beside the clock pin" \
      [$gate getName] [$macro getName] $offset]
  }
  $gate setPlacementStatus FIRM

  # Place the tap buffer beside the tap net's driver
  set driver_box [$nearest getBBox]
  set tap_x [expr {double([$driver_box xMax]) / $dbu + 0.5}]
  set tap_away [expr {[$driver_box yMin] > ([$core yMin] + [$core yMax]) / 2 ? -1 : 1}]
  set tap_y [expr {double([clear_of_edge_rows [$driver_box yMin]] + $tap_away * $tap_index * $tap_row_step * $row_height) / $dbu}]
  incr tap_index
  insert_buffer -buffer_cell $clock_buffer -load_pins [get_pins "[$gate getName]/CLK"] \
    -location [list $tap_x $tap_y] -buffer_name sram_clock_tap -net_name sram_clock_tap
  set tap [net_driver [$pin getNet]]
  lappend sram_clock_buffers $gate $tap
  puts [format "cts: %s taps %s at depth %d, %.1f um away, through %s and its gate %s %.1f um from its place" \
    [$macro getName] [$tap_net getName] $sram_clock_tap_depth [expr {double($nearest_distance) / $dbu}] \
    [$tap getName] [$gate getName] $offset]
}

# Give each clock pin a buffer of its own beside it
# The chip drives each pin with a cell whose delay follows the pin's load, so each pin drives only a buffer of
# the same master over a short wire, and the trees are balanced behind the buffers. Like the SRAM taps, the
# buffers stay clear of the edge rows.
set pin_buffer_nets [dict create]
foreach port {core_clk cfg_clk} {
  set bterm [$block findBTerm $port]
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set buffer_x [expr {double([$pin_box xMin] + [$pin_box xMax]) / 2 / $dbu}]
  set buffer_y [expr {double([clear_of_edge_rows [$pin_box yMin]]) / $dbu}]
  set port_net [$bterm getNet]
  insert_buffer -net [$port_net getName] -buffer_cell $clock_pin_buffer -location [list $buffer_x $buffer_y] \
    -buffer_name ${port}_pin_buffer -net_name ${port}_buffered
  set loads [lmap iterm [$port_net getITerms] {$iterm getInst}]
  if {[llength $loads] != 1} {
    error "cts: the $port pin drives [llength $loads] cells, not its buffer alone"
  }
  set pin_buffer [lindex $loads 0]
  set buffered_net [[$pin_buffer findITerm Y] getNet]
  dict set pin_buffer_nets $port [$buffered_net getName]
  puts [format "cts: %s drives %s (%s) at %.2f %.2f um, which drives %d cells" $port [$pin_buffer getName] \
    $clock_pin_buffer $buffer_x $buffer_y [expr {[llength [$buffered_net getITerms]] - 1}]]
}

# Read the constraints again so that the port budgets follow the tree
set ::clock_tree_built 1
tee -variable sdc_messages [list read_sdc $::env(SDC)]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Report the mean register arrival of both clocks at each corner and return the largest gap
proc clock_arrival_gap {stage} {
  set largest 0.0
  foreach corner {slow fast} {
    set core_mean [mean_clock_arrival core_clk $corner]
    set cfg_mean [mean_clock_arrival cfg_clk $corner]
    set gap [expr {$cfg_mean - $core_mean}]
    puts [format "cts: %s, %s corner: core_clk mean %.1f ps, cfg_clk mean %.1f ps, gap %+.1f ps" \
      $stage $corner $core_mean $cfg_mean $gap]
    if {abs($gap) > abs($largest)} {
      set largest $gap
    }
  }
  return $largest
}

# Balance the two trees at their roots
# The cfg_clk tree is far smaller than the core_clk tree, so its root is delayed by buffers behind its pin buffer
# until the mean arrivals agree within half the limit at both corners. One buffer moves the gap by about 20 ps, so
# a gap still larger than half the last step gets one more, which brings it nearer zero. The chip's pin allowance
# is what the limit leaves of the gap.
set gap [clock_arrival_gap "tree"]
set steps 0
set last_step 0.0
while {(abs($gap) > $clock_balance_limit / 2.0 || abs($gap) > $last_step / 2.0) && $steps < $clock_balance_step_limit} {
  if {$gap < 0} {
    set early_clock cfg_clk
  } else {
    set early_clock core_clk
  }
  insert_buffer -net [dict get $pin_buffer_nets $early_clock] -buffer_cell $clock_buffer \
    -buffer_name ${early_clock}_balance -net_name ${early_clock}_balance
  incr steps
  estimate_parasitics -placement
  set previous_gap $gap
  set gap [clock_arrival_gap "balance step $steps on $early_clock"]
  set last_step [expr {abs($gap - $previous_gap)}]
}
if {abs($gap) > $clock_balance_limit} {
  error "cts: the clocks' mean arrivals differ by [format %.1f $gap] ps, over the $clock_balance_limit ps limit"
}

# Reorder each scan chain by clock leaf
# A shift path between flops on different leaves sees the skew between them, which hold repair pays for with
# buffers. The flops of each chain keep their chain, and those on one leaf net become neighbours. Leaves follow
# the mean position of their flops in the placed order, so the chain keeps its course.
set reordered_links 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set gate_pin [[$block findInst "scan_chain_out_gate_$chain"] findITerm A]
  set order {}
  set passed {}
  set net [$gate_pin getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [$driver findITerm SI] eq "NULL"} {
      if {$driver ne "" && [regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
        lappend passed $driver
        set net [[$driver findITerm A] getNet]
        continue
      }
      break
    }
    set order [linsert $order 0 $driver]
    set net [[$driver findITerm SI] getNet]
  }
  set head [[[lindex $order 0] findITerm SI] getNet]
  set position 0
  set leaves [dict create]
  foreach inst $order {
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] [list $position $inst]
    incr position
  }
  set ranked {}
  dict for {leaf members} $leaves {
    set positions [lmap member $members {lindex $member 0}]
    lappend ranked [list [expr {double([tcl::mathop::+ {*}$positions]) / [llength $positions]}] $leaf]
  }
  set new_order {}
  foreach item [lsort -real -index 0 $ranked] {
    foreach member [dict get $leaves [lindex $item 1]] {
      lappend new_order [lindex $member 1]
    }
  }
  set previous $head
  foreach inst $new_order {
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne $previous} {
      $scan_input disconnect
      $scan_input connect $previous
      incr reordered_links
    }
    set previous [[$inst findITerm QN] getNet]
  }
  $gate_pin disconnect
  $gate_pin connect $previous

  # Remove repair buffers that the chain alone had used
  foreach inst $passed {
    set output_net [[$inst findITerm Y] getNet]
    if {[llength [$output_net getITerms]] == 1 && [llength [$output_net getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output_net
    }
  }
  puts "cts: chain $chain holds [llength $new_order] flops on [dict size $leaves] clock leaves"
}
puts "cts: $reordered_links scan links changed"

# Repair setup, then hold at both corners with a margin
repair_timing -setup
puts "cts: setup repair done after [expr {[clock seconds] - $start_time}] s"
repair_timing -hold -hold_margin $hold_margin
puts "cts: hold repair done after [expr {[clock seconds] - $start_time}] s"

# Legalize and connect supplies of new cells
detailed_placement
check_placement -verbose
global_connect

# Check the SRAM clock gates and tap buffers against the edge rows and fix them in place
set faults 0
foreach inst $sram_clock_buffers {
  set box [$inst getBBox]
  set south_rows [expr {([$box yMin] - [$core yMin]) / $row_height}]
  set north_rows [expr {([$core yMax] - [$box yMax]) / $row_height}]
  puts "cts: [$inst getName] has $south_rows rows to the south edge and $north_rows to the north edge"
  if {min($south_rows, $north_rows) < $sram_clock_edge_rows} {
    puts "cts: error: [$inst getName] lies within $sram_clock_edge_rows rows of the core edge"
    incr faults
  }
  $inst setPlacementStatus FIRM
}
if {$faults > 0} {
  error "cts: $faults SRAM clock gates or buffers lie in the edge rows"
}
puts "cts: [llength $sram_clock_buffers] SRAM clock gates and tap buffers lie at least $sram_clock_edge_rows rows from the north and south edges"

# Give the trunk nets double spacing
# A trunk net drives only buffers and inverters of the tree, and the nets at the registers keep the default rule.
# ASAP7's width tables allow only the minimum width or about five times it, so the rule keeps the width.
create_ndr -name clock_trunk -spacing *2
set trunk_count 0
set clock_net_count 0
foreach port {core_clk cfg_clk} {
  foreach net_name [dict keys [clock_network_nets $port 1]] {
    incr clock_net_count
    set loads 0
    set trunk 1
    foreach iterm [[$block findNet $net_name] getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      incr loads
      if {![regexp {^(BUF|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
        set trunk 0
      }
    }
    if {$trunk && $loads > 0} {
      assign_ndr -ndr clock_trunk -net $net_name
      incr trunk_count
    }
  }
}
puts "cts: $trunk_count of $clock_net_count clock nets are trunk nets, given double spacing"

# Report the tree and timing
estimate_parasitics -placement
clock_arrival_gap "final"
foreach port {core_clk cfg_clk} {
  foreach corner {slow fast} {
    report_net -scene $corner -digits 2 $port
  }
}
report_clock_latency
report_clock_skew
report_clock_skew -hold
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew}
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew}
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Run the layout guards
check_constraint_matches cts $sdc_messages
check_unconstrained_endpoints cts
check_macro_placement cts
check_supply_pins cts

# Save
write_db $design_dir/4_cts.odb
write_def $design_dir/4_cts.def
puts "cts: saved $design_dir/4_cts.odb after [expr {[clock seconds] - $start_time}] s"
