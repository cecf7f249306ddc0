# Macro moved onto another

read_db $::env(DESIGN_DIR)/2_floorplan.odb
source flow/guards.tcl

# Find the macros
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# Put the second macro at the origin of the first
# A locked instance refuses to move, so it is released for the move and locked again.
set inst [lindex $macros 1]
set status [$inst getPlacementStatus]
$inst setPlacementStatus PLACED
$inst setLocation {*}[[lindex $macros 0] getLocation]
$inst setPlacementStatus $status
check_macro_placement test
