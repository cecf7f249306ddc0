# Synthesis of the scheduler

set design_dir $env(DESIGN_DIR)
set reports $design_dir/synth
file mkdir $reports

# Read the slow corner, macros last
puts "synth: reading [llength $env(LIB_FILES)] Liberty files"
foreach lib $env(LIB_FILES) {
    read_liberty $lib
}
read_lef {*}$env(LEF_FILES)

# Bar every cell that the approved list removed
set channel [open $env(DONT_USE)]
set banned [split [string trim [read $channel]] "\n"]
close $channel
puts "synth: barring [llength $banned] cells"
set_dont_use $banned

set_thread_count $env(THREADS)

# Name the resets
set_reset_inputs {core_rst_n cfg_rst_n}

# Keep register names and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the RTL
# A top that sets its own engine count, such as the five-engine derivative's, is read with ENGINES empty.
set top $env(TOP)
set parameters {}
if {$env(ENGINES) ne ""} {
    set parameters [list -parameter ENGINES=$env(ENGINES)]
}
puts "synth: reading [llength $env(RTL_FILES)] RTL files, top $top, ENGINES=$env(ENGINES)"
read_rtl -top $top {*}$parameters {*}$env(RTL_FILES)
if {[info exists env(KEEP_MODULES)] && $env(KEEP_MODULES) ne ""} {
    set_keep_hierarchy {*}$env(KEEP_MODULES)
}
link_design

# Keep every clock gate, also one whose enable is constant
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
puts "synth: keeping [llength $gates] clock gates"
if {[llength $gates]} {
    set_dont_touch $gates
}

read_sdc -read_dir /opt/signoff $env(SDC)

# Build, keeping the inner stages that guide the equivalence check
puts "synth: synthesizing"
synthesize -stages $reports/stages

# Report
report_results
report_results > $reports/results.txt
report_cell_usage > $reports/cells.txt
report_design_area > $reports/area.txt
report_estimate > $reports/estimate.txt
report_checks -path_count 20 > $reports/timing.txt
report_check_types > $reports/electrical.txt
report_self_check > $reports/self_check.txt

write_netlist $design_dir/1_synth.v
puts "synth: wrote $design_dir/1_synth.v"
