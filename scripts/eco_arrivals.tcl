# Net arrivals of a base layout for the ECO mapper

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
set layout $::env(ECO_LAYOUT)
set out_file $::env(ECO_ARRIVALS)

# Read the layout and time it as the trial does
if {[file extension $layout] eq ".odb"} {
  read_db $layout
  source $flow_dir/platform.tcl
} else {
  source $flow_dir/platform.tcl
  read_def $layout
}
source $flow_dir/settings.tcl
set_platform_limits

# Time a routed layout on its extraction, with the clock tree propagated
# The placement estimate misses the coupling of the dense dispatch area, so reuse decided on it is optimistic.
set basis "wires estimated from placement, ideal clocks"
if {[info exists ::env(ECO_SPEF)] && $::env(ECO_SPEF) ne ""} {
  estimate_parasitics -placement
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_SPEF)
  }
  set basis "extraction [file tail $::env(ECO_SPEF)], propagated clocks"
} else {
  read_sdc $::env(SDC)
  estimate_parasitics -placement
}
set worst [sta::worst_slack -max]

# Find the centre of the spare pool
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set anchors {dispatch.lead* dispatch.ticks_seen*}
if {[info exists ::env(ECO_ANCHORS)]} {
  set anchors $::env(ECO_ANCHORS)
}
set sum_x 0.0
set sum_y 0.0
set count 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  foreach pattern $anchors {
    if {[string match $pattern $name]} {
      set box [$inst getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr count
      break
    }
  }
}
if {$count == 0} {
  error "eco_arrivals: no instance matches $anchors"
}
set centre_x [expr {$sum_x / $count}]
set centre_y [expr {$sum_y / $count}]
puts [format "eco_arrivals: pool centre (%.2f, %.2f) um from %d anchor registers" \
  [expr {$centre_x / $dbu}] [expr {$centre_y / $dbu}] $count]

# Measure each net's nearest pin to the pool centre
# A new load can branch off the net there, so only that stretch of wire is added.
array set reach {}
foreach net [$block getNets] {
  set nearest 1e30
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set nearest [expr {min($nearest, abs($x - $centre_x) + abs($y - $centre_y))}]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set nearest [expr {min($nearest, abs($x - $centre_x) + abs($y - $centre_y))}]
  }
  set reach([string map {\\ {}} [$net getName]]) [expr {$nearest / $dbu}]
}

# Write the latest arrival, slack, drive and reach of every driven net
# A port's drive is not known, so it is written as a dash.
set channel [open $out_file w]
puts $channel "# slow corner, $basis"
puts $channel [format "# worst slack %.1f" $worst]
puts $channel [format "# pool centre %.2f %.2f" [expr {$centre_x / $dbu}] [expr {$centre_y / $dbu}]]
puts $channel "# net arrival_ps slack_ps drive_kohm reach_um"
set written 0
foreach pin [concat [get_ports -filter "direction == input"] [get_pins -hierarchical * -filter "direction == output"]] {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || $net eq "NULL"} {
    continue
  }
  set name [string map {\\ {}} [get_full_name $net]]
  if {![info exists reach($name)]} {
    error "eco_arrivals: net $name is not in the database"
  }
  set arrival [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
  set drive -
  if {[get_property $pin is_port] == 0} {
    set drive [format %.2f [get_property [get_property $pin liberty_port] drive_resistance]]
  }
  puts $channel [format "%s %.1f %.1f %s %.1f" $name $arrival [get_property $pin slack_max] $drive $reach($name)]
  incr written
}
close $channel
puts [format "eco_arrivals: %d nets written to %s, worst slack %.1f ps" $written $out_file $worst]
