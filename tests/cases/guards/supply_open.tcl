# Standard cell with its power pin cut

read_db $::env(DESIGN_DIR)/2_floorplan.odb
source flow/guards.tcl

# Find the first standard cell
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst findITerm VDD] ne "NULL"} {
    break
  }
}

# Disconnect its VDD pin
[$inst findITerm VDD] disconnect
check_supply_pins test
