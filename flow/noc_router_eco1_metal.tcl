# ----------------------------------------------------------------------------
# noc_router_eco1_metal.tcl : settings of the metal-only backlog promotion
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------------

# The change's stages time with the cell Liberty that sign-off reads, and
# extraction takes the technology LEF's via resistance.
set signoff_lib_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
foreach corner {slow typ fast} {
  set liberty($corner) [list $signoff_lib_dir/sg13g2_stdcell_$cell_corner($corner).lib]
  foreach sram $srams {
    lappend liberty($corner) $sram_dir/lib/${sram}_$sram_corner($corner).lib
  }
}
set via_resistance lef

# ----------------------------------------------------------------------------
# Patch routing
# ----------------------------------------------------------------------------

# Patch nets are routed on Metal2 to Metal5 with every other net held, and
# the long runs are pushed to the upper layers.
set patch_layer_min       Metal1
set patch_layer_max       Metal5
set patch_adjustments     {Metal2 0.6 Metal3 0.6 Metal4 0.1 Metal5 0.1}
set patch_spacing         *2
set release_rounds        2
