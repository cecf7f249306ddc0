# Worst paths with wire and cell delays apart

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/platform.tcl
source $flow_dir/settings.tcl

# Read the routed layout with its extraction
read_def $::env(PATHS_DEF)
set_platform_limits
if {![file readable $::env(PATHS_SPEF)]} {
  error "worst_paths: no parasitics $::env(PATHS_SPEF)"
}
read_spef -corner slow $::env(PATHS_SPEF)
read_spef -corner fast $::env(PATHS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Report setup at the slow corner and hold at the fast corner, input pins included
set fields {input_pins fanout cap slew}
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded -fields $fields \
  -digits 4 > $::env(PATHS_OUT)/setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded -fields $fields \
  -digits 4 > $::env(PATHS_OUT)/hold.rpt
foreach name {setup hold} {
  if {[file size $::env(PATHS_OUT)/$name.rpt] == 0} {
    error "worst_paths: the $name report is empty"
  }
  puts "worst_paths: wrote $::env(PATHS_OUT)/$name.rpt"
}
