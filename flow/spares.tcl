# Spare cells
# Spares are added after global placement. Each group ties its inputs to a tie-low cell of its own and leaves
# every output open. Logic spares are kept from repair. Spare flops stay free, because the clock tree builder
# stops on a flop that it may not touch. They hang on the clock port net, so the tree clocks them from its
# leaf buffers without a gate, and they join the scan chains like every other scan flop.

# Return the masters of one group, each as often as the group holds it
proc spare_group_masters {} {
  global flow_dir
  set channel [open $flow_dir/spare_group.txt]
  set masters {}
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+([0-9]+)$} [string trim $line] -> master count]} {
      close $channel
      error "spares: cannot parse '$line' in spare_group.txt"
    }
    lappend masters {*}[lrepeat $count $master]
  }
  close $channel
  return $masters
}

# Name a cell type in lower case, without its drive and flavour
proc spare_kind {master} {
  regsub {x[0-9p]+f?_ASAP7_75t_[RLS]+$} $master {} kind
  return [string tolower $kind]
}

# Interleave a list of {master count} pairs so that every stretch holds a mix of types
proc spare_interleave {counts} {
  set remaining [dict create {*}$counts]
  set order {}
  while {[dict size $remaining] > 0} {
    dict for {master count} $remaining {
      lappend order $master
      if {$count <= 1} {
        dict unset remaining $master
      } else {
        dict set remaining $master [expr {$count - 1}]
      }
    }
  }
  return $order
}

# Create one spare at (x, y) um and tie its inputs to tie_net
proc add_spare {name master_name x y tie_net} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "spares: no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  set dbu [$block getDbUnitsPerMicron]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  set flop [expr {[$master findMTerm SI] ne "NULL"}]
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$mterm getName]
    set iterm [$inst findITerm $pin]
    if {$flop && $pin eq "CLK"} {
      $iterm connect [[$block findBTerm core_clk] getNet]
    } elseif {$flop && $pin eq "SE"} {
      $iterm connect [[$block findBTerm scan_en] getNet]
    } elseif {$flop && $pin eq "SI"} {
      # Stitching connects it
    } else {
      $iterm connect $tie_net
    }
  }
  if {!$flop} {
    $inst setDoNotTouch 1
  }
  return $inst
}

# Create a tie-low cell at (x, y) um with a net of its own, and return the net
proc add_spare_tie {name x y} {
  global spare_tie_master
  set block [ord::get_db_block]
  set tie [add_spare $name $spare_tie_master $x $y NULL]
  set net [odb::dbNet_create $block ${name}_low]
  $tie setDoNotTouch 0
  [$tie findITerm L] connect $net
  $tie setDoNotTouch 1
  return $net
}

# Pack a list of masters along the rows from (x, y) um, width um to a row, two rows apart
proc add_spare_cluster {prefix masters x y width} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
  set tie_net [add_spare_tie ${prefix}_tie $x $y]
  set cursor [expr {$x + 0.3}]
  set row_y $y
  set index 0
  set created {}
  foreach master_name $masters {
    set master [[ord::get_db] findMaster $master_name]
    set cell_width [expr {[$master getWidth] / double($dbu)}]
    if {$cursor + $cell_width > $x + $width} {
      set cursor $x
      set row_y [expr {$row_y + 2 * $row_height}]
    }
    lappend created [add_spare ${prefix}_[spare_kind $master_name]_$index $master_name $cursor $row_y $tie_net]
    set cursor [expr {$cursor + $cell_width + 0.108}]
    incr index
  }
  return $created
}

# Return the mean location (um) of the instances whose names match the patterns
proc spare_centre {patterns} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set box [$inst getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        incr count
        break
      }
    }
  }
  if {$count == 0} {
    error "spares: no instance matches $patterns"
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $count]
}
