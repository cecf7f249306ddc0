# Macro nudged off the track grid

read_db $::env(DESIGN_DIR)/2_floorplan.odb
source flow/guards.tcl

# Find the first macro
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    break
  }
}

# Lower it by 5 nm, a tenth of a track, which keeps it inside the core and clear of the others
# A locked instance refuses to move, so it is released for the move and locked again.
lassign [$inst getLocation] x y
set status [$inst getPlacementStatus]
$inst setPlacementStatus PLACED
$inst setLocation $x [expr {$y - 5 * [$block getDbUnitsPerMicron] / 1000}]
$inst setPlacementStatus $status
check_macro_placement test
