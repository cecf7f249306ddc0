# Kit and SRAM Liberty of one corner

# read_kit_liberty CORNER ?SEQ_DIR?: SS, TT or FF; SEQ_DIR holds run-time copies of the SEQ files, if given
proc read_kit_liberty {corner {seq_dir ""}} {
  set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  foreach flavor {RVT LVT SLVT} {
    foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
      set file asap7sc7p5t_${group}_${flavor}_${corner}_nldm_$release
      if {$group eq "SEQ" && $seq_dir ne ""} {
        read_liberty $seq_dir/$file
      } else {
        read_liberty $kit/$file
      }
    }
  }
  foreach master {fakeram_256x64 fakeram7_128x64 fakeram7_64x256} {
    read_liberty $kit/$master.lib
  }
}
