# ASAP7 platform views

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set macro_masters {fakeram_256x64 fakeram7_128x64 fakeram7_64x256}

# Read technology and cell LEFs unless a database is loaded
set platform_lefs [list $platform_dir/lef/asap7_tech_1x_201209.lef]
foreach flavor {R L SL} {
  lappend platform_lefs $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach master $macro_masters {
  lappend platform_lefs $platform_dir/lef/$master.lef
}
if {[[ord::get_db] getTech] eq "NULL"} {
  foreach lef $platform_lefs {
    read_lef $lef
  }
}

# Stop here for a session that only draws
if {[info exists ::physical_views_only]} {
  return
}

# Read Liberty, slow corner for setup and fast corner for hold
define_corners slow fast
foreach {corner process} {slow SS fast FF} {
  foreach flavor {RVT LVT SLVT} {
    foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${flavor}_${process}_nldm_$release
    }
  }
  # The SRAMs ship a typical view only, so it serves both corners.
  foreach master $macro_masters {
    read_liberty -corner $corner $lib_dir/$master.lib
  }
}

# Apply the approved list and wire parasitics once a design is linked
proc set_platform_limits {} {
  set approved_file $::env(APPROVED)
  if {![file readable $approved_file]} {
    error "platform: approved cell list $approved_file is missing"
  }
  set approved [dict create]
  set list_file [open $approved_file]
  foreach line [split [read $list_file] "\n"] {
    set name [string trim $line]
    if {$name ne "" && ![string match "#*" $name]} {
      dict set approved $name 1
    }
  }
  close $list_file
  set banned {}
  foreach cell [get_lib_cells */*] {
    set name [get_name $cell]
    if {![dict exists $approved $name] && $name ni $::macro_masters} {
      lappend banned $cell
    }
  }
  set_dont_use $banned
  puts "platform: [dict size $approved] approved cells, [llength $banned] library cells set dont_use"

  # Set layer parasitics (ohm/um, pF/um)
  # M1 gets a token capacitance because the platform's fit for it came out negative.
  foreach {layer resistance capacitance} {
    M1 7.04175e-02 1e-10
    M2 4.62311e-02 1.84542e-01
    M3 3.63251e-02 1.53955e-01
    M4 2.03083e-02 1.89434e-01
    M5 1.93005e-02 1.71593e-01
    M6 1.18619e-02 1.76146e-01
    M7 1.25311e-02 1.47030e-01
  } {
    set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
  }
  # Give M8 and M9 the extraction rules' resistance, which the platform leaves out, so the grid can be analysed.
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
  foreach {via resistance} {V1 1.72e-02 V2 1.72e-02 V3 1.72e-02 V4 1.18e-02 V5 1.18e-02 V6 8.2e-03 V7 8.2e-03 V8 6.3e-03} {
    set_layer_rc -via $via -resistance $resistance
  }
  set_wire_rc -signal -resistance 3.23151e-02 -capacitance 1.73323e-01

  # Price clock wires as M5, where the tree runs, not at the platform's average.
  set_wire_rc -clock -layer M5
}
