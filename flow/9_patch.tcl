# Functional change on the routed database

set flow_dir [file dirname [file normalize [info script]]]
set design_dir $::env(DESIGN_DIR)
read_db $::env(PATCH_START)
source $flow_dir/platform.tcl
source $flow_dir/settings.tcl
source $flow_dir/guards.tcl
set_platform_limits
set_thread_count $::env(THREADS)
set start_time [clock seconds]
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the constraints with the tree built
estimate_parasitics -placement
set ::clock_tree_built 1
tee -variable sdc_messages [list read_sdc $::env(SDC)]
set_propagated_clock [all_clocks]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Record the start cells and their placement
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [$inst getMaster] [$inst getLocation] [$inst getOrient]]
}
set start_nets [dict create]
foreach net [$block getNets] {
  dict set start_nets [$net getName] 1
}
puts "patch: start database has [dict size $start_cells] cells and [dict size $start_nets] nets"

# Take out the fill and follow the routing from here on
remove_fillers
global_route -start_incremental

# Index the registers and macros by name
# Synthesis keeps a register's name but may end it with another cell type (such as $_SDFFE_PP0P_
# for $_SDFF_PP0_) when it maps the enable differently, so the type is left out of the key, and
# so are the escapes that the database keeps in front of brackets.
proc register_key {name} {
  regsub {\$_[A-Z0-9_]+$} [string map {\\ {}} $name] {} key
  return $key
}
set registers [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]]} {
    set key [register_key [$inst getName]]
    if {[dict exists $registers $key]} {
      error "patch: registers [dict get $registers $key] and [$inst getName] share the name $key"
    }
    dict set registers $key $inst
  }
}
proc find_register {name} {
  set key [register_key $name]
  if {![dict exists $::registers $key]} {
    return NULL
  }
  return [dict get $::registers $key]
}

# Find the nets that the cones read
# A cone reads registers by their data output, which keeps its name across synthesis runs.
source $::env(PATCH_CONE)
set source_nets [dict create]
foreach source $eco_sources {
  lassign $source name kind cell pin
  set inst [find_register $cell]
  if {$inst eq "NULL"} {
    error "patch: the start database has no $kind $cell, which the cones read"
  }
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "eco_[string map {. _ [ _ ] _ $ _} $cell]_$pin"]
    $iterm connect $net
  }
  dict set source_nets $name $net
}
puts "patch: [dict size $source_nets] source nets found"

# Create the cones' cells and nets
set new_cells {}
set touched_nets [dict create]
proc patch_net {name} {
  if {[dict exists $::source_nets $name]} {
    return [dict get $::source_nets $name]
  }
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
  }
  return $net
}
foreach cell $eco_cells {
  lassign $cell name master_name connections
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "patch: no master $master_name for $name"
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin net_name} $connections {
    set net [patch_net $net_name]
    [$inst findITerm $pin] connect $net
    dict set touched_nets [$net getName] 1
  }
  lappend new_cells $inst
}
puts "patch: [llength $new_cells] cells created"

# Move each changed register onto its new cone
set old_nets {}
foreach target $eco_targets {
  lassign $target name pin net_name
  set inst [find_register $name]
  if {$inst eq "NULL"} {
    error "patch: the start database has no register $name"
  }
  set iterm [$inst findITerm $pin]
  set old_net [$iterm getNet]
  if {$old_net ne "NULL"} {
    lappend old_nets [$old_net getName]
    $iterm disconnect
  }
  set net [patch_net $net_name]
  $iterm connect $net
  dict set touched_nets [$net getName] 1
}
puts "patch: [llength $eco_targets] registers moved onto the new cones"

# Remove the gates that nothing reads any more
# Registers, macros, clock cells and the cones' own cells stay, even with no load.
proc net_is_read {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}
set removed_cells {}
set pending $old_nets
while {[llength $pending] > 0} {
  set net [$block findNet [lindex $pending end]]
  set pending [lrange $pending 0 end-1]
  if {$net eq "NULL" || [net_is_read $net]} {
    continue
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL"} {
    if {[llength [$net getITerms]] == 0} {
      odb::dbNet_destroy $net
    }
    continue
  }
  set master [$driver getMaster]
  if {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]] || ![dict exists $start_cells [$driver getName]]} {
    continue
  }
  set dead 1
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [net_is_read [$iterm getNet]]} {
      set dead 0
    }
  }
  if {!$dead} {
    continue
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    set input_net [$iterm getNet]
    if {$input_net ne "NULL" && [$iterm isInputSignal] && [$input_net getSigType] eq "SIGNAL"} {
      lappend inputs $input_net
    }
  }
  lappend removed_cells "[$driver getName] [$master getName]"
  set outputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend outputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $driver
  foreach output $outputs {
    if {[llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
      odb::dbNet_destroy $output
    }
  }
  foreach input_net $inputs {
    dict set touched_nets [$input_net getName] 1
    lappend pending [$input_net getName]
  }
}
puts "patch: [llength $removed_cells] cells of the old cones removed"

# Place the new cells at the mean of what they connect to
# Cells that only reach other new cells take their places once those have one, over a few passes.
set located [dict create]
for {set pass 0} {$pass < 30 && [dict size $located] < [llength $new_cells]} {incr pass} {
  foreach inst $new_cells {
    if {[dict exists $located [$inst getName]]} {
      continue
    }
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} {
          continue
        }
        set name [$neighbour getName]
        if {[dict exists $located $name]} {
          lassign [dict get $located $name] x y
        } elseif {[dict exists $start_cells $name]} {
          lassign [$neighbour getLocation] x y
        } else {
          continue
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {$count > 0} {
      dict set located [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}
if {[dict size $located] < [llength $new_cells]} {
  error "patch: [expr {[llength $new_cells] - [dict size $located]}] new cells reach no placed cell"
}
foreach inst $new_cells {
  $inst setLocation {*}[dict get $located [$inst getName]]
  $inst setPlacementStatus PLACED
}

# Lock every start cell while cells are placed or wires routed
# The router shifts a neighbour by a site to reach a new pin unless that neighbour is locked.
proc hold_start_cells {} {
  set ::held_cells {}
  foreach inst [$::block getInsts] {
    if {[dict exists $::start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend ::held_cells $inst
    }
  }
}
proc release_start_cells {step} {
  foreach inst $::held_cells {
    $inst setPlacementStatus PLACED
  }
  set moved {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::start_cells $name]} {
      lassign [dict get $::start_cells $name] master location orient
      if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
        lappend moved "$name (from $location $orient to [$inst getLocation] [$inst getOrient])"
      }
    }
  }
  if {[llength $moved] > 0} {
    error "patch: $step moved [llength $moved] start cells: [join [lrange $moved 0 9] {, }]"
  }
}
proc legalize_new_cells {} {
  hold_start_cells
  detailed_placement
  release_start_cells legalization
  check_placement -verbose
}
legalize_new_cells
global_connect
global_route -end_incremental
puts "patch: cones placed after [expr {[clock seconds] - $start_time}] s"

# Route the changed nets
proc route_changes {report} {
  hold_start_cells
  detailed_route -output_drc $report -bottom_routing_layer [lindex $::signal_layers 0] \
    -top_routing_layer [lindex $::signal_layers 1] -droute_time_limit $::route_time_limit -verbose 1
  set violations 0
  if {[file exists $report]} {
    set channel [open $report]
    set violations [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
  }
  release_start_cells routing
  if {$violations > 0} {
    error "patch: $violations router violations remain, listed in $report"
  }
}
route_changes $design_dir/9_patch_drc.rpt
puts "patch: rerouted after [expr {[clock seconds] - $start_time}] s"

# Time the patched layout on extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set_case_analysis 0 [get_ports scan_en]
report_worst_slack -max
report_worst_slack -min
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
puts [format "patch: before repair, setup %.1f ps, hold %.1f ps" $setup_slack $hold_slack]
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded

# Repair only what the change broke
# Every start cell and every start net that the change left alone is held, so that repair
# reaches only the cones, their loads and the nets they read. Start cells are also locked,
# because repair legalizes what it sizes and would otherwise shift a neighbour.
set kept_cells {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    lappend kept_cells [$inst getName]
  }
}
set kept_nets {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $start_nets $name] && ![dict exists $touched_nets $name] && [$net getSigType] eq "SIGNAL"} {
    lappend kept_nets $name
  }
}
set_dont_touch [get_cells $kept_cells]
set_dont_touch [get_nets $kept_nets]
set cells_before [llength [$block getInsts]]
global_route -start_incremental
hold_start_cells
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
release_start_cells repair
check_placement -verbose
global_connect
global_route -end_incremental
unset_dont_touch [get_cells $kept_cells]
unset_dont_touch [get_nets $kept_nets]
set repair_cells [expr {[llength [$block getInsts]] - $cells_before}]
puts "patch: repair added $repair_cells cells after [expr {[clock seconds] - $start_time}] s"
route_changes $design_dir/9_patch_repair_drc.rpt
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
report_worst_slack -max
report_worst_slack -min
report_tns
puts [format "patch: after repair, setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
write_db $design_dir/9_patch.odb

# List what changed
set added {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    lappend added "$name [[$inst getMaster] getName]"
  } elseif {[lindex [dict get $start_cells $name] 0] ne [$inst getMaster]} {
    lappend resized "$name [[lindex [dict get $start_cells $name] 0] getName] [[$inst getMaster] getName]"
  }
}
set channel [open $design_dir/9_patch_changes.txt w]
foreach line $added {
  puts $channel "added $line"
}
foreach line $removed_cells {
  puts $channel "removed $line"
}
foreach line $resized {
  puts $channel "resized $line"
}
close $channel
puts "patch: [llength $added] cells added, [llength $removed_cells] removed, [llength $resized] resized"

# Fill the rows
filler_placement $fill_cells
check_placement -verbose
global_connect

# Run the layout guards
check_constraint_matches patch $sdc_messages
check_unconstrained_endpoints patch
check_macro_placement patch
check_supply_pins patch

# Save the database, netlist and constraints
write_db $design_dir/6_final.odb
write_def $design_dir/6_final.def
write_verilog -remove_cells [concat [list $tap_master] $fill_cells] $design_dir/6_final.v
write_sdc -no_timestamp $design_dir/6_final.sdc
puts "patch: saved $design_dir/6_final.odb after [expr {[clock seconds] - $start_time}] s"

# Report on extracted wires, setup at the slow corner and hold at the fast one
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
report_design_area
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew}
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew}
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Draw the routed layout
set env(PICTURE_DEF) $design_dir/6_final.def
set env(PICTURE_PNG) $design_dir/6_final.png
set env(PICTURE_HIDDEN_LAYERS) {M8 M9}
set env(QT_QPA_PLATFORM) offscreen
exec openroad -no_init -exit $flow_dir/picture.tcl >@ stdout 2>@ stderr
