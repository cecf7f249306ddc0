# Floorplan

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/platform.tcl
source $flow_dir/settings.tcl
source $flow_dir/guards.tcl
set_thread_count $::env(THREADS)
set design_dir $::env(DESIGN_DIR)

# Read netlist and constraints
read_verilog $::env(NETLIST)
link_design $design_top
set_platform_limits
tee -variable sdc_messages [list read_sdc $::env(SDC)]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# Sum cell area with every flop counted as its scan twin
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $size}]
    continue
  }
  set name [$master getName]
  foreach {plain scan} $scan_twins {
    if {[regsub "^${plain}(x\\d+_)" $name "${scan}\\1" twin_name]} {
      set twin [$db findMaster $twin_name]
      set size [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
    }
  }
  set cell_area [expr {$cell_area + $size}]
}

# Derive the outline at the starting utilization
foreach lib [$db getLibs] {
  if {[set site [$lib findSite $site_name]] ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
set core_height [expr {ceil(sqrt($core_area / $core_aspect) / $row_height) * $row_height}]
set core_width [expr {ceil($core_height * $core_aspect / $site_width) * $site_width}]
if {[llength $frozen_core] == 2} {
  lassign $frozen_core core_width core_height
  puts "floorplan: outline frozen at $core_width x $core_height um"
}
puts [format "floorplan: cells %.1f um2 (scan flops), macros %.1f um2" $cell_area $macro_area]
set core_y0 $core_inset
set core_y1 [expr {$core_height - $core_inset}]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um, utilization %.1f%%" $core_width $core_height \
  $core_width [expr {$core_y1 - $core_y0}] \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * ($core_y1 - $core_y0))}]]

# Make die, rows and tracks
initialize_floorplan -die_area [list 0 0 $core_width $core_height] \
  -core_area [list 0 $core_y0 $core_width $core_y1] -site $site_name
source $platform_dir/openRoad/make_tracks.tcl

# Find macros by master and hierarchy
set claimed {}
foreach {role master_name pattern index row position pins} $macro_plan {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [regexp $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  set found [lsort -dictionary $found]
  if {$index >= [llength $found]} {
    error "floorplan: no $master_name instance $index matches '$pattern' for $role"
  }
  set name [lindex $found $index]
  dict set macro_inst $role [$block findInst $name]
  lappend claimed $name
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [lsearch -exact $claimed [$inst getName]] < 0} {
    error "floorplan: macro [$inst getName] has no place in the plan"
  }
}

# Place macro rows
# The kit's SRAMs have every pin on the west edge in R0, so a pin edge picks the mirror.
set orientation {north,west R0 north,east MY south,west MX south,east R180}
set column_x {}
foreach {role master_name pattern index row position pins} $macro_plan {
  set inst [dict get $macro_inst $role]
  set width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
  set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
  set stack 0.0
  switch $position {
    flush_west {
      set x 0.0
      dict set column_x $row,west_end $width
    }
    stack_west {
      set x 0.0
      set stack [expr {[dict get $column_x $row,stack] + $macro_stack_gap}]
    }
    strip_west {
      set x [expr {[dict get $column_x $row,west_end] + $intake_logic_width}]
      dict set column_x $row,strip_start [expr {$x + $width}]
    }
    strip_east {
      set x [expr {[dict get $column_x $row,strip_start] + $engine_strip_width}]
    }
    flush_east {
      set x [expr {$core_width - $width}]
    }
    default {
      # Stand this far east of a macro placed earlier in the plan, given as {after ROLE GAP}
      lassign $position kind anchor gap
      if {$kind ne "after" || ![dict exists $macro_inst $anchor] || [[dict get $macro_inst $anchor] getPlacementStatus] eq "NONE"} {
        error "floorplan: $role has no known position '$position'"
      }
      set x [expr {double([[[dict get $macro_inst $anchor] getBBox] xMax]) / $dbu + $gap}]
    }
  }
  if {$position in {flush_west stack_west}} {
    dict set column_x $row,stack [expr {$stack + $height}]
  }
  if {$row eq "north"} {
    set y [expr {$core_y1 - $stack - $height}]
  } else {
    set y [expr {$core_y0 + $stack}]
  }
  set orient [dict get $orientation $row,$pins]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient

  # Step a macro back inside the core by whole M4 tracks
  # place_macro snaps the pins to the nearest track, which can push a macro flush with the inset core edge past it.
  set box [$inst getBBox]
  set core [$block getCoreArea]
  set step [expr {double([lindex [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridPatternY 0] 2]) / $dbu}]
  set over [expr {max([$box yMax] - [$core yMax], [$core yMin] - [$box yMin], 0) / double($dbu)}]
  if {$over > 0} {
    set tracks [expr {int(ceil($over / $step - 1e-6))}]
    set y [expr {double([lindex [$inst getLocation] 1]) / $dbu + ($row eq "north" ? -1 : 1) * $tracks * $step}]
    $inst setPlacementStatus PLACED
    place_macro -macro_name [$inst getName] -location [list [expr {double([lindex [$inst getLocation] 0]) / $dbu}] $y] \
      -orientation $orient
  }
  puts [format "floorplan: %-15s %-16s at (%.3f, %.3f) %s" $role [[$inst getMaster] getName] \
    [expr {double([lindex [$inst getLocation] 0]) / $dbu}] \
    [expr {double([lindex [$inst getLocation] 1]) / $dbu}] [$inst getOrient]]
}
set strip_x0 [dict get $column_x north,strip_start]
set strip_x1 [expr {$strip_x0 + $engine_strip_width}]

# Check edge distances
set core [$block getCoreArea]
foreach inst [dict values $macro_inst] {
  set box [$inst getBBox]
  foreach gap [list [expr {[$box xMin] - [$core xMin]}] [expr {[$core xMax] - [$box xMax]}] \
                    [expr {[$box yMin] - [$core yMin]}] [expr {[$core yMax] - [$box yMax]}]] {
    set gap [expr {double($gap) / $dbu}]
    if {$gap < 0 || ($gap > 0.5 && $gap < $macro_edge_min)} {
      error "floorplan: [$inst getName] stands [format %.2f $gap] um from the core edge"
    }
  }
}

# Cut rows and insert taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Reserve hold-buffer channels at the pin edges
# Soft blockages keep logic out in global placement but let later buffers in.
foreach inst [dict values $macro_inst] {
  set box [$inst getBBox]
  set channel [expr {round($pin_channel_width * $dbu)}]
  if {[$inst getOrient] in {R0 MX}} {
    set blockage [odb::dbBlockage_create $block [expr {[$box xMin] - $channel}] [$box yMin] [$box xMin] [$box yMax]]
  } else {
    set blockage [odb::dbBlockage_create $block [$box xMax] [$box yMin] [expr {[$box xMax] + $channel}] [$box yMax]]
  }
  $blockage setSoft
}

# Place pins in order along their edges
# The middle band runs between the placed macro rows, which stand inside the inset core.
set band_y0 0.0
set band_y1 $core_height
foreach {role master_name pattern index row position pins} $macro_plan {
  set box [[dict get $macro_inst $role] getBBox]
  if {$row eq "south"} {
    set band_y0 [expr {max($band_y0, double([$box yMax]) / $dbu)}]
  } else {
    set band_y1 [expr {min($band_y1, double([$box yMin]) / $dbu)}]
  }
}
set pin_sizes {M4 {0.5 0.024} M5 {0.024 0.5} M6 {0.5 0.032} M7 {0.032 0.5}}
proc place_pin_row {ports edge layers start end} {
  set count [llength $ports]
  set pitch [expr {($end - $start) / $count}]
  for {set i 0} {$i < $count} {incr i} {
    set layer [lindex $layers [expr {$i % [llength $layers]}]]
    set along [expr {$start + ($i + 0.5) * $pitch}]
    switch $edge {
      west  { set location [list 0 $along] }
      east  { set location [list $::core_width $along] }
    }
    place_pin -pin_name [lindex $ports $i] -layer $layer -location $location \
      -pin_size [dict get $::pin_sizes $layer] -force_to_die_boundary
  }
  puts [format "floorplan: %d pins on the %s edge from %.2f to %.2f um, pitch %.3f um" \
    $count $edge $start $end $pitch]
}

# Place south pins on the slot lattice
# The group takes the widest whole stride that fits between the first and last slot, starts on an even
# slot and is centred in what is left.
set m5_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
set south_slot_origin [expr {double([lindex [$m5_grid getGridPatternX 0] 0]) / $dbu}]
proc place_pin_slots {ports layers first_slot last_slot {stride 0}} {
  set count [llength $ports]
  if {$stride == 0} {
    set stride [expr {$count > 1 ? ($last_slot - $first_slot) / ($count - 1) : 1}]
  }
  set spare [expr {$last_slot - $first_slot - ($count - 1) * $stride}]
  if {$stride < 1 || $spare < 0} {
    error "floorplan: $count south pins do not fit between slots $first_slot and $last_slot"
  }
  set start [expr {$first_slot + $spare / 2}]
  if {$start % 2} {
    incr start [expr {$start + 1 + ($count - 1) * $stride <= $last_slot ? 1 : -1}]
  }
  for {set i 0} {$i < $count} {incr i} {
    set layer [lindex $layers [expr {$i % [llength $layers]}]]
    set x [expr {$::south_slot_origin + ($start + $i * $stride) * $::south_pin_slot}]
    place_pin -pin_name [lindex $ports $i] -layer $layer -location [list $x 0] \
      -pin_size [dict get $::pin_sizes $layer] -force_to_die_boundary
  }
  puts [format "floorplan: %d pins on the south edge from %.3f to %.3f um, %d slots apart" $count \
    [expr {$::south_slot_origin + $start * $::south_pin_slot}] \
    [expr {$::south_slot_origin + ($start + ($count - 1) * $stride) * $::south_pin_slot}] $stride]
}

foreach {edge patterns} $pin_plan {
  set ports {}
  foreach pattern $patterns {
    lappend ports {*}[lsort -dictionary [lmap port [get_ports $pattern] {get_name $port}]]
  }
  switch $edge {
    west - east {
      place_pin_row [lreverse $ports] $edge [dict get $pin_layers $edge] \
        [expr {$band_y0 + $pin_edge_margin}] [expr {$band_y1 - $pin_edge_margin}]
    }
    south {
      set layers [dict get $pin_layers south]
      set first [lsearch -exact $ports [lindex $south_centre_pins 0]]
      set last [expr {$first + [llength $south_centre_pins] - 1}]
      set centre_span [expr {([llength $south_centre_pins] - 1) * $south_centre_stride}]
      set strip_centre [expr {($strip_x0 + $strip_x1) / 2.0}]
      set centre_slot [expr {int(round(($strip_centre - $south_slot_origin) / $south_pin_slot - $centre_span / 2.0))}]
      set centre_slot [expr {$centre_slot - $centre_slot % 2}]
      set gap_slots [expr {int(ceil($south_group_gap / $south_pin_slot))}]
      place_pin_slots [lrange $ports 0 [expr {$first - 1}]] $layers \
        [expr {int(ceil(($strip_x0 + $pin_edge_margin - $south_slot_origin) / $south_pin_slot))}] \
        [expr {$centre_slot - $gap_slots}]
      place_pin_slots [lrange $ports $first $last] $layers $centre_slot [expr {$centre_slot + $centre_span}] \
        $south_centre_stride
      place_pin_slots [lrange $ports [expr {$last + 1}] end] $layers [expr {$centre_slot + $centre_span + $gap_slots}] \
        [expr {int(floor(($strip_x1 - $pin_edge_margin - $south_slot_origin) / $south_pin_slot))}]
    }
  }
}

# Derive the M5 strap offset from the south pins
# Every M5 pin on the south edge must stand on an even slot. The VSS strap of the first pair then takes
# the odd slot nearest the settings' offset, and the pitch repeats it over every gap.
set m5_pin_x {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "M5" && [$box yMin] == 0} {
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set slot [expr {($x - $south_slot_origin) / $south_pin_slot}]
        if {abs($slot - round($slot)) > 1e-3 || int(round($slot)) % 2} {
          error [format "floorplan: M5 pin %s at x = %.3f um is not on an even slot" [$bterm getName] $x]
        }
        lappend m5_pin_x $x
      }
    }
  }
}
lassign $strap_m5 width spacing pitch offset
set slot [expr {int(round(($offset - $south_slot_origin) / $south_pin_slot))}]
set slot [expr {$slot % 2 ? $slot : $slot + 1}]
set offset [expr {$south_slot_origin + $slot * $south_pin_slot}]
set pair_slots [expr {($width + $spacing) / $south_pin_slot}]
set pitch_slots [expr {$pitch / $south_pin_slot}]
foreach count [list $pair_slots $pitch_slots] {
  if {abs($count - round($count)) > 1e-6 || int(round($count)) % 2} {
    error "floorplan: M5 strap pair and pitch must span an even number of slots, not $pair_slots and $pitch_slots"
  }
}
set strap_m5 [list $width $spacing $pitch $offset]
puts [format "floorplan: %d M5 pins on the south edge, M5 straps from x = %.3f um every %.3f um" \
  [llength $m5_pin_x] $offset $pitch]

# Swap flops for scan flops
# Each twin keeps the QN output, so the data polarity is unchanged.
set scan_enable [[$block findBTerm scan_en] getNet]
set tie [odb::dbInst_create $block [$db findMaster $scan_tie_master] scan_tie_low]
set tie_net [odb::dbNet_create $block scan_tie_low]
[$tie findITerm L] connect $tie_net
set swapped 0
set missing {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![string match DFF* $master_name]} {
    continue
  }
  set twin_name ""
  foreach {plain scan} $scan_twins {
    if {[regsub "^${plain}(x\\d+_)" $master_name "${scan}\\1" twin_name]} {
      break
    }
  }
  if {$twin_name eq $master_name} {
    lappend missing "[$inst getName] ($master_name)"
    continue
  }
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set name [$inst getName]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block [$db findMaster $twin_name] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  [$scan_inst findITerm SI] connect $tie_net
  incr swapped
}
if {[llength $missing] > 0} {
  error "floorplan: [llength $missing] flops have no scan twin: [lrange $missing 0 9]"
}
puts "floorplan: $swapped flops swapped for scan flops"

# Build the power grid
source $flow_dir/pdn.tcl

# Check the M5 straps against the south pins
# A strap that comes within the M5 spacing of a pin is cut there by the grid, and the rails below lose
# their vias, so the stage stops on it.
set m5_spacing 0.072
set m5_straps 0
set clashes {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M5" || [$box getWireShapeType] ne "STRIPE"} {
        continue
      }
      incr m5_straps
      set x_min [expr {double([$box xMin]) / $dbu}]
      set x_max [expr {double([$box xMax]) / $dbu}]
      foreach x $m5_pin_x {
        if {$x + 0.012 + $m5_spacing > $x_min && $x - 0.012 - $m5_spacing < $x_max} {
          lappend clashes [format "%s strap at %.3f um and pin at %.3f um" $net_name [expr {($x_min + $x_max) / 2}] $x]
        }
      }
    }
  }
}
if {[llength $clashes] > 0} {
  error "floorplan: [llength $clashes] M5 straps come within $m5_spacing um of a south pin, such as [lrange $clashes 0 2]"
}
puts "floorplan: $m5_straps M5 strap shapes clear every south M5 pin by at least $m5_spacing um"

# Run the layout guards
check_macro_placement floorplan
check_supply_pins floorplan
check_constraint_matches floorplan $sdc_messages

# Save
write_db $design_dir/2_floorplan.odb
write_def $design_dir/2_floorplan.def
puts "floorplan: saved $design_dir/2_floorplan.odb"
