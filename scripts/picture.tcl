# ----------------------------------------------------------------------------
# picture.tcl : layout picture of a placed or routed DEF
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow settings.tcl]

set def   [flow_env DEF $stage_dir/3_place.def]
set image [file normalize [flow_env IMAGE $stage_dir/layout.png]]

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $def

# The whole die, 1200 pixels wide unless PICTURE_WIDTH gives another width
# Without -area the image is drawn at full resolution and is not written.
set block [ord::get_db_block]
set die   [$block getDieArea]
set dbu   [$block getDefUnits]
set area  [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
# Routing layers are shown for a routed design, without the rails and straps
if {[flow_env PICTURE_LAYERS 0]} {
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Layers/Metal1" visible false
  gui::set_display_controls "Layers/TopMetal1" visible false
} else {
  gui::set_display_controls "Layers/*" visible false
}
gui::set_display_controls "Instances/Physical/*" visible false
save_image -area $area -width [flow_env PICTURE_WIDTH 1200] $image
exit
