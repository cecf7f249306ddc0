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

# Price the clock trunks on their own layers, as the tree stage does
# Priced as M5 wire alone, the gap between the clocks read about 6 ps below the extracted layout's.
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
estimate_parasitics -placement

# Measure each register's arrival, midway between early and late, at each corner
set faults {}
set means {}
set rows {}
set register_pins {}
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
  foreach pin $registers {
    dict set register_pins $clock_name [get_full_name $pin] 1
  }
  dict set clock_registers $clock_name $registers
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

# Report the issue port's registers against the core_clk register mean
# They are the registers that drive an issue output and those that an issue input steers. Clock gates
# stand above their registers in the tree, so they are left out.
set issue_pins {}
foreach {ports search} [list $issue_outputs {get_fanin -flat -startpoints_only -only_cells -to} \
    $issue_inputs {get_fanout -flat -endpoints_only -only_cells -from}] {
  foreach cell [{*}$search [get_ports $ports]] {
    set clock_pin [get_pins -quiet "[get_full_name $cell]/CLK"]
    if {[llength $clock_pin] == 1 && [dict exists $register_pins core_clk [get_full_name $clock_pin]]} {
      dict set issue_pins [get_full_name $clock_pin] $clock_pin
    }
  }
}
if {[dict size $issue_pins] == 0} {
  error "clock_report: no register drives or samples an issue port"
}
puts [format "%-9s %-5s %9s %9s %9s %9s %9s" "issue" corner registers "min ps" "mean ps" "max ps" "spread ps"]
foreach corner {slow fast} {
  set offsets {}
  dict for {name pin} $issue_pins {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      error "clock_report: no rising core_clk arrival at $name in the $corner corner"
    }
    lappend offsets [expr {($early + $late) / 2.0 - [dict get $means $corner core_clk]}]
  }
  set earliest [tcl::mathfunc::min {*}$offsets]
  set latest [tcl::mathfunc::max {*}$offsets]
  puts [format "%-9s %-5s %9d %+9.1f %+9.1f %+9.1f %9.1f" "issue" $corner [llength $offsets] $earliest \
    [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}] $latest [expr {$latest - $earliest}]]
}

# Report the spare flops against the dispatch registers
# A used spare flop launches into dispatch's logic and captures from it, so it must be clocked as they are.
set spare_pins {}
set dispatch_pins {}
set prefix [expr {[info exists unit_prefix] ? $unit_prefix : ""}]
dict for {name flag} [dict get $register_pins core_clk] {
  if {[string match spare_* $name]} {
    lappend spare_pins [get_pins $name]
  } elseif {[string match ${prefix}dispatch.* $name]} {
    lappend dispatch_pins [get_pins $name]
  }
}
if {[llength $spare_pins] > 0} {
  puts [format "%-9s %-5s %9s %9s %9s %9s %9s" "spares" corner flops "min ps" "mean ps" "max ps" "dispatch"]
  foreach corner {slow fast} {
    set times {}
    foreach group [list $spare_pins $dispatch_pins] {
      set arrivals {}
      foreach pin $group {
        with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
        if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
          error "clock_report: no rising core_clk arrival at [get_full_name $pin] in the $corner corner"
        }
        lappend arrivals [expr {($early + $late) / 2.0}]
      }
      lappend times $arrivals
    }
    lassign $times spare_times dispatch_times
    set dispatch_mean [expr {[tcl::mathop::+ {*}$dispatch_times] / [llength $dispatch_times]}]
    puts [format "%-9s %-5s %9d %9.1f %9.1f %9.1f %9.1f" "spares" $corner [llength $spare_times] \
      [tcl::mathfunc::min {*}$spare_times] [expr {[tcl::mathop::+ {*}$spare_times] / [llength $spare_times]}] \
      [tcl::mathfunc::max {*}$spare_times] $dispatch_mean]
  }
}

# Check every SRAM's clock gate and branch buffers against the edge rows, and give their arrivals
# The branch of an SRAM runs up from its clock pin through its own clock gate and buffers that drive nothing else.
set block [ord::get_db_block]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
proc rising_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 [get_pins $pin]]
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "clock_report: no rising core_clk arrival at $pin in the $corner corner"
  }
  return [expr {($early + $late) / 2.0}]
}
puts [format "%-34s %-28s %5s %5s %9s %9s %9s %9s" "SRAM" "clock gate" "south" "north" "gate SS" "SRAM SS" "gate FF" "SRAM FF"]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set branch {}
  set net [[$inst findITerm clk] getNet]
  while {$net ne "NULL" && [llength [$net getITerms]] == 2 && [llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|ICG)} [[$driver getMaster] getName]]} {
      break
    }
    lappend branch $driver
    set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set net [[$driver findITerm $input] getNet]
  }
  set gate [lindex $branch 0]
  if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
    lappend faults "[$inst getName] has no clock gate of its own at its clock pin"
    continue
  }
  if {[llength $branch] < 2} {
    lappend faults "[$inst getName] has no clock buffer of its own"
  }
  set box [$gate getBBox]
  set gate_south [expr {([$box yMin] - [$core yMin]) / $row_height}]
  set gate_north [expr {([$core yMax] - [$box yMax]) / $row_height}]
  set gate_pin "[$gate getName]/CLK"
  set macro_pin "[$inst getName]/clk"
  puts [format "%-34s %-28s %5d %5d %9.1f %9.1f %9.1f %9.1f" [$inst getName] [$gate getName] $gate_south $gate_north \
    [rising_arrival $gate_pin slow] [rising_arrival $macro_pin slow] [rising_arrival $gate_pin fast] \
    [rising_arrival $macro_pin fast]]
  foreach buffer $branch {
    set box [$buffer getBBox]
    set south_rows [expr {([$box yMin] - [$core yMin]) / $row_height}]
    set north_rows [expr {([$core yMax] - [$box yMax]) / $row_height}]
    puts [format "clock_report: %s clock %s %s, %d rows from the south core edge, %d from the north core edge" \
      [$inst getName] [expr {$buffer eq $gate ? "gate" : "buffer"}] [$buffer getName] $south_rows $north_rows]
    if {min($south_rows, $north_rows) < $sram_clock_edge_rows} {
      lappend faults "[$buffer getName] of [$inst getName] lies within $sram_clock_edge_rows rows of the core edge"
    }
  }
}

# Check that each clock pin drives its buffer alone, and give the pin's load
foreach port {core_clk cfg_clk} {
  set net [[$block findBTerm $port] getNet]
  set loads [lmap iterm [$net getITerms] {[$iterm getInst] getName}]
  set capacitance {}
  foreach corner {slow fast} {
    with_output_to_variable text [list report_net -scene $corner -digits 3 $port]
    if {![regexp {Total capacitance: ([0-9.]+)-([0-9.]+)} $text -> low high]} {
      error "clock_report: no capacitance for the $port net in the $corner corner"
    }
    lappend capacitance $high
  }
  puts [format "clock_report: %s pin loads its driver with %.2f fF at the slow corner and %.2f fF at the fast, through %s" \
    $port {*}$capacitance [join $loads ", "]]
  if {[llength $loads] != 1 || ![string match BUF* [[[$block findInst [lindex $loads 0]] getMaster] getName]]} {
    lappend faults "the $port pin drives [llength $loads] cells ([join $loads {, }]), not one buffer"
  }
}

# Compare the two clocks' register means behind each chip driver, the same cell on both pins
set gap_limit [expr {$clock_balance_limit - $clock_pin_allowance}]
puts [format "%-22s %-5s %12s %12s %9s %9s" "driver on both pins" corner "core_clk ps" "cfg_clk ps" "gap ps" "limit ps"]
foreach cell $clock_pin_drivers {
  set_driving_cell -lib_cell $cell -pin Y [get_ports {core_clk cfg_clk}]
  foreach corner {slow fast} {
    set clock_means {}
    foreach clock_name {core_clk cfg_clk} {
      set times {}
      foreach pin [dict get $clock_registers $clock_name] {
        with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
        if {![regexp "\\($clock_name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
          error "clock_report: no rising $clock_name arrival at [get_full_name $pin] behind $cell in the $corner corner"
        }
        lappend times [expr {($early + $late) / 2.0}]
      }
      dict set clock_means $clock_name [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    }
    set gap [expr {[dict get $clock_means cfg_clk] - [dict get $clock_means core_clk]}]
    puts [format "%-22s %-5s %12.1f %12.1f %+9.1f %9s" $cell $corner [dict get $clock_means core_clk] \
      [dict get $clock_means cfg_clk] $gap $gap_limit]
    if {abs($gap) > $gap_limit} {
      lappend faults [format "behind a %s on both pins the clocks' means differ by %+.1f ps at the %s corner, over the %s ps limit" \
        $cell $gap $corner $gap_limit]
    }
  }
}

foreach fault $faults {
  puts "clock_report: error: $fault"
}
if {[llength $faults] > 0} {
  exit 1
}
puts "clock_report: passed"
