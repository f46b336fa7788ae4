# ----------------------------------------------------------------------------
# views.tcl : hand-off abstract and timing view of one corner
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

set corner    [flow_env CORNER slow]
set views_dir [file normalize [flow_env VIEWS $build_dir/views]]
file mkdir $views_dir

# One corner a session, so that no view takes another corner's delays
read_db $stage_dir/6_final.odb
read_corner_liberty $corner

# The top level gives its own drivers, so the view is written from the
# constraints without the driving cells of the block's sign-off.
set view_sdc $views_dir/noc_router_view.sdc
set source [open $sdc_func]
set target [open $view_sdc w]
foreach line [split [read $source] \n] {
  if {![string match "set_driving_cell*" [string trimleft $line]]} {
    puts $target $line
  }
}
close $source
close $target

set ::clock_tree_built 1
read_sdc $view_sdc
read_spef $stage_dir/6_final.spef
write_timing_model -library_name noc_router_$corner $views_dir/noc_router_$cell_corner($corner).lib

# Abstract, written once with the slow view
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/noc_router.lef
}
