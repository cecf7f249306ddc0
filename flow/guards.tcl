# Layout guards

# Fail on endpoints that no constraint times
proc check_unconstrained_endpoints {stage} {
  tee -variable findings {check_setup -verbose -unconstrained_endpoints}
  if {[string trim $findings] ne ""} {
    puts "$stage: error: unconstrained endpoints remain, as listed above"
    error "$stage: guard failed on unconstrained endpoints"
  }
  puts "$stage: guard passed, every endpoint is constrained"
}

# Fail on any warning raised while the constraints were read
# A pattern that matches nothing only warns, so the read is captured with tee and every warning counts.
proc check_constraint_matches {stage messages} {
  set warnings [regexp -all -inline -line {^.*(?:WARNING|Warning|ERROR|Error).*$} $messages]
  foreach line $warnings {
    puts "$stage: error: constraint warning: $line"
  }
  if {[llength $warnings] > 0} {
    error "$stage: guard failed on [llength $warnings] constraint warnings"
  }
  puts "$stage: guard passed, every constraint matched its objects"
}

# Fail on a macro that is loose, outside the core, overlapping or off the track grid
proc check_macro_placement {stage} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid_step [[[ord::get_db] getTech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set faults {}
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]

    # Check status and core containment
    if {![$inst isFixed]} {
      lappend faults "$name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }

    # Check the origin and every signal pin against the grids
    lassign [$inst getLocation] x y
    if {$x % $grid_step || $y % $grid_step} {
      lappend faults "$name has its origin off the manufacturing grid"
    }
    set off_track {}
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
      set tracks [$block findTrackGrid $layer]
      set pin [$iterm getBBox]
      if {[$layer getDirection] eq "HORIZONTAL"} {
        set centre [expr {([$pin yMin] + [$pin yMax]) / 2.0}]
        lassign [$tracks getGridPatternY 0] origin count step
      } else {
        set centre [expr {([$pin xMin] + [$pin xMax]) / 2.0}]
        lassign [$tracks getGridPatternX 0] origin count step
      }
      set track [expr {($centre - $origin) / $step}]
      if {$track != floor($track) || $track < 0 || $track >= $count} {
        lappend off_track [$mterm getName]
      }
    }
    if {[llength $off_track] > 0} {
      lappend faults "$name has [llength $off_track] pins off the track grid, such as [lindex $off_track 0]"
    }
  }

  # Check every pair for overlap
  for {set i 0} {$i < [llength $macros]} {incr i} {
    set first [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set second [[lindex $macros $j] getBBox]
      if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax] &&
          [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
        lappend faults "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
      }
    }
  }

  foreach fault $faults {
    puts "$stage: error: $fault"
  }
  if {[llength $faults] > 0} {
    error "$stage: guard failed on [llength $faults] macro placement faults"
  }
  puts "$stage: guard passed, [llength $macros] macros are legally placed"
}

# Fail on a supply pin without a net
proc check_supply_pins {stage} {
  set block [ord::get_db_block]
  set supply_pins {}
  set pin_count 0
  set open {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {![dict exists $supply_pins $master_name]} {
      set names {}
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
          lappend names [$mterm getName]
        }
      }
      dict set supply_pins $master_name $names
    }
    foreach pin_name [dict get $supply_pins $master_name] {
      incr pin_count
      if {[[$inst findITerm $pin_name] getNet] eq "NULL"} {
        lappend open "[$inst getName]/$pin_name"
      }
    }
  }
  if {[llength $open] > 0} {
    puts "$stage: error: [llength $open] of $pin_count supply pins are unconnected, such as [lrange $open 0 4]"
    error "$stage: guard failed on unconnected supply pins"
  }
  puts "$stage: guard passed, all $pin_count supply pins are connected"
}
