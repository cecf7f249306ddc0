# Clock tree report

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/platform.tcl
source $flow_dir/settings.tcl

# Read the layout and time it with the tree
puts "clock_report: reading $::env(CLOCK_REPORT_DEF)"
read_def $::env(CLOCK_REPORT_DEF)
set_platform_limits
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Measure each register's arrival, midway between early and late, at each corner
set faults {}
set means {}
set rows {}
foreach clock_name {core_clk cfg_clk} {
  set macro_names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict set macro_names [get_full_name [get_cells [$inst getName]]] 1
    }
  }
  set registers {}
  foreach pin [all_registers -rise_clock [get_clocks $clock_name] -edge_triggered -clock_pins] {
    if {![dict exists $macro_names [get_full_name [get_cells -of_objects $pin]]]} {
      lappend registers $pin
    }
  }
  set macro_pins {}
  foreach name [dict keys $macro_names] {
    set pin [get_pins "$name/clk"]
    with_output_to_variable text [list report_arrival -scene slow $pin]
    if {[string first "($clock_name ^)" $text] >= 0} {
      lappend macro_pins $pin
    }
  }
  if {[llength $registers] == 0} {
    error "clock_report: $clock_name reaches no register"
  }
  foreach corner {slow fast} {
    set arrivals {}
    foreach pin [concat $registers $macro_pins] {
      with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
      if {![regexp "\\($clock_name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "clock_report: no rising $clock_name arrival at [get_full_name $pin] in the $corner corner"
      }
      dict set arrivals [get_full_name $pin] [expr {($early + $late) / 2.0}]
    }
    set register_times [lmap pin $registers {dict get $arrivals [get_full_name $pin]}]
    set mean [expr {[tcl::mathop::+ {*}$register_times] / [llength $register_times]}]
    set earliest [tcl::mathfunc::min {*}$register_times]
    set latest [tcl::mathfunc::max {*}$register_times]
    set skew [expr {$latest - $earliest}]
    dict set means $corner $clock_name $mean
    lappend rows [format "%-9s %-5s %9d %9.1f %9.1f %9.1f %9.1f %6d" $clock_name $corner \
      [llength $registers] $earliest $mean $latest $skew [llength $macro_pins]]
    if {$skew > $clock_skew_limit} {
      lappend faults [format "%s skew %.1f ps at the %s corner is over the %s ps limit" $clock_name $skew $corner $clock_skew_limit]
    }

    # Report each macro clock pin against the register mean
    foreach pin $macro_pins {
      puts [format "clock_report: %s, %s corner: %s at %.1f ps, %+.1f ps from the register mean" $clock_name $corner \
        [get_full_name $pin] [dict get $arrivals [get_full_name $pin]] [expr {[dict get $arrivals [get_full_name $pin]] - $mean}]]
    }
  }
}

# Print the table
puts [format "%-9s %-5s %9s %9s %9s %9s %9s %6s" clock corner registers "min ps" "mean ps" "max ps" "skew ps" macros]
foreach row $rows {
  puts $row
}

# Compare the two clocks' means at each corner
foreach corner {slow fast} {
  set gap [expr {[dict get $means $corner cfg_clk] - [dict get $means $corner core_clk]}]
  puts [format "clock_report: %s corner, cfg_clk mean minus core_clk mean %+.1f ps (limit %s ps)" $corner $gap $clock_balance_limit]
  if {abs($gap) > $clock_balance_limit} {
    lappend faults [format "the clocks' means differ by %.1f ps at the %s corner, over the %s ps limit" $gap $corner $clock_balance_limit]
  }
}

foreach fault $faults {
  puts "clock_report: error: $fault"
}
if {[llength $faults] > 0} {
  exit 1
}
puts "clock_report: passed"
