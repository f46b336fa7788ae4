..
   ----------------------------------------------------------------------------
   place-first.rst : first floorplan and placement of the full netlist
   ----------------------------------------------------------------------------

==========================================
First placement of noc_router
==========================================

1 Run
=====

The synthesized netlist at ``NUM_CONN`` = 8 (60,330 cells, 956,105 um2 of
standard cells) was taken through the layout flow to detailed placement with
the functional constraints, at the slow corner with ideal clocks, as::

   make place THREADS=8

Timing includes the scan flip-flops, the clock gates, 5% derates and the
setup uncertainty of the constraints. Figures after placement come from wire
estimates, not from routing.

2 Floorplan
===========

The outline is derived from the synthesized area. Its figures are given
below.

.. table:: Floorplan figures

   ===============================  ======================
   figure                           value
   ===============================  ======================
   die                              4,142.88 x 1,186.92 um
   core                             4,119.84 x 1,164.24 um
   die aspect                       3.490
   starting utilization             46.00 %
   free north edge (one channel)    428 um
   free south edge (channel, pins)  286 + 143 um
   256x16 macros upright            no
   ===============================  ======================

The long edges leave 428 um free with every macro lying, more than the
225 um that the pin channels need, so the 256x16 macros stay in the rows.
An outline with less than 225 um free is laid out with them upright, which
was checked on a smaller stand-in netlist (644 um free per edge).

3 Bridge column
===============

In the first placement the bridge column stood one halo below the north
row, and its macros were 10 um apart. Eight read-data pins of the DMA SRAM
above the column then had to reach their loads around it, and were over the
SRAM's load limit::

   g_port[1].u_queue.u_sram_mid.g_256x32.u_macro/B_DOUT[31]    0.06    0.09   -0.02 (VIOLATED)

Centring the column in the band cleared those pins. One more was left on the
eastern bridge SRAM, whose pins faced the back of its neighbour across
10 um. The bridge macros were then spaced 60 um apart, so that each one faces
a pin channel with a row of cells in it. The figures of the three placements
are given below.

.. table:: Bridge column placements

   ====================  ========  ========  ==============  ===========  ==============
   column                WNS ns    TNS ns    pins over load  overflow     tightest gcell
   ====================  ========  ========  ==============  ===========  ==============
   under north row       +0.031    0.000     8               305 tracks   100 %
   centred, 10 um gaps   +0.265    0.000     1               362 tracks   99 %
   centred, 60 um gaps   -0.065    -0.156    0               384 tracks   99 %
   ====================  ========  ========  ==============  ===========  ==============

The worst path in all three is the same offer-to-offer path of the grant
loop, whose slack varied by about 0.3 ns between them.

4 Timing
========

Setup slack after the last placement is -0.065 ns (TNS -0.156 ns), against
-0.375 ns set for this stage. The paths by kind are listed below.

.. table:: Setup slack by path at placement

   ========  ===================================================================
   slack ns  path
   ========  ===================================================================
   -0.065    ``u_allocator.offer[12]`` to ``u_allocator.offer[138]`` (grant loop)
   +0.196    ``u_allocator.offer[50]`` to ``u_allocator.offer[148]``
   +0.62     SRAM ``B_DOUT`` to ``read_data_q``, SDRAM (other ports up to 0.72)
   +1.16     output register to ``bridge_tx_*`` (other ports 2.23 to 2.78)
   +1.39     ``bridge_rx_*`` to the link register (other ports 2.13 to 3.46)
   ========  ===================================================================

The grant-loop path spends about 4.3 ns in logic and about 2.7 ns in wires
and their buffers: the offer register drives 0.115 pF across the band
(0.60 ns), and a ``nand4_1`` drives 0.049 pF with a 0.9 ns slew (0.84 ns).
Timing repair, which does not run at this stage, is expected to size that
gate. The first load of each SRAM read pin lies a median of 40 to 232 um
from the pin and at most 275 um, because the placer pulls the read
registers toward the crossbar. The SRAM clock advance of the
specification's section 6 is meant to cover this path.

5 Congestion
============

Global routing with the flow's layer adjustments ends with the overflow
given below. Every overflowing gcell edge still has free tracks, and no area
is above what detailed routing can fill.

.. table:: Global route usage at placement

   ========  =====  ========  ========
   layer     usage  overflow  max gcell
   ========  =====  ========  ========
   Metal2    40 %   271       3
   Metal3    39 %   55        2
   Metal4    23 %   52        2
   Metal5    18 %   6         1
   ========  =====  ========  ========

The overflow lies in the middle of the band, on the vertical layers, where
the crossbar's words along the strip meet the ports' logic.

6 Checks
========

The floorplan check passes all 16 items on the placed DEF, with 8 chains of
1,375, 1,375, 1,374, 1,375, 1,374, 1,375, 1,374 and 73 flip-flops. It was
seen to fail on three bad inputs.

.. table:: Checks on bad inputs

   ===========================================  =====================================
   input                                        outcome
   ===========================================  =====================================
   placed DEF with ``cpu_rx_data[0]`` east      fails pin sides and east edge, exit 1
   floorplan DEF checked as a placed stage      fails scan chains (not stitched), exit 1
   netlist with one ``A_DLY`` tied low          floorplan stage stops on the tie-off
   ===========================================  =====================================

7 Open items
============

- The placement stage fails its constraint check on 16 unconstrained
  endpoints: ``scan_out[0]`` to ``scan_out[7]`` and the first flip-flop of
  each chain. The functional constraints declare false paths from and to the
  scan ports, which leaves these ends untimed once the chains are stitched.
- The early sign-off run stops reading the placed DEF, because the grid's
  vias use the kit's TopVia1 rule (``viaTop1Array``), which the sign-off
  platform files name otherwise. With the kit's technology and cell LEFs
  given as the platform, the run reads the DEF and fails only in the sdc,
  constrained and exceptions checks of the constraints.
- Hold, the clock tree, IR drop and routing were not run.
