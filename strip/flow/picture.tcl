# ----------------------------------------------------------------------------
# picture.tcl : pictures of the strip's cells, wires or congestion
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

set def   [flow_env DEF $stage_dir/3_place.def]
set image [file normalize [flow_env IMAGE $stage_dir/layout.png]]
set kind  [flow_env PICTURE_KIND cells]

read_views
read_def $def

# The whole die unless PICTURE_AREA gives x0 y0 x1 y1 in microns. Without
# -area the image is drawn at full resolution and is not written.
set block [ord::get_db_block]
set die   [$block getDieArea]
set area  [flow_env PICTURE_AREA [list 0 0 [um [$die xMax]] [um [$die yMax]]]]

switch $kind {
  congestion {
    # The route must not stop on overflow, because the map matters most there.
    # The map needs the demand alone, so the route ends after a few rounds of
    # repair: each round took about 40 s on a congested strip in this session.
    set_routing_layers -signal $signal_layer_min-$signal_layer_max \
      -clock $clock_layer_min-$clock_layer_max
    foreach {layer adjustment} $route_adjustments {
      set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -congestion_iterations 5 -allow_congestion -verbose
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Instances/StdCells/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  }
  routed {
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Layers/Metal1" visible false
    gui::set_display_controls "Layers/TopMetal1" visible false
    gui::set_display_controls "Layers/TopMetal2" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
  }
  default {
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
  }
}
save_image -area $area -width [flow_env PICTURE_WIDTH 1600] $image
exit
