..
   ----------------------------------------------------------------------------
   c8-layout.rst : synthesis, outline and layout of the derivative
   ----------------------------------------------------------------------------

==========================================
Layout of noc_router_c8
==========================================

1 Runs
======

The derivative is the frozen RTL at ``NUM_CONN`` = 8, built in
``build/noc_router_c8`` with the settings file ``flow/noc_router_c8.tcl``
on top of the base's final settings. All figures below come from one run of
each stage on 8 threads at commit 0331288 (the outline frozen, the settings
as committed)::

   make c8-synth c8-place c8-check-floorplan c8-route c8-final c8-gds c8-final-picture THREADS=8

Placement with the floorplan check took 22 seconds, the clock tree and
route 53 seconds, and the final stage with GDS and picture 26 seconds.
The base was rebuilt in the same tree after the settings gained the
derivative's hooks, and its routed DEF and netlist kept their hashes
(570a644ff154 and 8a283f44c56c).

The routed derivative of this run is drawn below (``c8-final-picture``,
reduced by ``make runs/layout_c8.png`` and committed at c18d098). It is 4,157
by 1,191 um, with the base's arrangement: the CPU and DMA SRAMs along the
north edge, the flash and SDRAM SRAMs along the south edge, and the bridge
SRAMs upright at the east end.

.. image:: layout_c8.png
   :width: 900

2 Synthesis and outline
=======================

Synthesis at 8 with the base's script gave the counts below, beside the
base's. Logic cells exclude buffers and ties.

.. table:: Synthesis at 6 and 8

   ====================  ============  ============
   figure                base, 6       derivative
   ====================  ============  ============
   logic cells           47,597        58,412
   buffers               2,091         3,205
   flops                 8,545         9,695
   clock gates           125           165
   all cells             49,705        61,634
   standard cells um2    807,614.9     970,656.7
   slack, synthesis ns   -0.75         -1.41
   ====================  ============  ============

The floorplan stage applies the base's rule to this netlist: a 3.5:1 die,
46% of cells and SRAMs over the core, and margins of 11.52 um and 11.34 um.
With 970,997.9 um2 of cells after tie insertion and 1,250,269.0 um2 of
SRAM it gave the outline below. The rows and sites are frozen in the
derivative's settings, and the floorplan report prints the frozen and the
derived outline side by side, so that a changed netlist shows.

.. table:: Outline of the derivative

   ====================  ======================  ======================
   figure                derivative              base
   ====================  ======================  ======================
   die                   4,157.28 x 1,190.70 um  4,008.48 x 1,145.34 um
   die area              4.950 mm2               4.591 mm2
   core                  4,134.24 x 1,168.02 um  ..
   rows x sites          309 x 8,613             ..
   die aspect            3.491                   3.500
   utilization           46.00%                  46.00%
   north channel         442.70 um               ..
   south channel         295.13 um               ..
   bridge pin zone       147.57 um               ..
   ====================  ======================  ======================

The plan's figure of 4,142.88 by 1,186.92 um came from an older synthesis
at 8 with 956,105 um2 of cells. The current RTL synthesizes to 1.5% more,
so the die is 0.4% longer and taller and its area lies 1.0% below the
outline goal's maximum of 5.0 mm2. The 256x16 macros stay in the edge rows,
because the north edge keeps 443 um free.

3 Placement and global route
============================

The base's final settings were taken unchanged, with the mouth blockages,
padding of the AND-OR fields and the route adjustments of 0.45, 0.45, 0.10
and 0.15 on Metal2 to Metal5. The floorplan check passed all 16 items on the
placed design, with chains of 1,380, 1,379 (six) and 73 flops, the last on
``cfg_clk``.

The placement's congestion estimate ended with 8 tracks over on 8 gcell
edges after 100 rounds, against 384 tracks with the early settings in the
first placement at 8 (run record *First placement of noc_router*). Its
report lists seven edges. Six lie on the vertical layers at x 2,275 to
2,311 um and y 360 to 432 um, just above the SDRAM SRAM row and east of the
south channel, where the queues' ``read_data_q`` words of all five inputs
meet the crossbar at the middle of the band. One lies on a horizontal layer
beside the CPU input's regulators (x 1,152 um, y 670 um). No part of the
band was crowded apart from these single edges, so none of the plan's
remedies for the allocator field was applied.

.. table:: Placement and route

   ===============================  ============  ============
   figure                           base          derivative
   ===============================  ============  ============
   setup WNS, placement, ideal      +0.662 ns     +0.706 ns
   placed area                      2,266,941     2,453,548
   placement congestion estimate    1 track       8 tracks
   first global route, edges        ..            4
   final global route, edges        0             0
   setup WNS, final global route    ..            +0.584 ns
   hold WNS, final global route     ..            +0.028 ns
   router violations                0             0
   antenna nets                     0             0
   wire length, global route um     ..            7,748,151
   final area um2                   2,299,437     2,508,122 (52%)
   ===============================  ============  ============

The global router's final usage by layer is given below. The derivative has
9% more routing resource than the base and 17% more demand.

.. table:: Global route usage by layer

   ======  =========  ===========
   layer   base       derivative
   ======  =========  ===========
   Metal1  5.03%      5.09%
   Metal2  30.53%     32.43%
   Metal3  39.38%     40.67%
   Metal4  19.61%     21.66%
   Metal5  19.51%     20.81%
   ======  =========  ===========

4 Clock tree and SRAM clock advance
===================================

The trunk, the SRAM taps and the tree are built as in the base. The clock
figures of the routed database, each corner timed in a session of its own on
the flow's extraction, are given below.

.. table:: Clock figures, routed

   ================================  ==========  ==========
   figure                            slow        fast
   ================================  ==========  ==========
   clk registers                     9,654       9,654
   clk insertion, mean               2.596 ns    ..
   clk register skew                 0.233 ns    ..
   SRAM advance, least               0.921 ns    0.457 ns
   SRAM advance, most                1.088 ns    0.510 ns
   SRAM ``A_DIN`` hold slack         +0.140 ns   +0.125 ns
   SRAM ``A_ADDR`` hold slack        +0.579 ns   +0.298 ns
   SRAM ``A_WEN`` setup slack        +1.721 ns   +4.882 ns
   SRAM ``B_ADDR`` setup slack       +1.341 ns   +4.737 ns
   ================================  ==========  ==========

The advance holds every SRAM input at both corners, and the write enable
keeps 1.7 ns of setup at slow. The fast corner's insertion and skew are in
``clock_6_final_fast.rpt`` of the build and in the integration notes.

5 Flow timing against sign-off
==============================

The derivative's stages read the flow platform's cell Liberty (revision
0.1.3), which sign-off times with, and every stage sets the cut layers to the
technology LEF's via resistance after the platform's estimate settings. The
final figures of the flow at each corner, each in its own session on the
flow's nominal extraction, are given below beside the whole sign-off run on
the same DEF (run record *Sign-off of noc_router_c8*), with the base's
figures for comparison.

.. table:: Final timing, flow and sign-off

   ======  =====  ==========  ==========  ==========  ==========  ==============
   corner  level  flow setup  sign-off    flow hold   sign-off    setup, flow
                  WNS ns      setup ns    WNS ns      hold ns     less sign-off
   ======  =====  ==========  ==========  ==========  ==========  ==============
   slow    base   +0.528      +0.635      +0.125      +0.241      -0.107
   fast    base   +2.585      +2.688      +0.079      +0.099      -0.103
   slow    c8     +0.734      +0.658      +0.140      +0.174      +0.076
   fast    c8     +2.448      +2.584      +0.103      +0.091      -0.136
   ======  =====  ==========  ==========  ==========  ==========  ==============

At slow the flow now reads setup 0.08 ns above sign-off and hold 0.03 ns
below, where the base's flow read both 0.1 ns below. The sign of the setup
gap turned because the Liberty and via differences are gone and one
difference is left: the flow times its nominal extraction at both corners,
while sign-off takes 12% more capacitance at slow and 12% less at fast. The
fast setup figures are different paths (a flit input at sign-off, an
internal path in the flow) and far from binding. Fast hold agrees within
0.012 ns. The flow is therefore slightly optimistic on slow setup, by less
than the 0.6 ns of margin that both levels keep, and the hold margin of
0.1 ns in repair covers the hold gap.

The hand-off views, which time the scaled corner SPEF of ``flow/extract.tcl``
with the same Liberty in one session a corner, read +0.502 ns of setup at
slow and +0.066 ns of hold at fast, 0.16 and 0.03 ns below sign-off. The
router's extractor finds more capacitance than sign-off's on the same rules,
as in the base.

6 What was not run
==================

- None of the plan's congestion remedies was tried, because the base's
  settings left no overflow at the final global route.
- The flow's figures are from the flow's own extraction, which is not
  corner-scaled. Sign-off's figures are in its own record.
