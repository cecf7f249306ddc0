# Static drop what-if

# Read the routed layout
# Every change below is made in memory only, so the DEF on disk stays as the flow wrote it.
set net_name [expr {[info exists ::env(NET)] ? $::env(NET) : "VDD"}]
set change [expr {[info exists ::env(CHANGE)] ? $::env(CHANGE) : "none"}]
set physical_views_only 1
source [file join [file dirname [info script]] .. flow platform.tcl]
read_def $::env(DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set net [$block findNet $net_name]
puts "ir_whatif: $net_name on $::env(DEF), change $change"

# Set sheet resistances of the sign-off extraction
# The tech LEF carries none, so the solver would see ideal metal. Values are ohms a square, vias ohms a cut.
set sheet_ohms {
  M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463 V5 11.8
  M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401
}
dict for {layer ohms} $sheet_ohms {
  [$tech findLayer $layer] setResistance $ohms
}

# Find a via of the block or the tech by name
proc find_via {name} {
  set via [[ord::get_db_block] findVia $name]
  if {$via eq "NULL"} {
    set via [[ord::get_db_tech] findVia $name]
  }
  if {$via eq "NULL"} {
    error "ir_whatif: no via $name"
  }
  return $via
}

# Add an M5 strap piece with its via stacks to the rails and to M6
proc add_strap_piece {net x y_min y_max rail_ys m6_y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set m5 [[ord::get_db_tech] findLayer M5]
  set swire [odb::dbSWire_create $net ROUTED]
  set x_dbu [expr {round($x * $dbu)}]
  odb::dbSBox_create $swire $m5 [expr {$x_dbu - 60}] [expr {round($y_min * $dbu)}] \
    [expr {$x_dbu + 60}] [expr {round($y_max * $dbu)}] STRIPE
  foreach y $rail_ys {
    foreach via_name {VIA23_1_3_36_36 VIA34_1_2_58_52 VIA45_1_2_58_58} {
      odb::dbSBox_create $swire [find_via $via_name] $x_dbu [expr {round($y * $dbu)}] STRIPE
    }
  }
  if {$m6_y ne ""} {
    odb::dbSBox_create $swire [find_via via5_6_120_288_1_2_58_322] $x_dbu [expr {round($m6_y * $dbu)}] STRIPE
  }
}

# Apply the change
switch $change {
  none {}
  buffer_row2 {
    # Move the engine 3 SRAM clock buffer two rows up, onto the rail at y = 0.81 um.
    set inst [$block findInst sram_clock6139]
    $inst setOrient R0
    $inst setLocation [expr {round(125.982 * $dbu)}] [expr {round(0.54 * $dbu)}]
  }
  east_stub {
    # Add a short VDD strap at the east end of the engine strip's edge rows, clear of the last M5 pin.
    add_strap_piece $net 126.4 0.247 1.041 {0.27 0.81} 0.897
  }
  pin_gaps {
    # Give the four VDD straps cut short above the AXI4-Lite pins their rail vias back.
    foreach x {108.492 113.892 119.292 124.692} {
      add_strap_piece $net $x 0.247 0.753 {0.27} {}
    }
  }
  default {
    error "ir_whatif: unknown change $change"
  }
}

# Add the specification's macro power allowance
# The SRAM views carry their leakage and access power only, and the sign-off adds this on top.
set macro_allowance_mw {fakeram7_64x256 3.0 fakeram7_128x64 1.5 fakeram_256x64 1.5}

# Set the supply voltages
set supply 0.7
foreach other [$block getNets] {
  switch [$other getSigType] {
    POWER { set_pdnsim_net_voltage -net [$other getName] -voltage $supply }
    GROUND { set_pdnsim_net_voltage -net [$other getName] -voltage 0 }
  }
}

# Read the instance power of the sign-off run
set power [dict create]
set stream [open $::env(POWER_FILE)]
gets $stream
while {[gets $stream line] >= 0} {
  lassign [split $line "\t"] name cell internal switching leakage total
  if {$total > 0} {
    dict set power $name $total
  }
}
close $stream
set powered 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $power $name]} {
    set watts [dict get $power $name]
    set master [[$inst getMaster] getName]
    if {[dict exists $macro_allowance_mw $master]} {
      set watts [expr {$watts + [dict get $macro_allowance_mw $master] * 1e-3}]
    }
    psm::set_inst_power $inst [sta::cmd_scene] $watts
    incr powered
  }
}
puts "ir_whatif: $powered of [dict size $power] powered instances found"
if {$powered != [dict size $power]} {
  error "ir_whatif: [expr {[dict size $power] - $powered}] instances of the power file are not in the layout"
}

# Feed the net at the bump points only
# The solver treats every box of the net's pins as an ideal source, so the M9 pins become plain
# strap wires and the feed points become the only pin.
set pin_wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      odb::dbSBox_create $pin_wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
    odb::dbBPin_destroy $pin
  }
}
set port [lindex [$net getBTerms] 0]
set feed [odb::dbBPin_create $port]
# Each point is a strap-wide square on the 1.6 um M9 strap.
set points 0
set stream [open $::env(BUMP_FILE)]
while {[gets $stream line] >= 0} {
  lassign $line point_net layer x y
  if {$point_net ne $net_name} {
    continue
  }
  odb::dbBox_create $feed [$tech findLayer $layer] [expr {round(($x - 0.8) * $dbu)}] [expr {round(($y - 0.8) * $dbu)}] \
    [expr {round(($x + 0.8) * $dbu)}] [expr {round(($y + 0.8) * $dbu)}]
  incr points
}
close $stream
if {$points == 0} {
  error "ir_whatif: no $net_name feed point in $::env(BUMP_FILE)"
}
$feed setPlacementStatus FIRM
puts "ir_whatif: $points feed points on $net_name"

# Solve
set out_dir $::env(OUT_DIR)
file mkdir $out_dir
analyze_power_grid -net $net_name -voltage_file $out_dir/$net_name.voltage.csv -enable_em \
  -em_outfile $out_dir/$net_name.current.csv
puts "ir_whatif: done, maps in $out_dir"
