# ----------------------------------------------------------------------------
# noc_router_f150.tcl : settings of the 150 MHz speed grade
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

# Rows and sites of the base's outline, so that the grade takes its slot
set frozen_outline        {297 8303}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Repair at the shorter period adds about 1% of cells, most of them in the
# crossbar and allocator fields at the middle, where one or two Metal3 edges
# overflowed at the last global route. Those fields' AND-OR cells get two
# sites on each side.
set cell_padding          2

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------

# With the fields spread, the last global route still left one Metal3 edge a
# track short, in the south pin channel in front of the flash port. Metal3
# is eased from 0.45 to 0.40, which the detailed router fills to at most 95%
# at the tightest place.
set route_adjustments     {Metal2 0.45 Metal3 0.40 Metal4 0.10 Metal5 0.15}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Sign-off extracts about 12% more capacitance than the stages estimate at
# the slow corner, which cost the derivative 0.076 ns of setup. Setup repair
# aims 0.10 ns past zero to absorb that.
set setup_margin          0.10

# The placement's repair left one buffer behind a tie cell driving the reset
# pins of flops without a reset across 1.5 mm, at a slew of 2.70 ns at
# sign-off against a limit of 2.51 ns. The timer gives such constant nets no
# slew, so buffers and inverters of tie trees whose nets span more than this
# are given drive 4 after the placement's repair.
set tie_tree_length       400.0
