..
   ----------------------------------------------------------------------------
   place-first.rst : first floorplans and placements of the full netlist
   ----------------------------------------------------------------------------

==========================================
First placement of noc_router
==========================================

1 Runs
======

Two synthesized netlists were taken through the layout flow to detailed
placement with the functional constraints, at the slow corner with ideal
clocks, as::

   make place THREADS=8

The first was synthesized at ``NUM_CONN`` = 8 (60,330 cells, 956,105 um2 of
standard cells) and the second at ``NUM_CONN`` = 6 (49,705 cells, 807,907 um2).
Timing includes the scan flip-flops, the clock gates, 5% derates and the
setup uncertainty of the constraints. Figures after placement come from wire
estimates, not from routing.

2 Floorplan
===========

The outline is derived from the synthesized area. Its figures for both
netlists are given below.

.. table:: Floorplan figures

   ===============================  ======================  ======================
   figure                           NUM_CONN = 8            NUM_CONN = 6
   ===============================  ======================  ======================
   die                              4,142.88 x 1,186.92 um  4,008.48 x 1,145.34 um
   core                             4,119.84 x 1,164.24 um  3,985.44 x 1,122.66 um
   die aspect                       3.490                   3.500
   starting utilization             46.00 %                 46.00 %
   free north edge (one channel)    428 um                  294 um
   free south edge (channel, pins)  286 + 143 um            196 + 98 um
   256x16 macros upright            no                      no
   ===============================  ======================  ======================

Both outlines leave more than the 225 um of free long edge that the pin
channels need, so the 256x16 macros stay in the rows. An outline with less
is laid out with them upright, which was checked on a smaller stand-in
netlist (644 um free per edge).

3 Bridge column
===============

In the first placement at ``NUM_CONN`` = 8 the bridge column stood one halo
below the north row, and its macros were 10 um apart. Eight read-data pins
of the DMA SRAM above the column then had to reach their loads around it,
and were over the SRAM's load limit::

   g_port[1].u_queue.u_sram_mid.g_256x32.u_macro/B_DOUT[31]    0.06    0.09   -0.02 (VIOLATED)

Centring the column in the band cleared those pins. One more was left on the
eastern bridge SRAM, whose pins faced the back of its neighbour across
10 um. The bridge macros were then spaced 60 um apart, so that each one faces
a pin channel with a row of cells in it. The figures of the three placements
are given below.

.. table:: Bridge column placements at NUM_CONN = 8

   ====================  ========  ========  ==============  ===========  ==============
   column                WNS ns    TNS ns    pins over load  overflow     tightest gcell
   ====================  ========  ========  ==============  ===========  ==============
   under north row       +0.031    0.000     8               305 tracks   100 %
   centred, 10 um gaps   +0.265    0.000     1               362 tracks   99 %
   centred, 60 um gaps   -0.065    -0.156    0               384 tracks   99 %
   ====================  ========  ========  ==============  ===========  ==============

The worst path in all three is the same offer-to-offer path of the grant
loop, whose slack varied by about 0.3 ns between them.

4 Setup repair at placement
===========================

At ``NUM_CONN`` = 6 placement first closed at -0.379 ns. The worst path runs
from a regulator's ``rate_value`` through the token sum (3.0 ns of carry
chain) and the eligibility logic to the allocator's offer register. Its last
gate stands beside the regulator and drives the offer wire across the band::

   1    0.083    1.096    0.861    7.026 ^ _057034_/Y (sg13g2_a22oi_1)

Synthesis sized that gate for a short net. A setup repair pass was added
after the electrical repair, which sizes such drivers and buffers their
wires. The figures before and after are given below.

.. table:: Placement at NUM_CONN = 6 without and with setup repair

   ==============  ========  ========  ===========  ==============  =========
   placement       WNS ns    TNS ns    overflow     tightest gcell  area um2
   ==============  ========  ========  ===========  ==============  =========
   electrical      -0.379    -0.641    75 tracks    92 %            2,262,584
   with setup      +0.843    0.000     60 tracks    92 %            2,255,338
   ==============  ========  ========  ===========  ==============  =========

The repair resized 5,778 cells, removed 2,043 buffers and added 937.

5 Timing
========

The setup slack of the last placement at ``NUM_CONN`` = 6 is given below by
kind of path.

.. table:: Setup slack by path at placement

   ========  ==================================================================
   slack ns  path
   ========  ==================================================================
   +0.843    ``u_allocator.offer[79]`` to ``u_allocator.offer[86]`` (grant loop)
   +0.863    regulator ``rate_value`` to ``u_allocator.offer[83]``
   +0.91     SRAM ``B_DOUT`` to ``read_data_q``, bridge (other ports to 1.06)
   +1.18     output register to ``bridge_tx_*`` (other ports 2.31 to 2.74)
   +1.97     ``bridge_rx_*`` to the link register (other ports 2.17 to 3.30)
   ========  ==================================================================

The SRAM read path holds 0.9 ns with ideal clocks, before the SRAM clock
advance of the specification's section 6. The bridge port paths have the least
slack of the ports, because the bridge pins sit at the east end of the
south edge, away from the crossbar.

6 Congestion
============

Global routing with the flow's layer adjustments ends with the overflow
given below. Every overflowing gcell edge still has free tracks, and no area
is above 92% of what detailed routing can fill.

.. table:: Global route usage at placement, NUM_CONN = 6

   ========  =====  ========  =========
   layer     usage  overflow  max gcell
   ========  =====  ========  =========
   Metal2    39 %   47        2
   Metal3    38 %   0         0
   Metal4    21 %   13        1
   Metal5    17 %   0         0
   ========  =====  ========  =========

The overflow lies in the middle of the band, on the vertical layers, where
the crossbar's words along the strip meet the ports' logic.

7 Checks
========

The floorplan check passes all 16 items on the placed DEF, with 8 chains of
1,211, 1,210, 1,210, 1,211, 1,210, 1,210, 1,210 and 73 flip-flops. It was
seen to fail on three bad inputs.

.. table:: Checks on bad inputs

   ===========================================  ======================================
   input                                        outcome
   ===========================================  ======================================
   placed DEF with ``cpu_rx_data[0]`` east      fails pin sides and east edge, exit 1
   floorplan DEF checked as a placed stage      fails scan chains (not stitched), exit 1
   netlist with one ``A_DLY`` tied low          floorplan stage stops on the tie-off
   ===========================================  ======================================

8 Open items
============

- The placement stage fails its constraint check on 16 unconstrained
  endpoints: ``scan_out[0]`` to ``scan_out[7]`` and the first flip-flop of
  each chain. The functional constraints declare false paths from and to the
  scan ports, which leaves these ends untimed once the chains are stitched.
- The early sign-off run stops reading the placed DEF, because the grid's
  vias use the kit's TopVia1 rule (``viaTop1Array``), which the sign-off
  platform files name otherwise. With the kit's technology and cell LEFs
  given as the platform, the run reads the DEF, passes the exceptions check
  and fails the sdc and constrained checks on port entries and scan-port
  delays.
- On the upright SRAMs, 6 of the 8 narrow supply pins of each net in the
  middle of the macro get no via, because they do not repeat at the strap
  pitch. Each net still reaches every macro through its other pins.
- Hold, the clock tree, IR drop and routing were not run.
