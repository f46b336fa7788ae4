# ----------------------------------------------------------------------------
# noc_router_ts.tcl : settings of the arrival-stamp revision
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

# Rows and sites derived from the revision's synthesis at its RTL freeze
set frozen_outline        {344 9608}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Each input's stamp memory stands upright in the band, pins toward the
# middle of the band, where its regulators and the allocator lie. At centre
# it stands on the band's centre line. At edge it stands against the pin
# channel in front of its own row, and the bridge's against the south one,
# which keeps the centre line free for the crossbar and the grant loop.
set stamp_placement       centre

# The signal pins of a row face the band along its whole length. Where a
# stamp memory stands in front of them, the pins over its width and halos
# turn aside on Metal3, so the channel is sized for those tracks at the
# share of Metal3 that global routing leaves.
set stamp_channel_layer   Metal3

# Room kept in x between two stamp memories, beyond their halos, for the
# regulators in front of the pins of one of them
set stamp_regulator_room  180.0

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Synthesis drives every constant pin from one tie cell of each kind, and the
# placer's repair built a buffer tree of about 500 cells behind them across
# the die in the base. Held through global placement, each load gets its
# own tie cell beside it.
set tie_beside_loads      1

# Router reset tree
# In the power recovery revision the reset was left to repair, which chained
# 30 buffers and took 6.18 ns of the 7.5 ns bound in shift mode. The revision
# builds it after global placement, as a trunk from the synchroniser at the
# west end along the band, each trunk buffer feeding the branches of its own
# stretch.
set reset_trunk_pitch     400.0
set reset_trunk_cell      sg13g2_buf_16
set reset_fanout          8

# Leaves take drive 2 and every branch above them drive 8. Behind drive 4 a
# sparse group of leaves spread over 450 um was open to noise coupled from
# switching neighbours, which an asynchronous reset must not see.
set reset_branch_cells    {sg13g2_buf_2 sg13g2_buf_8}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The library's pace aims the leaves at 84 ps. At 130 ps at the slow corner,
# below sign-off's 150 ps at the typical one, the free-running tree drives
# the same sinks with smaller buffers.
set cts_max_slew          0.13
set clock_port_fanout     8

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Sign-off extracts about 12% more capacitance than the stages estimate at
# the slow corner. Setup repair aims 0.10 ns past zero to absorb that.
set setup_margin          0.10

# ----------------------------------------------------------------------------
# Final
# ----------------------------------------------------------------------------

# Sign-off's layout check found two Metal1 spacing faults on this net, at a
# patch that the router had left beside a via and that its own check passed.
# Routed again on the routed database, the net passes both checks.
set reroute_nets          {_005576_}
