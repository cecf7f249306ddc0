# Trial of an ECO patch on a routed layout

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
set layout $::env(ECO_LAYOUT)
set out_dir $::env(ECO_OUT)
file mkdir $out_dir

# Read the layout, then the kit, as a database already holds its technology
if {[file extension $layout] eq ".odb"} {
  read_db $layout
  source $flow_dir/platform.tcl
} else {
  source $flow_dir/platform.tcl
  read_def $layout
}
source $flow_dir/settings.tcl
set_platform_limits
read_sdc $::env(SDC)
estimate_parasitics -placement

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the patch
# Python converts the JSON, because the router's Tcl has no JSON package.
set converter {
import json, sys
def tcl(value):
    if isinstance(value, dict):
        return " ".join("{%s} {%s}" % (key, tcl(item)) for key, item in value.items())
    if isinstance(value, list):
        return " ".join("{%s}" % tcl(item) for item in value)
    return str(value)
print(tcl(json.load(open(sys.argv[1]))))
}
set patch [exec python3 -c $converter $::env(ECO_PATCH)]
puts [format "eco_trial: %d cells, %d new registers, %d rewired registers" [llength [dict get $patch cells]] \
  [llength [dict get $patch new_registers]] [llength [dict get $patch rewires]]]

# Find layout objects by their netlist names
# Instance names from escaped Verilog identifiers keep the backslashes before their brackets.
proc escaped {name} {
  return [string map {\[ \\\[ \] \\\]} $name]
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [escaped $name]]
  }
  if {$inst eq "NULL"} {
    error "eco_trial: no instance $name in the layout"
  }
  return $inst
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [$::block findNet [escaped $name]]
  }
  if {$net eq "NULL"} {
    error "eco_trial: no net $name in the layout"
  }
  return $net
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Collect the ECO endpoints
set changed_pins {}
foreach rewire [dict get $patch rewires] {
  lappend changed_pins [escaped [dict get $rewire instance]]/[dict get $rewire pin]
}

# A new register stands on its spare flop where it has one, and counts only after the change.
proc eco_pins {stage} {
  set pins {}
  foreach name $::changed_pins {
    lappend pins [get_pins $name]
  }
  if {$stage eq "before"} {
    return $pins
  }
  foreach register [dict get $::patch new_registers] {
    set name [dict get $register instance]
    if {[dict exists $register spare]} {
      set name [dict get $register spare]
    }
    lappend pins [get_pins [escaped $name]/D]
  }
  return $pins
}

# Report the block and the ECO endpoints
proc report_stage {stage} {
  set pins [eco_pins $stage]
  set worst [sta::worst_slack -max]
  set eco_worst 1e30
  set lines {}
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    lappend lines [format "%8.1f %s" $slack [get_full_name $pin]]
    set eco_worst [expr {min($eco_worst, $slack)}]
  }

  # Find the worst endpoint outside the change, which only the added loads can move
  set eco_names [lmap pin $pins {get_full_name $pin}]
  set other_worst 1e30
  set paths [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 -sort_by_slack]
  foreach path $paths {
    if {[get_full_name [get_property $path endpoint]] ni $eco_names} {
      set other_worst [expr {min($other_worst, [get_property $path slack])}]
    }
  }
  if {$other_worst == 1e30} {
    error "eco_trial: no timed endpoint outside the change"
  }

  set file [open $::out_dir/$stage.rpt w]
  puts $file "# $stage, slow corner, wires estimated from placement, ideal clocks"
  puts $file [format "# worst slack (ps): block %.1f, other endpoints %.1f, %d ECO endpoints %.1f" \
    $worst $other_worst [llength $pins] $eco_worst]
  puts $file "# slack endpoint"
  puts $file [join [lsort -real -index 0 $lines] "\n"]
  close $file
  report_checks -path_delay max -format full -digits 1 -fields {fanout cap slew} \
    > $::out_dir/$stage.block_path.rpt
  report_checks -path_delay max -to $pins -format full -digits 1 -fields {fanout cap slew} \
    > $::out_dir/$stage.eco_path.rpt
  foreach name [list $stage.block_path.rpt $stage.eco_path.rpt] {
    if {[file size $::out_dir/$name] == 0} {
      error "eco_trial: the report $name is empty"
    }
  }
  puts [format "eco_trial: %s: worst slack (ps): block %.1f, other endpoints %.1f, %d ECO endpoints %.1f" \
    $stage $worst $other_worst [llength $pins] $eco_worst]
  return [list $worst $other_worst $eco_worst]
}

set before [report_stage before]

# Apply a change list on the spares of the layout, where one is given
# Each line creates a net or moves an instance pin onto a net, in the names of the database.
if {[info exists ::env(ECO_CHANGES)]} {
  set channel [open $::env(ECO_CHANGES)]
  set created 0
  set moved 0
  foreach line [split [read $channel] "\n"] {
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] == 0 || [string index [lindex $fields 0] 0] eq "#"} {
      continue
    }
    if {[lindex $fields 0] eq "net" && [llength $fields] == 2} {
      odb::dbNet_create $block [lindex $fields 1]
      incr created
    } elseif {[lindex $fields 0] eq "connect" && [llength $fields] == 4} {
      lassign $fields - inst_name pin_name net_name
      set inst [$block findInst $inst_name]
      set net [$block findNet $net_name]
      if {$inst eq "NULL" || $net eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} {
        error "eco_trial: no instance, pin or net for '$line'"
      }
      # Spares are marked dont_touch, which also bars moving their pins
      set kept [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      set iterm [$inst findITerm $pin_name]
      $iterm disconnect
      $iterm connect $net
      $inst setDoNotTouch $kept
      incr moved
    } else {
      error "eco_trial: cannot parse '$line'"
    }
  }
  close $channel
  puts "eco_trial: $created nets created, $moved pins moved"
} else {
  # Find the disc that the spare pool stands in
  set anchors {dispatch.lead* dispatch.ticks_seen*}
  if {[info exists ::env(ECO_ANCHORS)]} {
    set anchors $::env(ECO_ANCHORS)
  }
  set radius [expr {15.0 * $dbu}]
  if {[info exists ::env(ECO_RADIUS_UM)]} {
    set radius [expr {$::env(ECO_RADIUS_UM) * $dbu}]
  }
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    foreach pattern $anchors {
      if {[string match $pattern $name]} {
        lassign [centre [$inst getBBox]] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
        break
      }
    }
  }
  if {$count == 0} {
    error "eco_trial: no instance matches $anchors"
  }
  set centre_x [expr {$sum_x / $count}]
  set centre_y [expr {$sum_y / $count}]
  puts [format "eco_trial: %d anchor registers, centroid (%.2f, %.2f) um, radius %.1f um" $count \
    [expr {$centre_x / $dbu}] [expr {$centre_y / $dbu}] [expr {$radius / $dbu}]]

  proc in_disc {x y} {
    return [expr {hypot($x - $::centre_x, $y - $::centre_y) <= $::radius}]
  }

  # Map the used sites of the rows in the disc
  # Fill cells count as free and are removed where a new cell lands. Macros keep their halo.
  set halo [expr {$macro_halo * $dbu}]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    if {abs($y - $centre_y) <= $radius} {
      lappend rows $row
    }
  }
  array set used {}
  set fillers {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set master [$inst getMaster]
    set grow [expr {[$master getType] eq "BLOCK" ? $halo : 0}]
    set x_min [expr {[$box xMin] - $grow}]
    set x_max [expr {[$box xMax] + $grow}]
    set y_min [expr {[$box yMin] - $grow}]
    set y_max [expr {[$box yMax] + $grow}]
    if {$x_max < $centre_x - $radius || $x_min > $centre_x + $radius
        || $y_max < $centre_y - $radius || $y_min > $centre_y + $radius} {
      continue
    }
    if {[$master getType] eq "CORE_SPACER"} {
      lappend fillers $inst
      continue
    }
    foreach row $rows {
      set row_box [$row getBBox]
      if {[$row_box yMax] <= $y_min || [$row_box yMin] >= $y_max} {
        continue
      }
      set site_width [[$row getSite] getWidth]
      set first [expr {max(0, int(floor(($x_min - [$row_box xMin]) / double($site_width))))}]
      set last [expr {min([$row getSiteCount], int(ceil(($x_max - [$row_box xMin]) / double($site_width))))}]
      for {set site $first} {$site < $last} {incr site} {
        set used([$row getName],$site) 1
      }
    }
  }
  puts "eco_trial: [llength $rows] rows cross the disc, [llength $fillers] fill cells near it"

  # Create the nets and cells of the patch
  foreach net [dict get $patch nets] {
    odb::dbNet_create $block [dict get $net name]
  }
  set movable {}
  foreach cell [dict get $patch cells] {
    set master [$db findMaster [dict get $cell master]]
    if {$master eq "NULL"} {
      error "eco_trial: no master [dict get $cell master]"
    }
    set inst [odb::dbInst_create $block $master [dict get $cell name]]
    dict for {pin net} [dict get $cell pins] {
      [$inst findITerm $pin] connect [find_net $net]
    }
    lappend movable $inst
  }

  # Create the new registers on their peer's clock and scan nets
  # The scan input joins the peer's, which is enough for functional timing.
  foreach register [dict get $patch new_registers] {
    set master [$db findMaster [dict get $register master]]
    set inst [odb::dbInst_create $block $master [escaped [dict get $register instance]]]
    set peer [find_inst [dict get $register clock_peer]]
    foreach pin {CLK SE SI} {
      [$inst findITerm $pin] connect [[$peer findITerm $pin] getNet]
    }
    dict for {pin net} [dict get $register pins] {
      [$inst findITerm $pin] connect [find_net $net]
    }
    lappend movable $inst
  }

  # Move the changed registers' D pins to their new nets
  foreach rewire [dict get $patch rewires] {
    set iterm [[find_inst [dict get $rewire instance]] findITerm [dict get $rewire pin]]
    set old [[$iterm getNet] getName]
    if {[string map {\\ {}} $old] ne [dict get $rewire old_net]} {
      error "eco_trial: [dict get $rewire instance] D is on $old, the patch expects [dict get $rewire old_net]"
    }
    $iterm disconnect
    $iterm connect [find_net [dict get $rewire new_net]]
  }

  # Find where each new cell's connections pull it
  # A placed net pulls towards its driver, a new net towards the other new cells and registers on it.
  set is_new [dict create]
  foreach inst $movable {
    dict set is_new [$inst getName] 1
  }
  array set position {}
  foreach inst $movable {
    set position([$inst getName]) [list $centre_x $centre_y]
  }
  array set pulls {}
  foreach inst $movable {
    set name [$inst getName]
    set pulls($name) {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] in {CLK SE SI}} {
        continue
      }
      if {![string match "[dict get $patch prefix]*" [$net getName]]} {
        foreach other [$net getITerms] {
          if {[$other isOutputSignal] && ![dict exists $is_new [[$other getInst] getName]]} {
            lappend pulls($name) [list fixed {*}[centre [[$other getInst] getBBox]]]
          }
        }
        foreach port [$net getBTerms] {
          lappend pulls($name) [list fixed {*}[centre [$port getBBox]]]
        }
        continue
      }
      foreach other [$net getITerms] {
        set other_name [[$other getInst] getName]
        if {$other_name eq $name} {
          continue
        }
        if {[dict exists $is_new $other_name]} {
          lappend pulls($name) [list cell $other_name]
        } else {
          lappend pulls($name) [list fixed {*}[centre [[$other getInst] getBBox]]]
        }
      }
    }
  }

  # Settle the targets by repeated averaging, then bring them into the disc
  for {set pass 0} {$pass < 50} {incr pass} {
    foreach inst $movable {
      set name [$inst getName]
      if {[llength $pulls($name)] == 0} {
        continue
      }
      set x 0.0
      set y 0.0
      foreach pull $pulls($name) {
        if {[lindex $pull 0] eq "fixed"} {
          lassign [lrange $pull 1 2] pull_x pull_y
        } else {
          lassign $position([lindex $pull 1]) pull_x pull_y
        }
        set x [expr {$x + $pull_x}]
        set y [expr {$y + $pull_y}]
      }
      set position($name) [list [expr {$x / [llength $pulls($name)]}] [expr {$y / [llength $pulls($name)]}]]
    }
  }

  # Put each cell on the free site nearest its target inside the disc, the widest first
  set by_width {}
  foreach inst $movable {
    lappend by_width [list [[$inst getMaster] getWidth] $inst]
  }
  set moved 0.0
  set removed 0
  foreach entry [lsort -integer -decreasing -index 0 $by_width] {
    set inst [lindex $entry 1]
    set name [$inst getName]
    lassign $position($name) target_x target_y
    set distance [expr {hypot($target_x - $centre_x, $target_y - $centre_y)}]
    if {$distance > $radius} {
      set scale [expr {$radius / $distance}]
      set target_x [expr {$centre_x + ($target_x - $centre_x) * $scale}]
      set target_y [expr {$centre_y + ($target_y - $centre_y) * $scale}]
    }
    set width [[$inst getMaster] getWidth]
    set best {}
    foreach row $rows {
      set row_box [$row getBBox]
      set site_width [[$row getSite] getWidth]
      set sites [expr {int(ceil($width / double($site_width)))}]
      set row_y [expr {([$row_box yMin] + [$row_box yMax]) / 2.0}]
      if {$best ne "" && abs($row_y - $target_y) >= [lindex $best 0]} {
        continue
      }
      set start [expr {int(round(($target_x - $width / 2.0 - [$row_box xMin]) / $site_width))}]
      set chord [expr {sqrt(max(0.0, $radius * $radius - ($row_y - $centre_y) ** 2))}]
      set low [expr {max(0, int(floor(($centre_x - $chord - [$row_box xMin]) / $site_width)) - $sites)}]
      set high [expr {min([$row getSiteCount] - $sites,
        int(ceil(($centre_x + $chord - [$row_box xMin]) / $site_width)))}]
      set row_name [$row getName]
      # Walk outwards from the target site on both sides
      for {set step 0} {$start + $step <= $high || $start - $step >= $low} {incr step} {
        set found 0
        foreach site [list [expr {$start + $step}] [expr {$start - $step}]] {
          if {$site < $low || $site > $high} {
            continue
          }
          set x [expr {[$row_box xMin] + $site * $site_width}]
          set cell_x [expr {$x + $width / 2.0}]
          if {![in_disc $cell_x $row_y]} {
            continue
          }
          set free 1
          for {set offset 0} {$offset < $sites} {incr offset} {
            if {[info exists used($row_name,[expr {$site + $offset}])]} {
              set free 0
              break
            }
          }
          if {$free} {
            set cost [expr {hypot($cell_x - $target_x, $row_y - $target_y)}]
            if {$best eq "" || $cost < [lindex $best 0]} {
              set best [list $cost $row $site $x]
            }
            set found 1
          }
        }
        if {$found || ($best ne "" && abs($step * $site_width) > [lindex $best 0])} {
          break
        }
      }
    }
    if {$best eq ""} {
      error "eco_trial: no free site for $name within the disc"
    }
    lassign $best cost row site x
    set sites [expr {int(ceil($width / double([[$row getSite] getWidth])))}]
    for {set offset 0} {$offset < $sites} {incr offset} {
      set used([$row getName],[expr {$site + $offset}]) 1
    }
    set row_box [$row getBBox]
    $inst setOrient [$row getOrient]
    $inst setLocation [expr {int($x)}] [$row_box yMin]
    $inst setPlacementStatus PLACED
    set moved [expr {max($moved, $cost)}]
    set position($name) [centre [$inst getBBox]]

    # Remove the fill cells under the new cell
    set box [$inst getBBox]
    set kept {}
    foreach filler $fillers {
      set filler_box [$filler getBBox]
      if {[$filler_box xMax] > [$box xMin] && [$filler_box xMin] < [$box xMax]
          && [$filler_box yMax] > [$box yMin] && [$filler_box yMin] < [$box yMax]} {
        odb::dbInst_destroy $filler
        incr removed
      } else {
        lappend kept $filler
      }
    }
    set fillers $kept
  }
  puts [format "eco_trial: %d cells placed, farthest %.2f um from its target, %d fill cells removed" \
    [llength $movable] [expr {$moved / $dbu}] $removed]

  # Check the placement and that every new cell is wired on all its signal pins
  check_placement
  foreach inst $movable {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] eq "NULL"} {
        error "eco_trial: [$inst getName] pin [[$iterm getMTerm] getName] is open"
      }
    }
  }
}

# Time the changed layout
estimate_parasitics -placement
set after [report_stage after]

# Summarise
set summary [open $out_dir/summary.txt w]
puts $summary "# slow corner, wires estimated from placement, ideal clocks (ps)"
puts $summary [format "%-32s %10s %10s" measure before after]
puts $summary [format "%-32s %10.1f %10.1f" "block worst slack" [lindex $before 0] [lindex $after 0]]
puts $summary [format "%-32s %10.1f %10.1f" "other endpoints worst slack" \
  [lindex $before 1] [lindex $after 1]]
puts $summary [format "%-32s %10.1f %10.1f" "ECO endpoints worst slack" \
  [lindex $before 2] [lindex $after 2]]
close $summary
puts [exec cat $out_dir/summary.txt]
