# ------------------------------------------------------------------------------
# image.tcl    Picture of the placed or routed design
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

set stage [expr {[info exists ::env(IMAGE_STAGE)] ? $::env(IMAGE_STAGE) : "4_place"}]
set image [expr {[info exists ::env(IMAGE_FILE)] ? $::env(IMAGE_FILE) : "$flow_dir/placed.png"}]

read_db $flow_dir/$stage.odb

# The picture needs an area and a width, or saving fails without a display
set die [[ord::get_db_block] getDieArea]
set size [ord::dbu_to_microns [$die dx]]
gui::fit
gui::set_display_controls "Misc/Instances/Names" visible false
if {$stage eq "4_place"} {
  gui::set_display_controls "Nets/Signal" visible false
}

# Congestion map of a fresh global route, as the flow routes
if {[info exists ::env(IMAGE_CONGESTION)]} {
  set_routing_layers -signal [join $route_layers -] -clock [join $route_layers -]
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -congestion_iterations 50 -allow_congestion
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/*" visible false
  gui::set_heatmap Routing rebuild
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
}
save_image -area [list 0 0 $size $size] -width 800 $image
exit
