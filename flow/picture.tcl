# Layout picture

set flow_dir [file dirname [file normalize [info script]]]
set physical_views_only 1
source $flow_dir/platform.tcl

# Read the layout
read_def $::env(PICTURE_DEF)

# Draw cells, macros and pins without the power grid
# A routed layout names the layers to hide, so that its signal wires show.
set hidden_layers {M1 M2 M3 M4 M5 M6 M7 M8 M9}
if {[info exists ::env(PICTURE_HIDDEN_LAYERS)]} {
  set hidden_layers $::env(PICTURE_HIDDEN_LAYERS)
}
set hidden {}
foreach layer $hidden_layers {
  lappend hidden -display_option [list Layers/$layer false]
}
save_image -resolution 0.1 {*}$hidden $::env(PICTURE_PNG)
puts "picture: wrote $::env(PICTURE_PNG)"
