# Floorplan and scan check

set root_dir [file dirname [file dirname [file normalize [info script]]]]
set design_dir $::env(DESIGN_DIR)
set physical_views_only 1
source $root_dir/flow/platform.tcl
source $root_dir/flow/settings.tcl

set passed 0
set failed 0
proc check {condition message} {
  if {[uplevel 1 [list expr $condition]]} {
    incr ::passed
  } else {
    incr ::failed
    puts "check_floorplan: FAIL $message"
  }
}

# Read the placed design, or the routed one that CHECK_FLOORPLAN_DEF names
set placed_def $design_dir/3_place.def
if {[info exists ::env(CHECK_FLOORPLAN_DEF)]} {
  set placed_def $::env(CHECK_FLOORPLAN_DEF)
}
puts "check_floorplan: reading $placed_def"
read_def $placed_def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set ports {}
foreach bterm [$block getBTerms] {
  dict set ports [string map {\\ ""} [$bterm getName]] $bterm
}
proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# Read the floorplan into a second database
set floorplan_db [odb::dbDatabase_create]
foreach lef $platform_lefs {
  odb::read_lef $floorplan_db $lef
}
odb::read_def [$floorplan_db getTech] $design_dir/2_floorplan.def
set floorplan [[$floorplan_db getChip] getBlock]

# Check the specification's targets in the settings
puts "check_floorplan: settings"
check {abs($core_utilization - 0.56) < 1e-6} "starting utilization is $core_utilization, not 0.56"
check {abs($core_aspect - 1.5) < 1e-6} "outline aspect is $core_aspect, not 1.5"
set layer_order {M1 M2 M3 M4 M5 M6 M7 M8 M9}
foreach layer [concat $signal_layers $clock_layers] {
  check {[lsearch $layer_order $layer] >= 0 && [lsearch $layer_order $layer] <= 6} "signal layer $layer lies outside M1 to M7"
}
check {$supply_only_layers eq {M8 M9}} "supply-only layers are $supply_only_layers"
set target_edges {
  instr_* west issue_* east s_axi_* south tick south core_rst_n south cfg_rst_n south
  scan_* south core_clk south cfg_clk south
}
dict for {edge patterns} $pin_plan {
  foreach pattern $patterns {
    foreach {target target_edge} $target_edges {
      if {[string match $target [string map {\[*\] ""} $pattern]]} {
        check {$edge eq $target_edge} "settings put $pattern on the $edge edge, not $target_edge"
      }
    }
  }
}
check {$scan_chains == 16} "settings ask for $scan_chains scan chains"

# Check outline and utilization at the floorplan
puts "check_floorplan: outline"
set width [microns [$die dx]]
set height [microns [$die dy]]
check {abs($width / $height - 1.5) < 0.01} [format "die is %.2f x %.2f um, not 1.5:1" $width $height]
set cell_area 0.0
set macro_area 0.0
foreach inst [$floorplan getInsts] {
  set master [$inst getMaster]
  set size [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $size}]
  } elseif {[$master getType] ne "CORE_WELLTAP"} {
    set cell_area [expr {$cell_area + $size}]
  }
}
set core_box [$floorplan getCoreArea]
set utilization [expr {100.0 * ($cell_area + $macro_area) / ([microns [$core_box dx]] * [microns [$core_box dy]])}]
puts [format "check_floorplan: die %.3f x %.3f um, floorplan utilization %.2f%%" $width $height $utilization]
check {abs($utilization - 56.0) <= 1.0} [format "floorplan utilization %.2f%% is not within a point of 56%%" $utilization]

# Check that no rail, strap, via, pin or cell lies beyond the die
puts "check_floorplan: die edge"
proc outside_die {box} {
  set die $::die
  return [expr {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax]
    || [$box yMax] > [$die yMax]}]
}
proc box_text {box} {
  return [format "(%.3f %.3f %.3f %.3f)" [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] \
    [microns [$box yMax]]]
}
set supply_shapes 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  set beyond {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      incr supply_shapes
      if {[$box isVia]} {
        set kind "via [[$box getBlockVia] getName]"
      } elseif {[[$box getTechLayer] getName] in {M1 M2}} {
        set kind "[[$box getTechLayer] getName] [string tolower [$box getWireShapeType]]"
      } else {
        continue
      }
      if {[outside_die $box]} {
        lappend beyond "$kind [box_text $box]"
      }
    }
  }
  check {[llength $beyond] == 0} "[llength $beyond] M1 or M2 shapes and vias of [$net getName] lie beyond the die,\
    such as [lrange $beyond 0 2]"
}
set beyond {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[outside_die $box]} {
        lappend beyond "[$bterm getName] [[$box getTechLayer] getName] [box_text $box]"
      }
    }
  }
}
check {[llength $beyond] == 0} "[llength $beyond] pin shapes lie beyond the die, such as [lrange $beyond 0 2]"
set beyond {}
foreach inst [$block getInsts] {
  if {[outside_die [$inst getBBox]]} {
    lappend beyond [$inst getName]
  }
}
check {[llength $beyond] == 0} "[llength $beyond] instances lie beyond the die, such as [lrange $beyond 0 2]"
check {$supply_shapes > 0} "the design has no supply wiring to check against the die"
puts "check_floorplan: $supply_shapes supply shapes checked against the die"

# Check macros against the plan
puts "check_floorplan: macros"
set orientation {north,west R0 north,east MY south,west MX south,east R180}
set placed_macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr placed_macros
  }
}
check {$placed_macros == [llength $macro_plan] / 7} "$placed_macros macros placed, plan has [expr {[llength $macro_plan] / 7}]"
set halo [expr {round($macro_halo * $dbu)}]
foreach {role master_name pattern index row position pins} $macro_plan {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [regexp $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  set found [lsort -dictionary $found]
  check {$index < [llength $found]} "$role ($master_name matching '$pattern') is missing"
  if {$index >= [llength $found]} {
    continue
  }
  set inst [$block findInst [lindex $found $index]]
  set box [$inst getBBox]
  check {[$inst isFixed]} "$role is not fixed"
  check {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]} \
    "$role lies outside the core"
  set expected [dict get $orientation $row,$pins]
  check {[$inst getOrient] eq $expected} "$role is [$inst getOrient], not $expected"
  if {$position eq "stack_west"} {
    check {[microns [expr {$row eq "north" ? [$core yMax] - [$box yMin] : [$box yMax] - [$core yMin]}]] <= $macro_row_height} \
      "$role is stacked outside its macro row"
  } elseif {$row eq "north"} {
    check {[microns [expr {[$core yMax] - [$box yMax]}]] < 0.5} "$role is not flush with the north edge"
  } else {
    check {[microns [expr {[$box yMin] - [$core yMin]}]] < 0.5} "$role is not flush with the south edge"
  }
  switch $position {
    flush_west - stack_west {
      check {[microns [expr {[$box xMin] - [$core xMin]}]] < 0.5} "$role is not flush with the west edge"
    }
    flush_east {
      check {[microns [expr {[$core xMax] - [$box xMax]}]] < 0.5} "$role is not flush with the east edge"
    }
    default {
      set west_gap [microns [expr {[$box xMin] - [$core xMin]}]]
      set east_gap [microns [expr {[$core xMax] - [$box xMax]}]]
      check {$west_gap >= $macro_edge_min && $east_gap >= $macro_edge_min} "$role stands closer than $macro_edge_min um to a core edge"
      set centre [expr {[microns [expr {([$box xMin] + [$box xMax]) / 2}]] - [microns [$core xMin]]}]
      set half [expr {[microns [$core dx]] / 2.0}]
      check {($position eq "strip_west") == ($centre < $half)} "$role is on the wrong side of the strip"
    }
  }
  puts [format "check_floorplan: %-15s %-34s (%.2f, %.2f) %s" $role [$inst getName] \
    [microns [$box xMin]] [microns [$box yMin]] [$inst getOrient]]

  # Check the halo and the pin-edge channel
  set overlaps 0
  foreach row_item [$block getRows] {
    set row_box [$row_item getBBox]
    if {[$row_box xMax] > [$box xMin] - $halo && [$row_box xMin] < [$box xMax] + $halo &&
        [$row_box yMax] > [$box yMin] - $halo && [$row_box yMin] < [$box yMax] + $halo} {
      incr overlaps
    }
  }
  check {$overlaps == 0} "$overlaps rows reach into the halo of $role"
  if {$pins eq "east"} {
    set channel_x [$box xMax]
  } else {
    set channel_x [expr {[$box xMin] - round($pin_channel_width * $dbu)}]
  }
  set channel 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$area xMin] <= $channel_x && [$area xMax] >= $channel_x + round($pin_channel_width * $dbu) &&
        [$area yMin] <= [$box yMin] && [$area yMax] >= [$box yMax]} {
      set channel 1
    }
  }
  check {$channel} "$role has no $pin_channel_width um channel at its pin edge"
}

# Check pin edges and order
puts "check_floorplan: pins"
proc pin_edge {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set die $::die
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  return inside
}
set checked_pins 0
foreach bterm [$block getBTerms] {
  set name [string map {\\ ""} [$bterm getName]]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set expected ""
  dict for {edge patterns} $pin_plan {
    foreach pattern $patterns {
      if {[string match [string map {[ \\[ ] \\]} $pattern] $name]} {
        set expected $edge
      }
    }
  }
  foreach {target target_edge} $target_edges {
    if {[string match $target $name]} {
      check {$target_edge eq $expected} "$name is planned on the $expected edge, not $target_edge"
    }
  }
  check {[$bterm getFirstPinPlacementStatus] ne "NONE" && [pin_edge $bterm] eq $expected} \
    "$name is on the [pin_edge $bterm] edge, not $expected"
  incr checked_pins
}
set north_y {}
for {set bit 0} {$bit < 256} {incr bit} {
  set box [lindex [[lindex [[dict get $ports "issue_path\[$bit\]"] getBPins] 0] getBoxes] 0]
  lappend north_y [$box yMin]
}
check {$north_y eq [lsort -integer -decreasing $north_y]} "issue_path bits do not run from bit 0 in the north"
foreach clock_name {core_clk cfg_clk} {
  set box [lindex [[lindex [[dict get $ports $clock_name] getBPins] 0] getBoxes] 0]
  set offset [microns [expr {([$box xMin] + [$box xMax]) / 2 - ([$die xMin] + [$die xMax]) / 2}]]
  check {abs($offset) <= 2.0} [format "%s is %.2f um from the centre of the south edge" $clock_name $offset]
}
puts "check_floorplan: $checked_pins signal pins checked"

# Compare every pin with the committed abstract of release 1.1
# Each pin is a sorted list of layer and rectangle in database units, so any moved, added or lost shape shows.
set pin_reference_lef handoff/1.1/lss_scheduler.lef
set reference_lef [file join $root_dir $pin_reference_lef]

# List the supply pin shapes of release 1.1 that the core inset gives up
# Each is the M1 or M2 end of the rail in the row next to a macro row, on the west or east die edge. The macro
# rows moved 0.528 um towards the middle of the die with the inset core, and their halos now cover these row ends.
set dropped_pin_shapes {
  VDD {M1 0 44.541 0.018 44.559} VDD {M2 0 44.541 0.018 44.559}
  VDD {M1 0 99.621 0.018 99.639} VDD {M2 0 99.621 0.018 99.639}
  VDD {M1 214.254 48.321 214.272 48.339} VDD {M2 214.254 48.321 214.272 48.339}
  VDD {M1 214.254 94.761 214.272 94.779} VDD {M2 214.254 94.761 214.272 94.779}
  VSS {M1 0 44.811 0.018 44.829} VSS {M2 0 44.811 0.018 44.829}
  VSS {M1 0 99.351 0.018 99.369} VSS {M2 0 99.351 0.018 99.369}
  VSS {M1 214.254 48.051 214.272 48.069} VSS {M2 214.254 48.051 214.272 48.069}
  VSS {M1 214.254 94.491 214.272 94.509} VSS {M2 214.254 94.491 214.272 94.509}
}
puts "check_floorplan: pins against $pin_reference_lef"
set reference {}
set pin_name ""
set layer ""
set in_macro 0
set stream [open $reference_lef]
while {[gets $stream line] >= 0} {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    MACRO { set in_macro 1 }
    PIN {
      set pin_name [lindex $words 1]
      dict set reference $pin_name {}
    }
    OBS { set pin_name "" }
    LAYER { set layer [lindex $words 1] }
    RECT {
      if {$pin_name ne ""} {
        if {[llength $words] != 6 || [lindex $words 5] ne ";"} {
          close $stream
          error "check_floorplan: cannot parse '$line' in $reference_lef"
        }
        dict lappend reference $pin_name [list $layer {*}[lmap value [lrange $words 1 4] {expr {round($value * $dbu)}}]]
      }
    }
    END {
      if {[lindex $words 1] eq $pin_name} {
        set pin_name ""
      }
    }
  }
}
close $stream
check {$in_macro && [dict size $reference] > 0} "$pin_reference_lef holds no macro pins"
proc shape_text {shape} {
  lassign $shape layer x_min y_min x_max y_max
  return [format "%s (%.3f %.3f %.3f %.3f)" $layer [microns $x_min] [microns $y_min] [microns $x_max] [microns $y_max]]
}
set compared 0
set dropped_total 0
foreach bterm [$block getBTerms] {
  set name [string map {\\ ""} [$bterm getName]]
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set shapes [lsort $shapes]
  if {![dict exists $reference $name]} {
    check 0 "pin $name is not in $pin_reference_lef"
    continue
  }
  set expected {}
  set dropped 0
  foreach shape [lsort [dict get $reference $name]] {
    set listed 0
    foreach {pin listed_shape} $dropped_pin_shapes {
      lassign $listed_shape layer x_min y_min x_max y_max
      if {$pin eq $name && $shape eq [list $layer {*}[lmap value [list $x_min $y_min $x_max $y_max] \
            {expr {round($value * $dbu)}}]]} {
        set listed 1
      }
    }
    if {$listed} {
      incr dropped
      incr dropped_total
    } else {
      lappend expected $shape
    }
  }
  if {$dropped > 0} {
    puts "check_floorplan: pin $name leaves out $dropped rail ends of $pin_reference_lef beside the macro rows, as listed"
  }
  set lost {}
  foreach shape $expected {
    if {$shape ni $shapes} {
      lappend lost [shape_text $shape]
    }
  }
  set added {}
  foreach shape $shapes {
    if {$shape ni $expected} {
      lappend added [shape_text $shape]
    }
  }
  check {[llength $lost] == 0 && [llength $added] == 0} \
    "pin $name differs from $pin_reference_lef: [llength $added] shapes such as [lrange $added 0 1] in place of\
    [llength $lost] such as [lrange $lost 0 1]"
  dict unset reference $name
  incr compared
}
dict for {name shapes} $reference {
  check 0 "pin $name of $pin_reference_lef is missing from the design"
}
set listed_count [expr {[llength $dropped_pin_shapes] / 2}]
check {$dropped_total == $listed_count} "$dropped_total of the $listed_count listed rail ends were found in $pin_reference_lef"
puts "check_floorplan: $compared pins compared with $pin_reference_lef"

# Trace scan chains
puts "check_floorplan: scan chains"
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    foreach pin {CLK A} {
      if {[set input [$driver findITerm $pin]] ne "NULL"} {
        break
      }
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}
proc from_port {net port} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return 1
      }
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}
proc scan_successors {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending] > 0 && [llength $found] < 4} {
    set pending [lassign $pending net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [string map {\\ ""} [$bterm getName]]
      }
    }
    foreach term [$net getITerms] {
      set name [[$term getMTerm] getName]
      set inst [$term getInst]
      if {$name eq "SI"} {
        lappend found $inst
      } elseif {[$term isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {[$term isInputSignal] && [string match AND2* [[$inst getMaster] getName]]} {
        # Pass the AND that holds scan_out low outside shift
        set other [$inst findITerm [expr {$name eq "A" ? "B" : "A"}]]
        if {[from_port [$other getNet] scan_en]} {
          lappend pending [[$inst findITerm Y] getNet]
        }
      }
    }
  }
  return $found
}
set chained {}
set core_lengths {}
for {set chain 0} {$chain < 16} {incr chain} {
  set net [[dict get $ports "scan_in\[$chain\]"] getNet]
  set length 0
  set clocks {}
  set end ""
  while {$length < 100000} {
    set next [scan_successors $net]
    if {[llength $next] != 1} {
      break
    }
    set next [lindex $next 0]
    if {[string match scan_out* $next]} {
      set end $next
      break
    }
    dict incr chained [$next getName]
    dict set clocks [clock_port [$next findITerm CLK]] 1
    set net [[$next findITerm QN] getNet]
    incr length
  }
  check {$end eq "scan_out\[$chain\]"} "chain $chain from scan_in\[$chain\] ends at '$end' after $length flops"
  set expected [expr {$chain == 15 ? "cfg_clk" : "core_clk"}]
  check {[dict keys $clocks] eq $expected} "chain $chain mixes or misses clocks: [dict keys $clocks]"
  if {$chain < 15} {
    lappend core_lengths $length
  }
  puts "check_floorplan: chain $chain, $length flops on [dict keys $clocks]"
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL"} {
    incr scan_flops
    check {[dict exists $chained [$inst getName]] && [dict get $chained [$inst getName]] == 1} \
      "[$inst getName] is not on exactly one chain"
  }
}
set core_lengths [lsort -integer $core_lengths]
check {[lindex $core_lengths end] - [lindex $core_lengths 0] <= 1} "core_clk chains differ in length: $core_lengths"

# Report placed utilization
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match FILLER* [$master getName]]} {
    continue
  }
  set placed_area [expr {$placed_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
puts [format "check_floorplan: %d scan flops, placed utilization %.2f%% with taps and macros" $scan_flops \
  [expr {100.0 * $placed_area / ([microns [$core dx]] * [microns [$core dy]])}]]

puts "check_floorplan: $passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
