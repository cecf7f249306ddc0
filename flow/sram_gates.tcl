# SRAM clock gates
# Each SRAM's clock pin is driven by a clock gate of its own, the end of the SRAM's own clock branch. The gate
# stands beside the clock pin, in the pin channel, and at least sram_clock_edge_rows rows from the north and
# south core edges, so the gated net is one short wire and the enable comes from logic near the SRAM.

# Return {gate macro} pairs, one for each SRAM, and stop on an SRAM whose clock pin no gate drives alone
proc sram_clock_gates {} {
  set block [ord::get_db_block]
  set pairs {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set net [[$inst findITerm clk] getNet]
    if {$net eq "NULL"} {
      error "sram_gates: the clock pin of [$inst getName] is not connected"
    }
    set gate ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set gate [$iterm getInst]
      }
    }
    if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
      error "sram_gates: the clock pin of [$inst getName] is not driven by a clock gate"
    }
    if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} {
      error "sram_gates: the gated clock of [$inst getName] reaches more than its clock pin"
    }
    lappend pairs $gate $inst
  }
  if {[llength $pairs] == 0} {
    error "sram_gates: the design has no SRAM"
  }
  return $pairs
}

# Return the gate's planned lower-left corner in database units
# It stands 1 um off the SRAM's pin edge, level with the clock pin but a row clear of the edge rows, so that
# legalization cannot move it into them.
proc sram_gate_location {gate macro} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set pin_box [[$macro findITerm clk] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set macro_box [$macro getBBox]
  set width [[$gate getMaster] getWidth]
  if {$pin_x > ([$macro_box xMin] + [$macro_box xMax]) / 2} {
    set x [expr {[$macro_box xMax] + $dbu}]
  } else {
    set x [expr {[$macro_box xMin] - $dbu - $width}]
  }
  set lowest_row [expr {$::sram_clock_edge_rows + 1}]
  set highest_row [expr {([$core yMax] - [$core yMin]) / $row_height - $::sram_clock_edge_rows - 2}]
  set row [expr {min(max(($pin_y - [$core yMin]) / $row_height, $lowest_row), $highest_row)}]
  return [list $x [expr {[$core yMin] + $row * $row_height}]]
}

# Return the rows between an instance and the nearer of the north and south core edges
proc rows_from_core_edge {inst} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set box [$inst getBBox]
  return [expr {min(([$box yMin] - [$core yMin]) / $row_height, ([$core yMax] - [$box yMax]) / $row_height)}]
}
