# ----------------------------------------------------------------------------
# congestion_picture.tcl : routing congestion map of a clock-tree DEF
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow settings.tcl]

set def   [flow_env DEF $stage_dir/4_cts.def]
set image [file normalize [flow_env IMAGE $stage_dir/congestion.png]]

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $def

# Global route
# The route must not stop on overflow, because the map matters most there.
set_routing_layers -signal $signal_layer_min-$signal_layer_max \
  -clock $clock_layer_min-$clock_layer_max
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations $congestion_iterations -allow_congestion -verbose

# Heat map over the whole die
set block [ord::get_db_block]
set die   [$block getDieArea]
set dbu   [$block getDefUnits]
set area  [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
save_image -area $area -width [flow_env PICTURE_WIDTH 1200] $image
exit
