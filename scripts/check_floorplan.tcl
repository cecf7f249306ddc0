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

# Check the outline against the frozen size and the die-area limit
puts "check_floorplan: outline"
set width [microns [$die dx]]
set height [microns [$die dy]]
check {[llength $frozen_core] == 2} "frozen_core is '$frozen_core', not a width and a height"
lassign [concat $frozen_core 0 0] frozen_width frozen_height
check {[$die dx] == round($frozen_width * $dbu) && [$die dy] == round($frozen_height * $dbu)} \
  [format "die is %.3f x %.3f um, not the frozen %.3f x %.3f um" $width $height $frozen_width $frozen_height]
check {2 * [$die dx] == 3 * [$die dy]} [format "die is %.3f x %.3f um, not 1.5:1" $width $height]

# Read the die-area limit of each grade
proc die_area_limit {path} {
  set limits {}
  set table {}
  set stream [open $path]
  while {1} {
    set end [expr {[gets $stream line] < 0}]
    set line [string trim [regsub {#.*$} $line ""]]
    if {$end || [string index $line 0] eq "\["} {
      if {[dict exists $table figure] && [dict get $table figure] eq "die_area_um2" && [dict exists $table max]} {
        lappend limits [dict get $table max]
      }
      set table {}
      if {$end} {
        break
      }
    } elseif {[regexp {^(\w+)\s*=\s*"?([^"]*)"?$} $line -> key value]} {
      dict set table $key $value
    }
  }
  close $stream
  return $limits
}
set die_area [expr {$width * $height}]
foreach limits_file {signoff/lss_scheduler_1000.limits.toml signoff/lss_scheduler_900.limits.toml signoff/lss_scheduler.limits.toml} {
  set path [file join $root_dir $limits_file]
  set limits {}
  if {[file readable $path]} {
    set limits [die_area_limit $path]
  }
  check {[llength $limits] == 1 && [string is double -strict [lindex $limits 0]]} \
    "no single die_area_um2 limit found in $limits_file"
  if {[llength $limits] == 1 && [string is double -strict [lindex $limits 0]]} {
    check {$die_area <= [lindex $limits 0]} [format "die area %.1f um2 is above the %.1f um2 limit of %s" \
      $die_area [lindex $limits 0] $limits_file]
    puts [format "check_floorplan: die area %.1f um2 against the %.1f um2 limit of %s" $die_area \
      [lindex $limits 0] $limits_file]
  }
}

# Report utilization at the floorplan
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
set core_area [expr {[microns [$core_box dx]] * [microns [$core_box dy]]}]
puts [format "check_floorplan: die %.3f x %.3f um, floorplan utilization %.2f%% of the die, %.2f%% of the inset core" \
  $width $height [expr {100.0 * ($cell_area + $macro_area) / $die_area}] \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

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
set macro_boxes {}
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
  dict set macro_boxes $role $box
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

# Check pin edges
puts "check_floorplan: pins"
proc pin_box {bterm} {
  return [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
}
proc pin_layer {bterm} {
  return [[[pin_box $bterm] getTechLayer] getName]
}
proc pin_centre {bterm} {
  set box [pin_box $bterm]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc pin_edge {bterm} {
  set box [pin_box $bterm]
  set die $::die
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  return inside
}
set signal_pins {}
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
  set placed [expr {[$bterm getFirstPinPlacementStatus] ne "NONE" && [llength [$bterm getBPins]] > 0}]
  check {$placed && [pin_edge $bterm] eq $expected} \
    "$name is on the [expr {$placed ? [pin_edge $bterm] : "no"}] edge, not $expected"
  if {$placed} {
    dict set signal_pins $name $bterm
  }
}
puts "check_floorplan: [dict size $signal_pins] signal pins on their planned edges"

# Collect each edge's pins in plan order
set planned {}
dict for {edge patterns} $pin_plan {
  set names {}
  foreach pattern $patterns {
    set matched [lsearch -all -inline -glob [dict keys $signal_pins] [string map {[ \\[ ] \\]} $pattern]]
    lappend names {*}[lsort -dictionary $matched]
  }
  dict set planned $edge $names
}
proc along_edge {edge names} {
  set axis [expr {$edge eq "south" ? 0 : 1}]
  set positions {}
  foreach name $names {
    lappend positions [list $name [lindex [pin_centre [dict get $::signal_pins $name]] $axis]]
  }
  return [lsort -integer -index 1 $positions]
}

# Check the order along each edge
dict for {edge names} $planned {
  set on_edge {}
  dict for {name bterm} $signal_pins {
    if {[pin_edge $bterm] eq $edge} {
      lappend on_edge $name
    }
  }
  set placed [lmap item [along_edge $edge $on_edge] {lindex $item 0}]
  if {$edge ne "south"} {
    set placed [lreverse $placed]
  }
  set departure ""
  for {set i 0} {$i < max([llength $names], [llength $placed])} {incr i} {
    if {[lindex $names $i] ne [lindex $placed $i]} {
      set found [expr {$i < [llength $placed] ? [lindex $placed $i] : "no pin"}]
      set wanted [expr {$i < [llength $names] ? [lindex $names $i] : "no pin"}]
      set departure "$found stands where the plan has $wanted"
      break
    }
  }
  check {$departure eq ""} "$edge edge leaves the plan order: $departure"
  if {[llength $placed] > 0} {
    puts "check_floorplan: $edge edge, [llength $placed] pins from [lindex $placed 0] to [lindex $placed end]"
  }
}
set north_y {}
for {set bit 0} {$bit < 256} {incr bit} {
  lappend north_y [lindex [pin_centre [dict get $ports "issue_path\[$bit\]"]] 1]
}
check {$north_y eq [lsort -integer -decreasing $north_y]} "issue_path bits do not run from bit 0 in the north"

# Split the edges into the groups that the floorplan stage places
# The stage places the west and east pins from the south end and each south group from its west end.
set groups {}
foreach edge {west east} {
  lappend groups $edge [dict get $planned $edge]
}
set south_pins [dict get $planned south]
set first [lsearch -exact $south_pins [lindex $south_centre_pins 0]]
set last [expr {$first + [llength $south_centre_pins] - 1}]
check {$first >= 0 && [lrange $south_pins $first $last] eq $south_centre_pins} \
  "the south plan does not hold $south_centre_pins together"
lappend groups south [lrange $south_pins 0 [expr {$first - 1}]] south [lrange $south_pins $first $last] \
  south [lrange $south_pins [expr {$last + 1}] end]

# Check layer alternation within each group
foreach {edge members} $groups {
  if {[llength $members] == 0} {
    continue
  }
  set layers [dict get $pin_layers $edge]
  set sequence [lmap item [along_edge $edge $members] {lindex $item 0}]
  set wrong {}
  for {set i 0} {$i < [llength $sequence]} {incr i} {
    set name [lindex $sequence $i]
    set layer [pin_layer [dict get $signal_pins $name]]
    set wanted [lindex $layers [expr {$i % [llength $layers]}]]
    if {$layer ne $wanted} {
      lappend wrong "$name on $layer, not $wanted"
    }
  }
  check {[llength $wrong] == 0} "the $edge group from [lindex $sequence 0] leaves the [join $layers /] alternation\
    at [llength $wrong] of [llength $sequence] pins, such as [lrange $wrong 0 2]"
  puts "check_floorplan: $edge group of [llength $sequence] pins from [lindex $sequence 0], [join $layers /] in turn"
}

# Check that every pin centre is on a track of its layer
proc on_track {grid axis coordinate} {
  set count [expr {$axis eq "X" ? [$grid getNumGridPatternsX] : [$grid getNumGridPatternsY]}]
  for {set i 0} {$i < $count} {incr i} {
    lassign [$grid getGridPattern$axis $i] origin lines step
    set offset [expr {$coordinate - $origin}]
    if {$offset >= 0 && $offset % $step == 0 && $offset / $step < $lines} {
      return 1
    }
  }
  return 0
}
set off_track {}
dict for {name bterm} $signal_pins {
  set layer [[pin_box $bterm] getTechLayer]
  set grid [$block findTrackGrid $layer]
  lassign [pin_centre $bterm] x y
  if {[$layer getDirection] eq "VERTICAL"} {
    set axis X
    set coordinate $x
  } else {
    set axis Y
    set coordinate $y
  }
  if {$grid eq "NULL" || ![on_track $grid $axis $coordinate]} {
    lappend off_track [format "%s at %s = %.3f um on %s" $name [string tolower $axis] [microns $coordinate] \
      [$layer getName]]
  }
}
check {[llength $off_track] == 0} "[llength $off_track] pins are off the tracks of their layer, such as\
  [lrange $off_track 0 2]"

# Check spacing between neighbouring pins on one layer
set tech [ord::get_db_tech]
set closest {}
foreach edge {west east south} {
  foreach layer_name [dict get $pin_layers $edge] {
    set layer [$tech findLayer $layer_name]
    set spans {}
    dict for {name bterm} $signal_pins {
      set box [pin_box $bterm]
      if {[pin_edge $bterm] ne $edge || [[$box getTechLayer] getName] ne $layer_name} {
        continue
      }
      if {$edge eq "south"} {
        lappend spans [list $name [$box xMin] [$box xMax]]
      } else {
        lappend spans [list $name [$box yMin] [$box yMax]]
      }
    }
    set spans [lsort -integer -index 1 $spans]
    set tight {}
    set least ""
    for {set i 1} {$i < [llength $spans]} {incr i} {
      lassign [lindex $spans [expr {$i - 1}]] previous previous_min previous_max
      lassign [lindex $spans $i] name low high
      set gap [expr {$low - $previous_max}]
      set spacing [$layer getSpacing [expr {max($previous_max - $previous_min, $high - $low)}]]
      if {$least eq "" || $gap < $least} {
        set least $gap
      }
      if {$gap < $spacing} {
        lappend tight [format "%s and %s %.3f um apart" $previous $name [microns $gap]]
      }
    }
    check {[llength $tight] == 0} "[llength $tight] neighbouring $layer_name pins on the $edge edge stand closer\
      than the [format %.3f [microns [$layer getSpacing]]] um spacing, such as [lrange $tight 0 2]"
    if {$least ne ""} {
      lappend closest [format "%s %s %.3f um" $edge $layer_name [microns $least]]
    }
  }
}
puts "check_floorplan: closest pins on one layer: [join $closest {, }]"

# Check that the pins lie within their spans
# The middle band is measured from the placed macro rows, which stand on the inset core and the M4 grid,
# not from macro_row_height at the die edge.
set south_top ""
set north_bottom ""
foreach {role master_name pattern index row position pins} $macro_plan {
  if {![dict exists $macro_boxes $role]} {
    continue
  }
  set box [dict get $macro_boxes $role]
  if {$row eq "south" && ($south_top eq "" || [$box yMax] > $south_top)} {
    set south_top [$box yMax]
  }
  if {$row eq "north" && ($north_bottom eq "" || [$box yMin] < $north_bottom)} {
    set north_bottom [$box yMin]
  }
}
check {$south_top ne "" && $north_bottom ne "" && [dict exists $macro_boxes engine_store_2] &&
  [dict exists $macro_boxes engine_store_3]} "the macro rows or the engine 2 and 3 stores are missing"
set margin [expr {round($pin_edge_margin * $dbu)}]
set strip_x0 [[dict get $macro_boxes engine_store_2] xMax]
set strip_x1 [[dict get $macro_boxes engine_store_3] xMin]
set spans [list west $south_top $north_bottom "the middle band" east $south_top $north_bottom "the middle band" \
  south $strip_x0 $strip_x1 "the engine strip"]
foreach {edge span_min span_max span_name} $spans {
  set outside {}
  set low ""
  set high ""
  foreach name [dict get $planned $edge] {
    set box [pin_box [dict get $signal_pins $name]]
    if {$edge eq "south"} {
      lassign [list [$box xMin] [$box xMax]] pin_min pin_max
    } else {
      lassign [list [$box yMin] [$box yMax]] pin_min pin_max
    }
    if {$low eq "" || $pin_min < $low} {
      set low $pin_min
    }
    if {$high eq "" || $pin_max > $high} {
      set high $pin_max
    }
    if {$pin_min < $span_min + $margin || $pin_max > $span_max - $margin} {
      lappend outside [format "%s at %.3f um" $name [microns [expr {($pin_min + $pin_max) / 2}]]]
    }
  }
  if {$low eq ""} {
    continue
  }
  check {[llength $outside] == 0} [format "%d %s pins stand outside %s (%.3f to %.3f um) less %.1f um at each end,\
    such as %s" [llength $outside] $edge $span_name [microns $span_min] [microns $span_max] $pin_edge_margin \
    [lrange $outside 0 2]]
  puts [format "check_floorplan: %s pins from %.3f to %.3f um, %s from %.3f to %.3f um" $edge [microns $low] \
    [microns $high] $span_name [microns $span_min] [microns $span_max]]
}

# Check that the clock pins stand at the centre of the engine strip
set strip_centre [expr {($strip_x0 + $strip_x1) / 2.0}]
set stride [expr {$south_centre_stride * $south_pin_slot}]
foreach clock_name $south_centre_pins {
  set offset [microns [expr {[lindex [pin_centre [dict get $signal_pins $clock_name]] 0] - $strip_centre}]]
  check {abs($offset) <= $stride + 1e-6} [format "%s is %.3f um from the centre of the engine strip, beyond one\
    clock-pair stride of %.3f um" $clock_name $offset $stride]
  puts [format "check_floorplan: %s %.3f um from the engine strip centre at x = %.3f um" $clock_name $offset \
    [microns $strip_centre]]
}

# Check the M5 straps against the south pins
# A strap that comes within the M5 spacing of a pin is cut there by the grid, and the edge rails below lose
# their vias to it. Pieces that lie wholly in the north macro row cannot have been cut at a south pin, so
# they are listed but not held to reach the south rows.
puts "check_floorplan: M5 straps"
set m5 [$tech findLayer M5]
set south_m5_pins {}
foreach name $south_pins {
  set box [pin_box [dict get $signal_pins $name]]
  if {[[$box getTechLayer] getName] eq "M5"} {
    lappend south_m5_pins [list $name [$box xMin] [$box xMax]]
  }
}
set straps 0
set clashes {}
set short {}
set north_pieces {}
set least ""
set strap_spacing 0
foreach net_name {VDD VSS} {
  set swires [[$block findNet $net_name] getSWires]

  # Find the lowest rail of the net inside the core
  # A rail below the core edge is left to the die-edge check, so that it does not move the mark here.
  set lowest_rail ""
  foreach swire $swires {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getWireShapeType] eq "FOLLOWPIN" && [[$box getTechLayer] getName] in {M1 M2} &&
          [$box yMin] + [$box yMax] >= 2 * [$core yMin] && ($lowest_rail eq "" || [$box yMin] < $lowest_rail)} {
        set lowest_rail [$box yMin]
      }
    }
  }
  check {$lowest_rail ne ""} "$net_name has no M1 or M2 rails"

  # Hold each strap to the pins and the rail
  foreach swire $swires {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M5" || [$box getWireShapeType] ne "STRIPE"} {
        continue
      }
      incr straps
      set spacing [$m5 getSpacing [$box getDX]]
      set strap_spacing [expr {max($strap_spacing, $spacing)}]
      set strap_x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      foreach pin $south_m5_pins {
        lassign $pin name pin_min pin_max
        set gap [expr {max($pin_min - [$box xMax], [$box xMin] - $pin_max)}]
        if {$least eq "" || $gap < $least} {
          set least $gap
        }
        if {$gap < $spacing} {
          lappend clashes [format "%s strap at x = %.3f um %.3f um from %s" $net_name $strap_x [microns $gap] $name]
        }
      }
      set piece [format "%s at x = %.3f um from y = %.3f to %.3f um" $net_name $strap_x [microns [$box yMin]] \
        [microns [$box yMax]]]
      if {$lowest_rail ne "" && [$box yMin] <= $lowest_rail} {
        continue
      } elseif {$north_bottom ne "" && [$box yMin] >= $north_bottom} {
        lappend north_pieces $piece
      } else {
        lappend short [format "%s, above the lowest %s rail at y = %.3f um" $piece $net_name [microns $lowest_rail]]
      }
    }
  }
}
check {$straps > 0 && [llength $south_m5_pins] > 0} "found $straps M5 straps and [llength $south_m5_pins] south M5 pins"
check {[llength $clashes] == 0} "[llength $clashes] M5 straps come within the M5 spacing of a south pin, such as\
  [lrange $clashes 0 2]"
check {[llength $short] == 0} "[llength $short] M5 straps stop short of the south core edge rows, such as\
  [lrange $short 0 2]"
if {$least ne ""} {
  puts [format "check_floorplan: %d M5 straps, at least %.3f um from %d south M5 pins (spacing %.3f um)" $straps \
    [microns $least] [llength $south_m5_pins] [microns $strap_spacing]]
}
if {[llength $north_pieces] > 0} {
  puts "check_floorplan: [llength $north_pieces] M5 strap pieces lie wholly in the north macro row and are not held\
    to reach the south rows: [join $north_pieces {; }]"
}
puts "check_floorplan: [expr {$straps - [llength $north_pieces] - [llength $short]}] M5 straps reach the lowest rail\
  of their net"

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
  # Repair may buffer the port with inverter pairs, so only an even count of inverters passes.
  set inversions 0
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return [expr {$inversions % 2 == 0}]
      }
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} {
      return 0
    }
    if {[string match INV* [[$driver getMaster] getName]]} {
      incr inversions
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
