# Macro moved past the east edge of the core

read_db $::env(DESIGN_DIR)/2_floorplan.odb
source flow/guards.tcl

# Find the first macro
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    break
  }
}

# Shift it by the core width
# A locked instance refuses to move, so it is released for the move and locked again.
lassign [$inst getLocation] x y
set status [$inst getPlacementStatus]
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + [[$block getCoreArea] dx]}] $y
$inst setPlacementStatus $status
check_macro_placement test
