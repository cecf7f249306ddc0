# Placement

set flow_dir [file dirname [file normalize [info script]]]
set design_dir $::env(DESIGN_DIR)
read_db $design_dir/2_floorplan.odb
source $flow_dir/platform.tcl
source $flow_dir/settings.tcl
source $flow_dir/guards.tcl
source $flow_dir/sram_gates.tcl
source $flow_dir/spares.tcl
set_platform_limits
set_thread_count $::env(THREADS)
tee -variable sdc_messages [list read_sdc $::env(SDC)]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

set block [ord::get_db_block]
set db [ord::get_db]
set start_time [clock seconds]

# Fence dispatch's slot and lead registers beside the spare pool
set dbu [$block getDbUnitsPerMicron]
set fence [odb::dbRegion_create $block dispatch_fence]
$fence setRegionType INCLUSIVE
odb::dbBox_create $fence {*}[lmap value $dispatch_fence {expr {round($value * $dbu)}}]
set fenced [odb::dbGroup_create $fence dispatch_registers]
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  foreach pattern $dispatch_fence_registers {
    if {[string match $pattern $name]} {
      $fenced addInst $inst
      break
    }
  }
}
puts "place: [llength [$fenced getInsts]] dispatch registers fenced in $dispatch_fence"

# Place globally, timing-driven
global_placement -timing_driven -routability_driven -density $place_density
puts "place: global placement done after [expr {[clock seconds] - $start_time}] s"

# Put each SRAM clock gate beside its SRAM's clock pin, with the drive of a clock tree buffer
# Legalization later moves it by a few sites at most, and the clock tree stage checks where it ends.
set gate_master [[ord::get_db] findMaster $sram_gate_master]
if {$gate_master eq "NULL"} {
  error "place: no clock gate cell $sram_gate_master"
}
foreach {gate macro} [sram_clock_gates] {
  $gate swapMaster $gate_master
  $gate setLocation {*}[sram_gate_location $gate $macro]
  $gate setPlacementStatus PLACED
}
puts "place: [expr {[llength [sram_clock_gates]] / 2}] SRAM clock gates placed beside their clock pins"

# Move the issue port's registers to the east edge
# A register farther from the edge than the limit goes to the limit, level with its port pin if it drives
# an issue output, or with the input that steers it. Those already near the edge stay, so that fewer
# cells are pushed aside there.
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set edge_x [expr {[$die xMax] - round($issue_register_edge_distance * $dbu)}]
set issue_registers [dict create]
foreach {ports search} [list $issue_outputs {get_fanin -flat -startpoints_only -only_cells -to} \
    $issue_inputs {get_fanout -flat -endpoints_only -only_cells -from}] {
  foreach port [get_ports $ports] {
    set port_box [[$block findBTerm [get_full_name $port]] getBBox]
    set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
    foreach cell [{*}$search $port] {
      set inst [sta::sta_to_db_inst $cell]
      if {[regexp {^(DFF|SDF|ICG)} [[$inst getMaster] getName]] && ![dict exists $issue_registers [$inst getName]]} {
        dict set issue_registers [$inst getName] $port_y
      }
    }
  }
}
if {[dict size $issue_registers] == 0} {
  error "place: no register drives or samples an issue port"
}
set moved 0
dict for {name port_y} $issue_registers {
  set inst [$block findInst $name]
  if {[[$inst getBBox] xMax] >= $edge_x} {
    continue
  }
  set master [$inst getMaster]
  $inst setLocation [expr {$edge_x - [$master getWidth]}] [expr {$port_y - [$master getHeight] / 2}]
  incr moved
}
puts "place: $moved of [dict size $issue_registers] issue port registers moved to the east edge"

# Add the spare pools around dispatch's lead registers and the window's registers
# Cells are spread evenly along the rows of each disc, in an order that mixes the types, so that every part of a
# disc holds every type. Each run of pool cells ties its inputs to a tie-low cell placed at its start.
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set pool_cells {}
set pool_discs {}
set index_base 0
set tie_base 0
foreach {pool_name pool_registers pool_radius pool_counts} $spare_pools {
  lassign [spare_centre $pool_registers] pool_x pool_y register_count
  lappend pool_discs [list $pool_x $pool_y $pool_radius]
  set pool_masters [spare_interleave $pool_counts]
  set pool_ties [expr {([llength $pool_masters] + $spare_pool_tie_share - 1) / $spare_pool_tie_share}]
  set chords {}
  set chord_total 0.0
  for {set y [expr {$row_height * floor(($pool_y - $pool_radius) / $row_height)}]} \
      {$y <= $pool_y + $pool_radius} {set y [expr {$y + $row_height}]} {
    set offset [expr {$y + $row_height / 2 - $pool_y}]
    if {abs($offset) >= $pool_radius} {
      continue
    }
    set half [expr {sqrt($pool_radius ** 2 - $offset ** 2)}]
    lappend chords [list $y [expr {$pool_x - $half}] [expr {2 * $half}]]
    set chord_total [expr {$chord_total + 2 * $half}]
  }
  set step [expr {$chord_total / ([llength $pool_masters] + $pool_ties)}]
  set index 0
  set position 0.0
  set placed 0
  foreach chord $chords {
    lassign $chord y x_start length
    for {} {$position < $length && $index < [llength $pool_masters]} {set position [expr {$position + $step}]} {
      set x [expr {$x_start + $position}]
      if {$index % $spare_pool_tie_share == 0 && ![info exists tie_of($pool_name,$index)]} {
        set tie_name spare_pool_tie_[expr {$tie_base + $index / $spare_pool_tie_share}]
        set tie_of($pool_name,$index) [add_spare_tie $tie_name $x $y]
        set tie_net $tie_of($pool_name,$index)
        continue
      }
      set master_name [lindex $pool_masters $index]
      set number [expr {$index_base + $index}]
      lappend pool_cells [add_spare spare_pool_[spare_kind $master_name]_$number $master_name $x $y $tie_net]
      incr index
      incr placed
    }
    set position [expr {$position - $length}]
  }
  if {$index < [llength $pool_masters]} {
    error "place: the $pool_name spare pool's disc took $index of [llength $pool_masters] cells"
  }
  set index_base [expr {$index_base + $index}]
  set tie_base [expr {$tie_base + $pool_ties}]
  puts [format "place: %d %s pool spares within %.1f um of (%.1f, %.1f), the centre of %d registers" \
    $placed $pool_name $pool_radius $pool_x $pool_y $register_count]
}

# Add the spare groups on their grid
# Grid points lie on one lattice over the core, so a point in both regions is taken once.
lassign $spare_grid_pitch pitch_x pitch_y
set grid_points [dict create]
foreach region $spare_grid_regions {
  lassign $region x_min y_min x_max y_max
  for {set x [expr {$pitch_x / 2}]} {$x < [$die xMax] / double($dbu)} {set x [expr {$x + $pitch_x}]} {
    for {set y [expr {$pitch_y / 2}]} {$y < [$die yMax] / double($dbu)} {set y [expr {$y + $pitch_y}]} {
      set inside [expr {$x >= $x_min + $spare_grid_margin && $x + $spare_group_width <= $x_max - $spare_grid_margin \
        && $y >= $y_min + $spare_grid_margin && $y + 4 * $row_height <= $y_max - $spare_grid_margin}]
      set clear 1
      foreach disc $pool_discs {
        lassign $disc disc_x disc_y disc_radius
        if {hypot($x - $disc_x, $y - $disc_y) <= $disc_radius + $spare_pool_clearance} {
          set clear 0
        }
      }
      if {$inside && $clear} {
        dict set grid_points [format "%.3f %.3f" $x $y] 1
      }
    }
  }
}
set grid_cells {}
set group_index 0
foreach point [lsort -dictionary [dict keys $grid_points]] {
  lassign $point x y
  set y [expr {$row_height * round($y / $row_height)}]
  lappend grid_cells {*}[add_spare_cluster spare_grid_$group_index [spare_group_masters] $x $y $spare_group_width]
  incr group_index
}
puts "place: $group_index spare groups of [llength [spare_group_masters]] cells on a $spare_grid_pitch um grid"

# Sort scan flops into clock domains
set domain_flops {}
set seen {}
foreach {clock_name chain_range} $scan_chain_clocks {
  set flops {}
  foreach register [all_registers -clock [get_clocks $clock_name] -edge_triggered] {
    set inst [$block findInst [get_full_name $register]]
    if {[$inst findITerm SI] ne "NULL"} {
      if {[dict exists $seen [$inst getName]]} {
        error "place: [$inst getName] is clocked by more than one clock"
      }
      dict set seen [$inst getName] $clock_name
      lappend flops $inst
    }
  }
  dict set domain_flops $clock_name $flops
}
set unclocked 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL" && ![dict exists $seen [$inst getName]]} {
    incr unclocked
  }
}
if {$unclocked > 0} {
  error "place: $unclocked scan flops belong to no scan clock"
}

# Order each domain's flops into chains by location
# Each chain takes one vertical stripe, runs north on its west half and back south on its east half,
# so both ends lie near the scan pins on the south edge.
set chain_order {}
foreach {clock_name chain_range} $scan_chain_clocks {
  lassign $chain_range first_chain last_chain
  set stripes [expr {$last_chain - $first_chain + 1}]
  set located {}
  foreach inst [dict get $domain_flops $clock_name] {
    set box [$inst getBBox]
    lappend located [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set located [lsort -integer -index 1 $located]
  set count [llength $located]
  for {set stripe 0} {$stripe < $stripes} {incr stripe} {
    set members [lrange $located [expr {$stripe * $count / $stripes}] [expr {($stripe + 1) * $count / $stripes - 1}]]
    set half [expr {[llength $members] / 2}]
    set north [lsort -integer -index 2 [lrange $members 0 [expr {$half - 1}]]]
    set south [lsort -integer -decreasing -index 2 [lrange $members $half end]]
    dict set chain_order [expr {$first_chain + $stripe}] [lmap item [concat $north $south] {lindex $item 0}]
  }
}

# Stitch chains from scan_in to scan_out
# Each chain leaves through an AND with scan_en, so scan_out stays low in functional mode as the RTL ties it.
set gate_master [$db findMaster $scan_out_gate_master]
set buffer_master [$db findMaster $scan_out_buffer_master]
set scan_enable [[$block findBTerm scan_en] getNet]
foreach chain [lsort -integer [dict keys $chain_order]] {
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst [dict get $chain_order $chain] {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$inst getName]_scan_qn"]
    }
    set previous [$output getNet]
  }
  # Take the RTL's tie-off driver off the port's own net
  # The net keeps the port's name, so a second net of that name can't appear in the written netlist.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$port getNet]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $iterm disconnect
      if {[string match BUF* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
      }
    }
  }
  set gate_net [odb::dbNet_create $block "scan_chain_gated_$chain"]
  set gate [odb::dbInst_create $block $gate_master "scan_chain_out_gate_$chain"]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $scan_enable
  [$gate findITerm Y] connect $gate_net
  $gate setLocation {*}[$inst getLocation]
  $gate setPlacementStatus PLACED

  # Drive the port from a buffer of its own
  # buffer_ports passes over an output that case analysis holds constant, and repair would remove a plain buffer.
  set buffer [odb::dbInst_create $block $buffer_master "scan_chain_out_buffer_$chain"]
  [$buffer findITerm A] connect $gate_net
  [$buffer findITerm Y] connect $port_net
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  puts "place: chain $chain holds [llength [dict get $chain_order $chain]] flops"
}

# Remove tie cells left without loads
# The spares' tie-high cells are spares themselves.
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  foreach pin {H L} {
    if {[set output [$inst findITerm $pin]] ne "NULL"} {
      break
    }
  }
  set net [$output getNet]
  if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
}

# Repair ports, wires and timing
buffer_ports
estimate_parasitics -placement

# Free scan_en while repair_design runs
# Case analysis holds it constant, which hides its slew and load from repair, so it would get no buffer tree.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup
puts "place: repair done after [expr {[clock seconds] - $start_time}] s"

# Legalize and connect supplies of new cells
# Spares are then fixed, so later stages place around them.
detailed_placement
set spare_count 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
    incr spare_count
  }
}
puts "place: $spare_count spare cells fixed"
optimize_mirroring
check_placement -verbose
global_connect
puts "place: placement done after [expr {[clock seconds] - $start_time}] s"

# Report density and timing
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew}
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Run the layout guards
check_unconstrained_endpoints place
check_constraint_matches place $sdc_messages
check_macro_placement place
check_supply_pins place

# Save
# Tap cells stay out of the netlist because they have no function and no timing view.
write_db $design_dir/3_place.odb
write_def $design_dir/3_place.def
write_verilog -remove_cells [list $tap_master] $design_dir/3_place.v
puts "place: saved $design_dir/3_place.odb"

# Draw the placed layout
set env(PICTURE_DEF) $design_dir/3_place.def
set env(PICTURE_PNG) $design_dir/3_place.png
set env(QT_QPA_PLATFORM) offscreen
exec openroad -no_init -exit $flow_dir/picture.tcl >@ stdout 2>@ stderr
