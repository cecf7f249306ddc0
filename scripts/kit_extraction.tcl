# Extraction for the routed reports

# Time on the kit's extraction
# The router's extract_parasitics leaves timing on the placement estimates, and its own extraction reads
# paths up to 36 ps slower than OpenROAD's with the kit's rules. The DEF is therefore extracted in a
# separate OpenROAD session, as the hand-off does, and the result is read back into both corners.
set extraction_script [file normalize [file join [file dirname [info script]] handoff_spef.tcl]]
proc read_kit_extraction {def_file spef_file} {
  set ::env(SPEF_DEF) $def_file
  set ::env(SPEF_OUT) $spef_file
  exec openroad -no_init -no_splash -exit -threads $::env(THREADS) $::extraction_script >@ stdout 2>@ stderr
  foreach corner {slow fast} {
    read_spef -corner $corner $spef_file
  }
}
