# Hand-off views

set source_dir $::env(HANDOFF_SOURCE)
set handoff_dir $::env(HANDOFF_DIR)
set corner $::env(HANDOFF_CORNER)
set_thread_count $::env(THREADS)
read_db $source_dir/6_final.odb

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

# Read the hand-off constraints of this corner and the hand-off parasitics
# The SDC has no port drivers, which a timing model would otherwise count into every arc.
read_sdc $::env(HANDOFF_SDC)
read_spef $handoff_dir/lss_scheduler_$corner.spef

# Write the timing model
write_timing_model $handoff_dir/lss_scheduler_$corner.lib
puts "handoff: wrote $handoff_dir/lss_scheduler_$corner.lib"

# Write the abstract once, with the slow corner
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $handoff_dir/lss_scheduler.lef
  puts "handoff: wrote the LEF in $handoff_dir"
}
