# ----------------------------------------------------------------------------
# noc_router_c8.tcl : settings of the eight-connection derivative
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------------

# The stages time with the cell Liberty that sign-off reads, and extraction
# takes the technology LEF's via resistance.
set signoff_lib_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
foreach corner {slow typ fast} {
  set liberty($corner) [list $signoff_lib_dir/sg13g2_stdcell_$cell_corner($corner).lib]
  foreach sram $srams {
    lappend liberty($corner) $sram_dir/lib/${sram}_$sram_corner($corner).lib
  }
}
set via_resistance lef

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Rows and sites of the outline that the base's rule gave for the first
# synthesis at eight connections (970,998 um2 of cells), frozen
set frozen_outline        {309 8613}
