# Power grid

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -pins {M9}
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
# The grid measures the offsets of the M6 and M8 straps from the core's south edge, so the inset is taken
# off to keep them where they are on the die.
foreach {layer strap} [list M5 $strap_m5 M6 $strap_m6 M7 $strap_m7 M8 $strap_m8 M9 $strap_m9] {
  lassign $strap width spacing pitch offset
  if {$layer in {M6 M8}} {
    set offset [expr {$offset - $core_inset}]
  }
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}

# Connect layers
# Stock via arrays break the V6 and V8 spacing rules, so those two get a wider cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Join SRAM rails to the M5 straps
define_pdn_grid -name sram -macro -cells $macro_masters -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# Run the M9 straps and supply pins from die edge to die edge
# pdngen ends the M9 straps at the core, which is inset from the die. The straps are the block's supply pins,
# so they are stretched to the north and south die edges, and every other strap is kept inside the die.
set die [$block getDieArea]
set stretched 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getWireShapeType] ne "STRIPE"} {
        continue
      }
      if {[[$box getTechLayer] getName] eq "M9"} {
        set y_min [$die yMin]
        set y_max [$die yMax]
      } else {
        set y_min [expr {max([$box yMin], [$die yMin])}]
        set y_max [expr {min([$box yMax], [$die yMax])}]
      }
      set x_min [expr {max([$box xMin], [$die xMin])}]
      set x_max [expr {min([$box xMax], [$die xMax])}]
      if {[list $x_min $y_min $x_max $y_max] eq [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        continue
      }
      odb::dbSBox_create $swire [$box getTechLayer] $x_min $y_min $x_max $y_max [$box getWireShapeType] \
        [$box getDirection]
      odb::dbSBox_destroy $box
      incr stretched
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      set boxes {}
      set changed 0
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        set shape [list [expr {max([$box xMin], [$die xMin])}] [expr {max([$box yMin], [$die yMin])}] \
          [expr {min([$box xMax], [$die xMax])}] [expr {min([$box yMax], [$die yMax])}]]
        if {[$layer getName] eq "M9"} {
          lset shape 1 [$die yMin]
          lset shape 3 [$die yMax]
        }
        if {$shape ne [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
          set changed 1
        }
        lappend boxes [list $layer {*}$shape]
      }
      if {!$changed} {
        continue
      }
      set status [$bpin getPlacementStatus]
      odb::dbBPin_destroy $bpin
      set new_pin [odb::dbBPin_create $bterm]
      $new_pin setPlacementStatus $status
      foreach box $boxes {
        odb::dbBox_create $new_pin {*}$box
      }
      incr stretched
    }
  }
}
puts "pdn: $stretched supply straps and pins fitted to the die"

# Derive bump feed points on the M9 straps
# Each rail gets a bump every bump_pitch in both directions, with VSS offset by half a pitch.
# A bump's pad joins the straps of its net beneath it over its whole width, so each bump is written
# as strap-wide points along those straps. One point a bump crowds the current into a single
# square of the thin M9 and nearly tripled the drop.
set bump_file [open $design_dir/bumps.txt w]
set bump_count 0
set point_count 0
foreach {net_name shift} {VDD 0.0 VSS 0.5} {
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
          [expr {double([$box xMax] - [$box xMin]) / $dbu}] \
          [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
      }
    }
  }
  set straps [lsort -real -index 0 -unique $straps]

  # Pick bump columns on the straps
  set columns {}
  set next_x [expr {$shift * $bump_pitch}]
  foreach strap $straps {
    set x [lindex $strap 0]
    if {$x >= $next_x} {
      lappend columns $x
      set next_x [expr {$x + $bump_pitch - 1.0}]
    }
  }

  # Write the feed points under each pad
  foreach site_x $columns {
    for {set y [expr {(0.25 + $shift) * $bump_pitch}]} {$y < $core_height} {set y [expr {$y + $bump_pitch}]} {
      incr bump_count
      foreach strap $straps {
        lassign $strap x width y_min y_max
        if {abs($x - $site_x) > ($bump_pad - $width) / 2.0 + 1e-6} {
          continue
        }
        set steps [expr {int(floor(($bump_pad - $width) / $width + 1e-6))}]
        for {set step 0} {$step <= $steps} {incr step} {
          set point_y [expr {$y - ($bump_pad - $width) / 2.0 + $step * $width}]
          if {$point_y - $width / 2.0 >= $y_min && $point_y + $width / 2.0 <= $y_max} {
            puts $bump_file [format "%s M9 %.3f %.3f" $net_name $x $point_y]
            incr point_count
          }
        }
      }
    }
  }
}
close $bump_file
puts "pdn: $bump_count bump sites at a $bump_pitch um pitch, $point_count feed points under\
  $bump_pad um pads, in $design_dir/bumps.txt"
