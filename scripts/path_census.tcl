# Setup endpoints by clock and unit

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/platform.tcl
source $flow_dir/settings.tcl

# Read the layout with estimated wires, or with its extraction when one is given
# With the tree built, the port budgets count from the registers' mean clock arrival.
read_def $::env(CENSUS_DEF)
set_platform_limits
set extracted [expr {[info exists ::env(CENSUS_SPEF)] && $::env(CENSUS_SPEF) ne ""}]
if {$extracted} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC)
if {$extracted} {
  read_spef $::env(CENSUS_SPEF)
  set_propagated_clock [all_clocks]
  set wires "extracted wires, propagated clocks"
} else {
  estimate_parasitics -placement
  set wires "wires estimated from placement, ideal clocks"
}

# Name the unit and the kind of each end
# A top that wraps the block, such as the five-engine derivative's, names its instance in unit_prefix.
proc unit_of {name} {
  if {![string match *.* $name] && ![string match */* $name]} {
    return port
  }
  if {[info exists ::unit_prefix] && [string first $::unit_prefix $name] == 0} {
    set name [string range $name [string length $::unit_prefix] end]
  }
  regsub {\[[0-9]+\]$} [lindex [split $name ./] 0] {} unit
  return $unit
}

proc clock_of {clock} {
  if {$clock eq "" || $clock eq "NULL"} {
    return none
  }
  return [get_name $clock]
}

# Collect the worst path of each endpoint below the bound
set slack_max [expr {$::env(CENSUS_SLACK_MAX_PS)}]
set paths [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 \
  -slack_max $slack_max -sort_by_slack]
if {[llength $paths] == 0} {
  error "path_census: no endpoint below $slack_max ps"
}
set out [open $::env(CENSUS_OUT) w]
puts $out "# $wires, slack bound $slack_max ps"
puts $out "# slack launch capture start_unit end_unit startpoint endpoint"
foreach path $paths {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts $out [format "%.1f %s %s %s %s %s %s" [get_property $path slack] \
    [clock_of [get_property $path startpoint_clock]] [clock_of [get_property $path endpoint_clock]] \
    [unit_of $start] [unit_of $end] $start $end]
}
close $out
puts "path_census: [llength $paths] endpoints below $slack_max ps in $::env(CENSUS_OUT)"
