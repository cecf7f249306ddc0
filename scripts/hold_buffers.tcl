# Hold buffer census

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/platform.tcl
source $flow_dir/settings.tcl

# Read the routed layout
puts "hold_buffers: reading $::env(HOLD_DEF)"
read_def $::env(HOLD_DEF)
set_platform_limits

# Collect the buffers that hold repair inserted
set block [ord::get_db_block]
set hold_insts {}
foreach inst [$block getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    lappend hold_insts $inst
  }
}
if {[llength $hold_insts] == 0} {
  error "hold_buffers: the layout holds no hold buffer, so no name matched"
}
puts "hold_buffers: [llength $hold_insts] hold buffers"

# Time the layout with the extraction of each corner
foreach {corner spef} [list slow $::env(HOLD_SPEF_SLOW) fast $::env(HOLD_SPEF_FAST)] {
  if {![file readable $spef]} {
    error "hold_buffers: no parasitics $spef"
  }
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# List the timing endpoints that a net reaches through combinational cells
proc reached_endpoints {net} {
  set found {}
  set seen [dict create]
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "OUTPUT"} {
        lappend found [get_ports [$port getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG)} [[$inst getMaster] getName]]} {
        lappend found [get_pins "[get_full_name [get_cells [$inst getName]]]/[[$iterm getMTerm] getName]"]
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $found
}

# Sort an endpoint into its class by its worst hold path
proc endpoint_class {end_pin} {
  set path_ends [find_timing_paths -path_delay min -to $end_pin -group_path_count 1 -corner fast]
  if {[llength $path_ends] == 0} {
    return [list untimed ""]
  }
  set path_end [lindex $path_ends 0]
  set slack [expr {[get_property $path_end slack]}]
  set start_pin [get_property $path_end startpoint]
  set start_clock [get_property $path_end startpoint_clock]
  set end_clock [get_property $path_end endpoint_clock]
  if {[get_property $end_pin is_port]} {
    return [list "output ports" $slack]
  }
  set end_inst [sta::sta_to_db_inst [$end_pin instance]]
  if {[[$end_inst getMaster] isBlock]} {
    return [list "SRAM inputs" $slack]
  }
  if {[get_property $start_pin is_port]} {
    return [list "input ports" $slack]
  }
  if {$start_clock ne "" && $end_clock ne "" && [get_name $start_clock] ne [get_name $end_clock]} {
    return [list "[get_name $start_clock] to [get_name $end_clock]" $slack]
  }
  if {[regexp {/SI$} [get_full_name $end_pin]]} {
    return [list "scan paths" $slack]
  }
  return [list "register paths" $slack]
}

# Give each buffer the class of the worst endpoint that its output reaches
set counts [dict create]
set worst [dict create]
set classes [dict create]
set done 0
foreach inst $hold_insts {
  set output_net [[$inst findITerm Y] getNet]
  set best_class ""
  set best_slack ""
  foreach end_pin [reached_endpoints $output_net] {
    set key [get_full_name $end_pin]
    if {![dict exists $classes $key]} {
      dict set classes $key [endpoint_class $end_pin]
    }
    lassign [dict get $classes $key] class slack
    if {$slack ne "" && ($best_slack eq "" || $slack < $best_slack)} {
      set best_class $class
      set best_slack $slack
    }
  }
  if {$best_class eq ""} {
    set best_class untimed
  } elseif {![dict exists $worst $best_class] || $best_slack < [dict get $worst $best_class]} {
    dict set worst $best_class $best_slack
  }
  dict incr counts $best_class
  incr done
  if {$done % 1000 == 0} {
    puts "hold_buffers: $done buffers sorted"
  }
}
set unclassified [expr {[dict exists $counts untimed] ? [dict get $counts untimed] : 0}]

# Print the table
puts [format "%-22s %8s %14s" class buffers "worst hold ps"]
set total 0
foreach class [lsort [dict keys $counts]] {
  set count [dict get $counts $class]
  incr total $count
  if {[dict exists $worst $class]} {
    set slack [format %.1f [dict get $worst $class]]
  } else {
    set slack "-"
  }
  puts [format "%-22s %8d %14s" $class $count $slack]
}
puts [format "%-22s %8d" total $total]
puts "hold_buffers: repair margin $hold_margin ps"
report_worst_slack -min -digits 1
if {$unclassified > 0} {
  puts "hold_buffers: error: $unclassified hold buffers lie on no timed path"
  exit 1
}
