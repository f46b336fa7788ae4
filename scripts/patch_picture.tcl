# ----------------------------------------------------------------------------
# patch_picture.tcl : routed change with its patch nets highlighted
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow settings.tcl]

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set die   [$block getDieArea]
set dbu   [$block getDefUnits]
set area  [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]

# Cells and macros only, and the patch nets in the first highlight colour
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
set list [open $::env(NETS)]
foreach name [split [string trim [read $list]] \n] {
  select -type Net -name $name -highlight 0
}
close $list
gui::clear_selections
save_image -area $area -width 1200 [file normalize $::env(IMAGE)]
exit
