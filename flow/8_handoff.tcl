# Hand-off views

set design_dir $::env(DESIGN_DIR)
set handoff_dir $::env(HANDOFF_DIR)
set corner $::env(HANDOFF_CORNER)
set_thread_count $::env(THREADS)
read_db $design_dir/6_final.odb

# Read Liberty for this corner alone
# One corner a session, because with several loaded every timing view takes the slow corner's clock-to-output.
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set process [dict get {slow SS typical TT fast FF} $corner]
foreach flavor {RVT LVT SLVT} {
  foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${process}_nldm_$release
  }
}
foreach master {fakeram_256x64 fakeram7_128x64 fakeram7_64x256} {
  read_liberty $platform_dir/lib/NLDM/$master.lib
}

# Read the constraints and the extracted wires
# The view's SDC leaves out the port drivers, which a timing model would otherwise count into every arc.
set ::clock_tree_built 1
read_sdc $handoff_dir/lss_scheduler.sdc
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
# Read the wires back, so the timing model sees them
write_spef $handoff_dir/lss_scheduler_$corner.spef
read_spef $handoff_dir/lss_scheduler_$corner.spef

# Write the timing model
write_timing_model $handoff_dir/lss_scheduler_$corner.lib
puts "handoff: wrote $handoff_dir/lss_scheduler_$corner.lib"

# Write the abstract once, with the slow corner
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $handoff_dir/lss_scheduler.lef
  puts "handoff: wrote the LEF in $handoff_dir"
}
