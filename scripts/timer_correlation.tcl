# Flow timing against the sign-off

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
set signoff_dir $::env(CORRELATION_SIGNOFF)
set out_dir $::env(CORRELATION_OUT)
set endpoint_count 20
set flag_limit 20.0
file mkdir $out_dir

# Read the endpoint slacks of one sign-off corner
# The table holds one line per endpoint. A slack line that does not parse, or a table without its
# closing line, stops the run, because a cut table would drop the endpoints that it lost.
proc read_signoff_slacks {file side} {
  if {![file readable $file]} {
    error "timer_correlation: no sign-off table $file"
  }
  set channel [open $file]
  set lines [split [string trimright [read $channel] "\n"] "\n"]
  close $channel
  if {[lindex $lines end] ne "end"} {
    error "timer_correlation: $file has no closing line, the sign-off table is incomplete"
  }
  set slacks [dict create]
  set number 0
  foreach line $lines {
    incr number
    set fields [split $line "\t"]
    if {[lindex $fields 0] ne "slack"} {
      continue
    }
    lassign $fields kind line_side role is_port slack endpoint startpoint
    if {[llength $fields] != 7 || $line_side ni {max min} || ![string is double -strict $slack] || $endpoint eq ""} {
      error "timer_correlation: cannot parse line $number of $file: $line"
    }
    if {$line_side ne $side} {
      continue
    }
    set picoseconds [expr {$slack * 1000.0}]
    if {![dict exists $slacks $endpoint] || $picoseconds < [dict get $slacks $endpoint]} {
      dict set slacks $endpoint $picoseconds
    }
  }
  if {[dict size $slacks] == 0} {
    error "timer_correlation: $file holds no $side slack"
  }
  return $slacks
}

# Check the path report against the table
# Every path of the report must end at an endpoint of the table with the same slack, to 0.1 ps.
proc check_signoff_report {file slacks} {
  if {![file readable $file]} {
    error "timer_correlation: no sign-off report $file"
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  set paths 0
  set endpoint ""
  foreach line [split $text "\n"] {
    if {[regexp {^Endpoint: (\S+)} $line -> endpoint]} {
      continue
    }
    if {![regexp {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $line -> slack]} {
      continue
    }
    if {$endpoint eq ""} {
      error "timer_correlation: $file has a slack without an endpoint"
    }
    set matched 0
    dict for {pin table_slack} $slacks {
      if {($pin eq $endpoint || [string first "$endpoint/" $pin] == 0)
          && abs($table_slack - $slack * 1000.0) <= 0.1} {
        set matched 1
        break
      }
    }
    if {!$matched} {
      error "timer_correlation: $file gives $endpoint [format %.1f [expr {$slack * 1000.0}]] ps, which the table does not hold"
    }
    incr paths
    set endpoint ""
  }
  if {$paths == 0} {
    error "timer_correlation: cannot parse a path in $file"
  }
  puts "timer_correlation: $paths paths of $file agree with the table"
}

# Take the sign-off's worst endpoints
set setup_slacks [read_signoff_slacks $signoff_dir/timing/func/SS/sta.tsv max]
check_signoff_report $signoff_dir/timing/func/SS/setup.rpt $setup_slacks
set hold_slacks [read_signoff_slacks $signoff_dir/timing/func/FF/sta.tsv min]
check_signoff_report $signoff_dir/timing/func/FF/hold.rpt $hold_slacks
proc worst_endpoints {slacks count} {
  lrange [lsort -real -stride 2 -index 1 $slacks] 0 [expr {2 * $count - 1}]
}
set setup_worst [worst_endpoints $setup_slacks $endpoint_count]
set hold_worst [worst_endpoints $hold_slacks $endpoint_count]
puts "timer_correlation: [dict size $setup_slacks] setup and [dict size $hold_slacks] hold endpoints read from $signoff_dir"

# Load the layout as the finish stage does
set layout_dir $::env(CORRELATION_LAYOUT)
foreach view {odb def} {
  if {![file readable $layout_dir/6_final.$view]} {
    error "timer_correlation: no routed layout $layout_dir/6_final.$view"
  }
}
read_db $layout_dir/6_final.odb
source $flow_dir/platform.tcl
source $flow_dir/settings.tcl
source $flow_dir/../scripts/kit_extraction.tcl
set_platform_limits
set_thread_count $::env(THREADS)
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Choose the wires
# The finish stage reports on the kit's extraction. The estimate is what it reported on before, and
# what the routing and routed repair stages still time on.
set parasitics $::env(CORRELATION_PARASITICS)
if {$parasitics eq "extraction"} {
  read_kit_extraction $layout_dir/6_final.def $out_dir/6_final.spef
} elseif {$parasitics ne "estimate"} {
  error "timer_correlation: CORRELATION_PARASITICS must be extraction or estimate, not $parasitics"
}
puts "timer_correlation: timing $layout_dir/6_final.odb with $::env(SDC) on the $parasitics"

# Find an endpoint by its exact name
proc find_endpoint {name} {
  set pattern [string map {\\ \\\\ [ \\[ ] \\] * \\* ? \\?} $name]
  set found [get_pins -quiet $pattern]
  if {[llength $found] == 0} {
    set found [get_ports -quiet $pattern]
  }
  if {[llength $found] != 1} {
    error "timer_correlation: endpoint $name is missing from the layout"
  }
  return $found
}

# Time each endpoint in the finish stage's scene
proc flow_slack {name side scene} {
  set endpoint [find_endpoint $name]
  set paths [find_timing_paths -path_delay $side -to $endpoint -scenes $scene -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    error "timer_correlation: the flow finds no $side path to $name"
  }
  get_property [lindex $paths 0] slack
}

# Write the table
set table [open $out_dir/correlation_$parasitics.txt w]
set flagged 0
set rows 0
foreach {check side scene worst} [list setup max slow $setup_worst hold min fast $hold_worst] {
  set header [format "%-5s %-52s %9s %9s %9s" $check "Endpoint" "Sign-off" "Flow" "Diff"]
  foreach channel [list stdout $table] {
    puts $channel $header
  }
  foreach {name signoff_slack} $worst {
    set slack [flow_slack $name $side $scene]
    set difference [expr {$slack - $signoff_slack}]
    set flag ""
    if {abs($difference) > $flag_limit} {
      set flag "over [format %.0f $flag_limit] ps"
      incr flagged
    }
    incr rows
    set row [format "%-5s %-52s %9.1f %9.1f %+9.1f  %s" $check $name $signoff_slack $slack $difference $flag]
    foreach channel [list stdout $table] {
      puts $channel [string trimright $row]
    }
  }
}
close $table
puts "timer_correlation: $flagged of $rows endpoints differ by over $flag_limit ps,\
  table in $out_dir/correlation_$parasitics.txt"
