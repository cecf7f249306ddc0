# Metal-only change on the spare cells

set flow_dir [file dirname [file normalize [info script]]]
set base_dir $::env(ECO_BASE_DIR)
set design_dir $::env(DESIGN_DIR)
read_db $base_dir/6_final.odb
source $flow_dir/platform.tcl
source $flow_dir/settings.tcl
source $flow_dir/guards.tcl
source $flow_dir/../scripts/kit_extraction.tcl
set_platform_limits
set_thread_count $::env(THREADS)
set start_time [clock seconds]
set block [ord::get_db_block]

# Read the constraints with the tree built
estimate_parasitics -placement
set ::clock_tree_built 1
tee -variable sdc_messages [list read_sdc $::env(SDC)]
set_propagated_clock [all_clocks]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Count the cells, so that the change can be seen to keep them
proc cell_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}
set places_before [cell_places]

# Read the change list
# Each line either creates a net or moves one instance pin onto a net. Names are those of the database.
set channel [open $::env(ECO_CHANGES)]
set lines [split [read $channel] "\n"]
close $channel
global_route -start_incremental
set touched [dict create]
set created 0
set moved 0
foreach line $lines {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set fields [regexp -all -inline {\S+} $line]
  switch -- [lindex $fields 0] {
    net {
      if {[llength $fields] != 2 || [$block findNet [lindex $fields 1]] ne "NULL"} {
        error "eco: cannot create the net in '$line'"
      }
      odb::dbNet_create $block [lindex $fields 1]
      incr created
    }
    connect {
      if {[llength $fields] != 4} {
        error "eco: cannot parse '$line'"
      }
      lassign $fields - inst_name pin_name net_name
      set inst [$block findInst $inst_name]
      set net [$block findNet $net_name]
      if {$inst eq "NULL" || $net eq "NULL"} {
        error "eco: no instance or net for '$line'"
      }
      set iterm [$inst findITerm $pin_name]
      if {$iterm eq "NULL"} {
        error "eco: [$inst getName] has no pin $pin_name"
      }
      # Spares are dont_touch to keep them from repair, which also bars moving their pins
      set kept [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      set old_net [$iterm getNet]
      if {$old_net ne "NULL"} {
        dict set touched [$old_net getName] $old_net
        $iterm disconnect
      }
      $iterm connect $net
      $inst setDoNotTouch $kept
      dict set touched [$net getName] $net
      incr moved
    }
    default {
      error "eco: cannot parse '$line'"
    }
  }
}
puts "eco: $created nets created, $moved pins moved, [dict size $touched] nets touched"

# Route the touched nets again, and only those
# Their old wires are removed, so the router sees them as new nets, while every other wire stays.
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $design_dir/9_eco_drc.rpt -bottom_routing_layer [lindex $signal_layers 0] \
  -top_routing_layer [lindex $signal_layers 1] -droute_time_limit $route_time_limit -verbose 1
set violations 0
if {[file exists $design_dir/9_eco_drc.rpt]} {
  set report [open $design_dir/9_eco_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
}
if {$violations > 0} {
  error "eco: $violations router violations after the change, see $design_dir/9_eco_drc.rpt"
}
puts "eco: routed with no router violations after [expr {[clock seconds] - $start_time}] s"

# Check that no cell was added, removed, moved, resized or swapped
set places_after [cell_places]
set changed 0
dict for {name place} $places_before {
  if {![dict exists $places_after $name] || [dict get $places_after $name] ne $place} {
    puts "eco: error: $name changed from $place"
    incr changed
  }
}
if {$changed > 0 || [dict size $places_after] != [dict size $places_before]} {
  error "eco: $changed cells changed and [expr {[dict size $places_after] - [dict size $places_before]}] were added"
}

# Run the layout guards
check_constraint_matches eco $sdc_messages
check_unconstrained_endpoints eco
check_macro_placement eco
check_supply_pins eco

# Save the database, netlist and constraints
write_db $design_dir/6_final.odb
write_def $design_dir/6_final.def
write_verilog -remove_cells [concat [list $tap_master] $fill_cells] $design_dir/6_final.v
write_sdc -no_timestamp $design_dir/6_final.sdc
puts "eco: saved $design_dir/6_final.odb after [expr {[clock seconds] - $start_time}] s"

# Report on extracted wires, setup at the slow corner and hold at the fast one
read_kit_extraction $design_dir/6_final.def $design_dir/6_final.spef
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew}
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew}
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Draw the changed layout
set env(PICTURE_DEF) $design_dir/6_final.def
set env(PICTURE_PNG) $design_dir/6_final.png
set env(PICTURE_HIDDEN_LAYERS) {M8 M9}
set env(QT_QPA_PLATFORM) offscreen
exec openroad -no_init -exit $flow_dir/picture.tcl >@ stdout 2>@ stderr
