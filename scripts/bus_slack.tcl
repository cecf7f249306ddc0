# Worst setup slack and wire length of named buses

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/platform.tcl
source $flow_dir/settings.tcl

# Read the layout with wires estimated from placement and ideal clocks
read_def $::env(BUS_DEF)
set_platform_limits
read_sdc $::env(SDC)
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set prefix [expr {[info exists unit_prefix] ? [string map {. \\.} $unit_prefix] : ""}]

# Each bus: name, start cells and end cells as regular expressions for the start of a name below the top's
# prefix, and whether the wires that the start cells drive are summed
# A start or end of "port:NAME" is that port.
set engines [llength [get_cells -regexp "${prefix}engine\\\[\[0-9\]+\\\]\\.unit\\.step_store\\.macro"]]
if {$engines == 0} {
  error "bus_slack: no engine step store found"
}
set buses [list \
  "ring copy A to row bus"    {ring\.copy_a\.macro}            {ring\.row_bus\[}        1 \
  "ring row bus to engines"   {ring\.row_bus\[}                 {engine\[}                1 \
  "routable tiles to engines" {registers\.routable_tiles\[}     {engine\[}                1 \
  "patch map to engines"      {occupancy\.map\[}                {engine\[}                1 \
  "patch map to commit"       {occupancy\.map\[}                {commit\.}                0 \
  "ring copy B to commit"     {ring\.copy_b\.macro}            {commit\.}                1 \
  "commit to ring copies"     {commit\.}                        {ring\.copy_[ab]\.macro} 0 \
  "commit to issue"           {commit\.}                        {issue\.}                 0 \
  "dispatch to dispatch"      {dispatch\.}                      {dispatch\.}              0 \
  "dispatch to engines"       {dispatch\.}                      {engine\[}                0 \
  "issue_ready to issue"      port:issue_ready                  {issue\.}                 0 \
]
for {set engine 0} {$engine < $engines} {incr engine} {
  lappend buses "engine $engine path to commit" "engine\\\[$engine\\\]\\.unit\\.front" {commit\.} 1
}

# Find the cells or port of one end
proc bus_end {pattern} {
  if {[string match port:* $pattern]} {
    return [get_ports [string range $pattern 5 end]]
  }
  # The timer matches a whole name
  set cells [get_cells -regexp "$::prefix$pattern.*"]
  if {[llength $cells] == 0} {
    error "bus_slack: no cell matches $pattern"
  }
  return $cells
}

# Sum the half-perimeter of the nets that the start cells drive
proc bus_wires {starts} {
  set total 0.0
  set longest 0.0
  set count 0
  foreach cell $starts {
    foreach iterm [[sta::sta_to_db_inst $cell] getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL"} {
        continue
      }
      set box [$net getTermBBox]
      set length [expr {double([$box dx] + [$box dy]) / $::dbu}]
      set total [expr {$total + $length}]
      set longest [expr {max($longest, $length)}]
      incr count
    }
  }
  return [list $count [format %.0f $total] [format %.1f $longest]]
}

# Report each bus
puts [format "%-28s %9s %9s %7s %10s %10s" bus "worst ps" "< 200 ps" nets "wire um" "longest um"]
foreach {name from to wires} $buses {
  set starts [bus_end $from]
  set ends [bus_end $to]
  set paths [find_timing_paths -from $starts -to $ends -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 200]
  set worst [find_timing_paths -from $starts -to $ends -path_delay max -group_path_count 1]
  if {[llength $worst] == 0} {
    error "bus_slack: no path from $from to $to"
  }
  set lengths [expr {$wires ? [bus_wires $starts] : {- - -}}]
  puts [format "%-28s %+9.1f %9d %7s %10s %10s" $name [get_property [lindex $worst 0] slack] [llength $paths] {*}$lengths]
}
puts "bus_slack: $engines engines, [expr {[llength $buses] / 4}] buses"
