# Extracted parasitics of the routed block

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(THREADS)

# Read the routed DEF on the kit's LEF
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach master {fakeram_256x64 fakeram7_128x64 fakeram7_64x256} {
  read_lef $platform_dir/lef/$master.lef
}
read_def $::env(SPEF_DEF)

# Give the cuts the kit's via resistances in ohms, as its setRC.tcl lists them, because its LEF has none
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# Extract with the kit's one set of rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(SPEF_OUT)
puts "handoff_spef: wrote $::env(SPEF_OUT)"
