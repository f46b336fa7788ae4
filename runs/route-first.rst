..
   ----------------------------------------------------------------------------
   route-first.rst : first clock tree, route and GDS of noc_router
   ----------------------------------------------------------------------------

==========================================
First routed layout of noc_router
==========================================

1 Run
=====

The netlist synthesized at ``NUM_CONN`` = 6 was taken from the floorplan to
the merged GDS with the functional constraints, as::

   make final gds final-picture cts THREADS=8

Spare cells, the clock tree, repair at the slow and fast corners, routing,
fill and the GDS merge are new in this run. Timing at each stage uses the
wire estimate of that stage. The final figures come from an extraction with
the platform's rules, and the clock figures time one corner a session. The
run times of the stages are given below. The whole run took 1 minute 47
seconds on 8 threads.

.. table:: Stage run times

   ================================  ========
   stage                             time s
   ================================  ========
   floorplan, macros, pins, grid     2
   placement                         13
   clock tree and repair             18
   route (detailed route 30 s)       37
   final outputs and extraction      4
   clock report on extraction        7
   GDS merge                         13
   ================================  ========

2 Results
=========

The figures of the run at each stage are given below. Placement is timed
with ideal clocks and the later stages with the built tree, at both corners
in one session.

.. table:: Figures by stage

   ===========================  =========  ========  =========  ========  ==========  ===========
   stage                        setup WNS  setup     hold WNS   overflow  router      area um2
                                ns         TNS ns    ns         edges     violations  (use)
   ===========================  =========  ========  =========  ========  ==========  ===========
   placement                    +0.662     0.000     ..         0         ..          2,266,941
                                                                                      (50.7 %)
   clock tree and repair        +0.730     0.000     +0.083     ..        ..          ..
   first global route           +0.332     0.000     +0.010     0         ..          ..
   hold repair                  +0.332     0.000     +0.100     ..        ..          ..
   final global route           +0.070     0.000     +0.060     0         ..          ..
   detailed route, extracted    +0.528     0.000     +0.079     ..        0           2,299,437
                                                                                      (51.4 %)
   ===========================  =========  ========  =========  ========  ==========  ===========

Standard cells take 1,049,168 um2 of the final area and the SRAMs
1,250,269 um2. The design holds 63,022 instances apart from 163,930 fill
cells, among them 1,518 clock buffers from the tree builder, 546 hold
buffers, 32 antenna diodes, 160 spare gates and 32 spare flops. No antenna
violation is left, and no shape lies on TopMetal2.

The final timing of each corner, each timed in its own session, is given
below beside the sign-off slack check on the same DEF (``signoff run
signoff/noc_router.toml --only slack,electrical``, 4 minutes). Both checks
passed, with all 39 slack items and all 19 electrical items met.

.. table:: Final timing on extracted wires

   ======  ==========  ==========  ==========  ==========
   corner  flow setup  flow hold   sign-off    sign-off
           WNS ns      WNS ns      setup ns    hold ns
   ======  ==========  ==========  ==========  ==========
   slow    +0.528      +0.125      +0.635      +0.241
   fast    +2.585      +0.079      +2.688      +0.099
   ======  ==========  ==========  ==========  ==========

The flow's figures are 0.10 ns below sign-off's on setup and up to 0.12 ns
on hold, so the flow errs on the safe side. Shift mode at sign-off holds
+2.521 ns of setup and +0.099 ns of hold. The worst paths are given below.

.. table:: Worst paths

   ============================  ==================================================
   check                         path
   ============================  ==================================================
   setup, slow, flow             regulator ``rate_value[0]`` to
                                 ``u_allocator.offer[84]`` (grant loop)
   setup, slow, sign-off         ``g_port[2].u_queue.be_head_q[1]`` to
                                 ``u_allocator.offer[83]``
   hold, slow and fast           flash ``lk_flit[26]`` and ``lk_flit[28]`` to the
                                 flash SRAM ``A_DIN``
   output setup, slow            ``u_crossbar.tx_flit[351]`` to ``bridge_tx_data[39]``
                                 (+1.101 ns)
   electrical, slow              SRAM ``B_ADDR[7]`` slew 0.408 ns of 0.595, fanout
                                 at most 8
   ============================  ==================================================

The SRAM pins at the slow corner have the slack given below.

.. table:: SRAM pin slack, slow corner

   ================================  ========  ========
   pins                              setup ns  hold ns
   ================================  ========  ========
   ``B_DOUT`` to read data register  +1.401    ..
   ``A_DIN``                         +4.746    +0.125
   ``A_ADDR``                        +1.800    +0.340
   ``A_WEN``                         +1.636    +1.144
   ``B_ADDR``                        +1.418    +0.620
   ================================  ========  ========

3 Clock tree
============

``clk`` enters on the west edge and runs as a trunk of five buffers along the
middle of the band to its middle. Three more stages stand at the middle,
where the balanced tree of the registers starts, with clusters of at most 8
sinks and a skew bound of 0.2 ns. The tree of ``cfg_clk`` is built from its
pin at the west end. The clock figures on extracted wires are given below.
The skew is the spread of the arrival over every flip-flop of the clock.

.. table:: Clock figures on extracted wires

   ===============================  =========  =========
   figure                           slow       fast
   ===============================  =========  =========
   ``clk`` mean insertion delay     2.472 ns   1.077 ns
   ``clk`` register skew            0.213 ns   0.083 ns
   ``cfg_clk`` mean insertion       0.454 ns   0.195 ns
   ``cfg_clk`` register skew        0.003 ns   0.001 ns
   SRAM advance, least              0.923 ns   0.398 ns
   SRAM advance, mean               0.959 ns   0.418 ns
   SRAM advance, most               1.034 ns   0.447 ns
   ===============================  =========  =========

The 30 SRAM clock pins are taken off the tree before it is built. Each SRAM
gets a buffer on the trunk line in front of it, fed from the nearest stage
of the trunk, and the SRAMs east of the middle from a second trunk of four
stages. Delay cells and buffers are then added ahead of each SRAM buffer
until its pins lead the mean register arrival by 0.9 to 1.0 ns at the slow
corner. This took 34 stages (5 delay cells, 29 buffers). The three stages at
the middle hold the register tree back by about 0.38 ns. Without them the
eastern SRAMs, which are reached along 1.4 mm of the second trunk, led the
registers by only 0.58 to 0.66 ns.

The taps are set on global-route estimates with the platform's layer values.
On placement estimates the tree looked 0.3 ns slower than on global routes,
and with the technology LEF's layer values 0.7 ns faster, while the delay
cells of the taps hardly change. Taps set on placement estimates met hold
there but missed it by 0.25 ns at global route. With the layer values also
read before the tree is built, the insertion delay of the tree builder's tree on placement estimates fell
from 3.1 ns to 2.1 ns.

4 Congestion
============

The global route at the tree stage first overflowed on 85 gcell edges by 92
tracks, nearly all on the vertical layers. It overflowed in two places: at
the mouth of the south channel, where the flash and SDRAM pin wires turn into
the band, and in front of the SDRAM SRAMs, where the crossbar's read data
words meet the flash and SDRAM output selections. A dense field of and-or
cells (230 ``sg13g2_a22oi_1`` in 100 x 90 um, 2,673 pins) was found there.
The fixes and the overflow after each are given below. Up to the row of
Metal2 0.45 the figure is that of the global route at the tree stage, and
below it that of the route stage's last global route.

.. table:: Overflow after each fix

   ===============================================  ======================
   change                                           overflow, edges/tracks
   ===============================================  ======================
   first tree stage (density 0.60, adjustments      85 / 92
   0.65, 0.50, 0.15, 0.15 on Metal2 to Metal5)
   placement density 0.50                           30 / 34
   mouths held to 25 % over 100 um                  37 / 39
   Metal2 0.50, Metal3 0.45, Metal4 0.10            1 / 1
   Metal2 0.45                                      1 / 1 (crossbar field)
   one site of padding on ``sg13g2_a22oi_1``        1 / 1 (allocator field)
   the same on ``sg13g2_a221oi_1``                  1 / 1 (flash mouth)
   routes without timing-driven layers              1 / 1 (middle)
   no antenna diodes on global routes               0 / 0
   ===============================================  ======================

A wider blockage in front of the south channel (150 um margin, 300 um deep,
35 %) made the overflow worse (182 edges), because the wires still crossed
the emptied area, and was dropped. The placement setup WNS went from +0.838
to +0.662 ns with the lower density and the padding. The detailed router
then finished in 30 s with no violation.

Two traps of the router were met. It reports overflow without failing, so
the stage checks the markers itself. A route without overflow stores no
markers and leaves those of an earlier route, also in its report, so the
check removes them before each route. A first check that read the report
stopped two clean runs. Setup repair on global routes, run although setup
was met, added 1,336 buffers and brought one overflowing edge back, so it
runs only on a miss.

5 Antennas and spares
=====================

In the first routes, antenna repair on global routes put in 5 to 9 diodes
and still left 497 nets over the ratio after the detailed route. That step
is dropped. In this run the detailed router cured 524 nets itself (605
jumpers, 32 diodes), a repair on the detailed routes then found 150 more and
cured them with 197 jumpers, and a second detailed route of those nets took
under a second. The final check finds no antenna violation.

The spare cells are placed at the centre of each region's registers, 12 um
apart. A spare mux whose three inputs shared one tie net left one cut
spacing violation on Via1 that the router could not clear, so each spare
input has its own tie.

6 Checks
========

The floorplan check passes all 16 items on the final DEF, with chains of
1,215, 1,215, 1,215, 1,215, 1,215, 1,215, 1,214 and 73 flip-flops. It first
failed on 4 chains there, because hold repair had put delay cells into the
chains, and it now follows them. The GDS merge failed on the empty bit-cell
cells of the SRAM layouts before they were allowed, and stops on a copy of
the DEF with one TopMetal1 strap moved to TopMetal2. The route stage stopped
on each run that ended with an overflowing gcell edge. Under ``klayout -zz``
the failed merge ended with status 0, so the merge runs in the Python that
holds the klayout module.

7 Open items
============

- The flow extracts with the platform's nominal rules at both corners, while
  sign-off takes maximum RC at slow and minimum RC at fast.
- DRC, LVS, IR drop, power, the clock and port skew checks, equivalence of
  the final netlist and the other sign-off checks were not run on this
  layout.
- The spare gates drive nothing and have constant inputs. Whether the
  structure check flags them is unchecked, and no late change has used them
  yet.
- The upright SRAM supply pins noted at placement are unchanged.
