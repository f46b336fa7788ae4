# ----------------------------------------------------------------------------
# noc_router_lp.tcl : settings of the power recovery revision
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

# Rows and sites of the base's outline, so that the revision takes its slot
set frozen_outline        {297 8303}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Synthesis drives every constant pin from one tie cell of each kind, and the
# placer's repair built a buffer tree of about 500 cells behind them across
# the die in the base. Held through global placement, each load gets its
# own tie cell beside it.
set tie_beside_loads      1

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The library's pace aims the leaves at 84 ps. At 130 ps at the slow corner,
# below sign-off's 150 ps at the typical one, the free-running tree drives
# the same sinks with smaller buffers and took 2.9 mW less.
set cts_max_slew          0.13

# At that aim the tree drove the 11 leaf buffers of cfg_clk straight from
# its port, over the kit's fanout limit of 8.
set clock_port_fanout     8

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Sign-off extracts about 12% more capacitance than the stages estimate at
# the slow corner. Setup repair aims 0.10 ns past zero to absorb that.
set setup_margin          0.10
