# ----------------------------------------------------------------------------
# extract.tcl : abstract of a routed database
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

set database  [file normalize [flow_env DATABASE $stage_dir/6_final.odb]]
set views_dir [file normalize [flow_env VIEWS $build_dir/views]]
file mkdir $views_dir

# The abstract carries each pin's antenna areas from the routed nets, which
# make checks against the DEF afterwards. The parasitics of the views are
# sign-off's, not extracted here.
read_db $database
write_abstract_lef -bloat_occupied_layers $views_dir/noc_router.lef
