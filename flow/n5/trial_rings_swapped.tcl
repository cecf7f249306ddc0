# Ring copies swapped, a trial of the five-engine floorplan
# Read in place of flow/n5/settings.tcl: copy A, which feeds the engines, stands flush east and copy B,
# which commit reads, stands beside engine 3's store.

source [file join [file dirname [file normalize [info script]]] settings.tcl]
set macro_plan [string map {
  "ring   0 south {after engine_store_3 2.0} east" "ring   1 south {after engine_store_3 2.0} east"
  "ring   1 south flush_east west" "ring   0 south flush_east west"
} $macro_plan]
