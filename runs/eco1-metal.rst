..
   ----------------------------------------------------------------------------
   eco1-metal.rst : backlog promotion as a metal-only change
   ----------------------------------------------------------------------------

==========================================
Backlog promotion in metal
==========================================

1 Change
========

Backlog promotion was made a second time on the release 1.0 base (routed
netlist 8a283f44c56c, DEF 570a644ff154), this time with the base's spare
cells alone, so that the change can still be taken once the base layers are
committed. The same cells stay in the same places, fill included, and only
wires and vias change. The RTL, the equivalence reference and the patched
testbench are those of the placement change (run record *ECO 1, backlog
promotion*). The database is built by::

   make eco1-metal-gds eco1-metal eco1-metal-equiv THREADS=8

in ``build/noc_router/eco1_metal/``, in this order of steps:

.. table:: Steps of the metal-only change

   ==============================  ==================================================
   step                            script and output
   ==============================  ==================================================
   slack and places                ``eco/eco1_metal_points.tcl``: each patch point's
                                   slack and its driver's term inputs, the spares
   spare choice                    ``eco/eco1_metal_assign.py``: ``assign.txt``,
                                   ``estimate.txt``
   connections                     ``eco/eco1_metal.tcl``: ``patched.def``,
                                   ``patched.v``, touched nets
   pre-layout simulation           ``eco/eco1_metal_check.py`` against the
                                   synthesized patched RTL
   patch routes                    ``eco/eco1_metal_route.tcl``, every other net
                                   held as special wiring
   splice, database, timing        ``eco/def_splice.py``, ``eco/eco1_metal_final.tcl``
   GDS                             ``flow/gds.py``
   ==============================  ==================================================

The stages time with the cell Liberty that sign-off reads and the
technology LEF's via resistance (``flow/noc_router_eco1_metal.tcl``), as the
derivative's do. The base, the placement change, the database with both
changes and the derivative keep their settings.

2 Patch points and spares
=========================

The 30 points of the placement change (``eco/eco1_nets.py``) carry every use
of a queue's ready bit or eligibility term. Before any spare was assigned,
the kinds that those points need were tallied by input (``estimate.txt``).
Each input needs six gates, and inputs 1 and 2 need six and five gates of
the a21o kind against four a21o in their regions, so they take a mux2 (which
serves a ready bit or a term too) or a nearer region's spares. No input
needs more than three mux2 and inverter pairs, so none ran short of a kind.

In the final assignment every point is moved to an input of the point's
driver that carries the token term alone, taken at that driver's pin, where
the term arrives early and the patch gate is off the late path. The forms
are an o21ai whose B1 is the non-empty flag (an inverted ready bit, the
patch ORs the full flag into A1 or A2), an a21oi whose B1 is the inverted
non-empty flag (a ready bit, the patch clears A1 or A2 when full), a nand2,
nand2b or o21ai term, an a21o ready bit (the patch ORs full and non-empty
into B1), and for queue 0.2 the net that each of its folded copies ANDs with
the point. ``eco/eco1_metal_check.py`` simulates the patched netlist,
written before routing, against the synthesized patched RTL at every
register, SRAM input and output over 6 rounds of 4,096 random states, with
each token bucket drawn around its eligibility edge::

   12899 endpoints, every endpoint matches the reference (8545 registers,
   3920 SRAM pins, 434 outputs, 6 rounds of 4096 states)

The check was seen to fail on bad inputs. The unpatched base against the
patched RTL's synthesis, and the placement change's netlist against the
unpatched synthesis, each fail with 180 differing endpoints (every one a bit
of ``u_allocator.offer``)::

   NETLIST=build/noc_router/flow/6_final.v REFERENCE=build/noc_router/eco1/synth/1_synth.v \
     LIBERTY=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
     NUM_CONN=6 OUTPUT=check.txt python3 eco/eco1_metal_check.py

   FAIL: 180 of 12899 endpoints differ from the reference (180 registers, 0 SRAM pins,
   0 outputs), for example u_allocator.offer[0], u_allocator.offer[1], u_allocator.offer[2]

The placement change's routed netlist passes against the patched RTL's
synthesis with the same 12,899 endpoints. During attempt 2 it stopped a real fault: queue
0.2's point was written with every load moved instead of its two folded
copies alone, and 23 token bits of ``g_port[0].u_regulator.g_bucket[2]``
differed until the point took its loads from the patch point list.

The spares used are given below by region and kind. A used spare's inputs
leave their tie cells, which stay in place and drive nets with no load.

.. table:: Spares used by region

   ============  ====  ====  ===  =====  ====  =====
   region        a21o  mux2  inv  nand2  nor2  used
   ============  ====  ====  ===  =====  ====  =====
   regulator 0   4     2     4    0      0     10
   regulator 1   2     2     2    0      0     6
   regulator 2   0     0     0    0      0     0
   regulator 3   3     3     2    0      0     8
   regulator 4   4     4     0    0      0     8
   allocator     0     1     0    0      0     1
   crossbar      3     2     2    0      0     7
   config        0     0     0    0      0     0
   all           16    14    10   0      0     40
   ============  ====  ====  ===  =====  ====  =====

Each point's gate, its helper inverter on the full flag where the gate
needs the inverted flag, its flow slack before the change, the distance
from the point's driver to the gate, the detour of the point's net and the
estimated sign-off slack are given below (``estimate.txt``, generated).

.. table:: Spare of each point

   =====  ==================  ============  ========================  =======================  =======  ======  ======  =======
   queue  function            point net     gate                      helper                   slack    dist.   detour  est.
                                                                                               ns       um      um      ns
   =====  ==================  ============  ========================  =======================  =======  ======  ======  =======
   0.0    input_and_not_full  ``_024390_``  spare_regulator_0_a21o_2  spare_regulator_0_inv_3  +3.062   152     83      +2.690
   0.1    input_or_full       ``_024320_``  spare_regulator_0_mux2_1  none                     +2.023   273     208     +1.489
   0.2    input_and_not_full  ``_024468_``  spare_regulator_0_mux2_2  none                     +2.455   166     174     +1.965
   0.3    input_and_not_full  ``_024542_``  spare_regulator_0_a21o_3  spare_regulator_0_inv_1  +2.465   94      0       +2.201
   0.4    input_and_not_full  ``_024238_``  spare_regulator_0_a21o_0  spare_regulator_0_inv_0  +2.454   279     240     +1.878
   0.5    input_and_not_full  ``_024147_``  spare_regulator_0_a21o_1  spare_regulator_0_inv_2  +2.779   206     299     +2.126
   1.0    ready               ``_004473_``  spare_regulator_4_a21o_3  none                     +2.489   296     585     +1.464
   1.1    input_and_not_full  ``_004697_``  spare_regulator_1_mux2_3  none                     +2.464   292     387     +1.696
   1.2    input_and_not_full  ``_004935_``  spare_regulator_1_a21o_3  spare_regulator_1_inv_0  +2.408   82      142     +1.959
   1.3    input_and_not_full  ``_004827_``  spare_regulator_1_mux2_2  none                     +2.560   20      19      +2.271
   1.4    input_and_not_full  ``_012907_``  spare_regulator_1_a21o_2  spare_regulator_1_inv_3  +2.690   220     296     +2.041
   1.5    input_and_not_full  ``_004761_``  spare_regulator_4_mux2_1  none                     +2.660   203     405     +1.869
   2.0    input_or_full       ``_026587_``  spare_crossbar_mux2_2     none                     +2.388   100     194     +1.872
   2.1    input_and_not_full  ``_026879_``  spare_crossbar_a21o_1     spare_crossbar_inv_2     +2.849   20      33      +2.542
   2.2    input_and_not_full  ``_027176_``  spare_crossbar_a21o_0     spare_crossbar_inv_0     +2.056   181     36      +1.745
   2.3    input_and_not_full  ``_026730_``  spare_crossbar_mux2_1     none                     +2.284   99      91      +1.902
   2.4    input_or_full       ``_026985_``  spare_crossbar_a21o_3     none                     +2.661   205     340     +1.955
   2.5    input_and_not_full  ``_026488_``  spare_allocator_mux2_0    none                     +2.535   325     445     +1.693
   3.0    input_and_not_full  ``_017161_``  spare_regulator_3_a21o_3  spare_regulator_3_inv_0  +2.979   151     254     +2.384
   3.1    input_and_not_full  ``_013172_``  spare_regulator_3_mux2_0  none                     +2.973   217     159     +2.502
   3.2    input_or_full       ``_005363_``  spare_regulator_3_mux2_2  none                     +2.874   260     430     +2.051
   3.3    input_or_full       ``_011626_``  spare_regulator_3_mux2_3  none                     +2.558   192     339     +1.853
   3.4    input_and_not_full  ``_016986_``  spare_regulator_3_a21o_1  spare_regulator_3_inv_2  +2.518   182     251     +1.928
   3.5    input_or_full       ``_016286_``  spare_regulator_3_a21o_2  none                     +2.921   165     226     +2.363
   4.0    input_or_full       ``_035478_``  spare_regulator_4_a21o_1  none                     +2.858   324     387     +2.091
   4.1    input_and_not_full  ``_036413_``  spare_regulator_4_mux2_2  none                     +2.766   152     221     +2.215
   4.2    input_and_not_full  ``_035905_``  spare_regulator_4_mux2_0  none                     +2.865   346     414     +2.063
   4.3    input_and_not_full  ``_036063_``  spare_regulator_4_mux2_3  none                     +2.773   333     443     +1.933
   4.4    input_or_full       ``_036251_``  spare_regulator_4_a21o_2  none                     +2.902   291     437     +2.070
   4.5    input_or_full       ``_036136_``  spare_regulator_4_a21o_0  none                     +2.719   192     294     +2.072
   =====  ==================  ============  ========================  =======================  =======  ======  ======  =======

Queue 1.0 takes a spare of input 4's region, 296 um away, and queue 2.5 the
allocator's, because the nearer clusters' gates went to points with less
slack. Input 2's points lie between the allocator, crossbar and input-2
clusters, and the crossbar's was nearest.

3 Timing estimate and attempts
==============================

The estimate takes each point's setup slack in the flow session and
subtracts a gate delay and a cost for each um of detour, then 0.146 ns, by
which sign-off read the base's worst path below the flow session (+0.635
against +0.781 ns). The first attempt used the placement change's first
trial (0.21 ns a gate, and 0.22 ns more for spares up to 150 um away, so
0.73 ps an um of detour). Fitted to the 30 points of attempt 1 after its
route, the cost is 0.118 ns and 1.30 ps an um (rms error 0.11 ns), which
the later attempts used. Spares are assigned from the point with the least
slack up, each taking the free kit with the most estimated slack in any
region. Each attempt was ranked by sign-off's slack check of the extracted
database, run on its own (``signoff run ... --only slack,electrical --out
build/signoff_em_aN``).

.. table:: Attempts

   =======  ==========================================  =========  ========  ========  ========
   attempt  change                                      estimated  flow      sign-off  sign-off
                                                        worst ns   setup ns  setup ns  hold ns
   =======  ==========================================  =========  ========  ========  ========
   1        placement change's points, spares by        +0.192     -0.185    -0.351    +0.098
            estimated slack, trial model
   2        28 points moved to an early term input of   +0.472     +0.720    +0.615    +0.099
            their driver, model fitted to attempt 1
   3        queues 1.0 and 0.2 moved too                +1.464     +0.760    +0.615    +0.099
   4        as 3, patch wires at twice the spacing      +1.464     +0.785    +0.643    +0.100
   5 to 7   as 4, routing blockages of 1.5 or 0.8 um    ..         not       ..        ..
            beside clock wires                                     routed
   =======  ==========================================  =========  ========  ========  ========

In attempt 1 sign-off missed by 0.351 ns on 19 endpoints, from
``g_port[2].u_regulator.g_bucket[4].tokens[0]`` to ``u_allocator.offer[84]``.
The path runs through queue 2.4's inverted ready bit, whose o21ai_1 driver
led 48 fF of wire 226 um to the allocator's mux2 (0.709 ns, slew 0.747 ns)
and the mux2 drove it back (0.534 ns). The detour cost 1.06 ns against an
estimated 0.54 ns, so the trial's cost for each um was too low for weak
drivers. Moving the patch gate to where the detour is off the late path cured
the cause for every point, and the patch gates' worst flow slack went from
-0.185 to +0.720 ns in attempt 2 and +1.611 ns in attempt 4.

Attempts 2 and 3 stopped at +0.615 ns at sign-off, on a path that the change
did not touch: ``u_config.bus[3]`` to the clock gate of
``g_port[4].u_regulator.g_program[0]``. Its net ``_035195_`` gained 13.5 fF
(82.7 to 96.2 fF) from patch wires that run beside it into the input-4
cluster. Attempt 4 keeps twice the usual spacing on every patch wire, and
sign-off's worst path is then the base's own, from
``g_port[2].u_queue.be_head_q[1]`` to ``u_allocator.offer[83]``, at +0.643 ns
(+0.635 ns in the base).

Attempts 5 to 7 tried to keep the clock figures exactly at the base's (section
5) with routing blockages beside the held clock wires: 1.5 um on Metal3 to
Metal5 around every clock net, 0.8 um on Metal4 and Metal5, and 0.8 um around
the trunk and branch nets alone. None routed. Each first round ended with two
violations, and the router's restart on more tracks then left 100,935, 15,688
and 7,005 violations with shorts against clock nets, so the runs were
stopped and the blockages taken out. Attempt 4 is the change as built.

4 Routes
========

The routed change is drawn below with its patch nets highlighted, tie nets
aside (``scripts/patch_picture.tcl``, reduced by ``make
runs/layout_eco1_metal.png``). The five groups are, from the left, the
regulators of inputs 0 and 3, the allocator and crossbar clusters that
serve input 2, and the regulators of inputs 1 and 4.

.. image:: layout_eco1_metal.png
   :width: 900

Every net but the 181 touched nets (30 patched nets, the 30 point nets that
lost their loads, 10 helper nets, 30 full flags, one non-empty flag and the
80 tie nets whose spare inputs left them) becomes special wiring in a
session that reads the patched DEF, so that the router can't move it. The
patch nets are routed there on Metal1 to Metal5 with the upper layers
favoured, at twice the spacing, and their routes are spliced back into the
patched DEF as text, so every other net's wiring is the base's, byte for
byte. The first round left two Metal2 shorts at pins that held wires of two
signal nets (``_002406_`` and ``net12695``) shut in, and these two nets were
released and routed again in a second round, which ended with no violation.
No clock net was released, and the script stops if a route faults against
one.

The patch routes are 28.8 mm long (0.2 mm Metal1, 1.1 mm Metal2, 4.4 mm
Metal3, 11.5 mm Metal4, 11.6 mm Metal5). Antennas were repaired by layer
jumpers alone: one jumper on one net, and no antenna net is left in the
flow's check or at sign-off. The instance count is checked after each route,
and it did not change. The flow's wiring check finds 7 loops, the same 7 as
in the base.

5 Sign-off
==========

The whole sign-off ran at commit f3143b4 with ``--record``, on 8 cores in
812 s::

   signoff run signoff/noc_router_eco1_metal.toml --record -j 8

   PASS  antenna      1 of 1 items passed, 133 s
   PASS  equiv        6 of 6 items passed, 142 s
   PASS  frozen       8 of 8 items passed, 251 s
   PASS  clocks       16 of 16 items passed, 406 s
   PASS  drc          3 of 3 items passed, 812 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS noc_router_eco1_metal: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen check passes ports, pins, pin order, outline, clock tree,
placement, ``base_layers`` and the TopMetal1 layer with no change. The goals
bar added, removed, moved and resized cells at 0. The main figures are
compared below with the base's and the placement change's recorded runs of
commit f21767c (runs 22 and 23 of the run table).

.. table:: Base, placement change and metal-only change at sign-off

   ==================================  ==============  ==============  ==============
   figure                              base            placement       metal-only
   ==================================  ==============  ==============  ==============
   setup, func, slow                   +0.635 ns       +0.525 ns       +0.643 ns
   hold, func, slow                    +0.241 ns       +0.241 ns       +0.246 ns
   setup, func, typical                +2.115 ns       +2.114 ns       +2.114 ns
   hold, func, typical                 +0.204 ns       +0.204 ns       +0.204 ns
   setup, func, fast                   +2.688 ns       +2.687 ns       +2.687 ns
   hold, func, fast                    +0.099 ns       +0.099 ns       +0.100 ns
   setup, shift, slow                  +2.521 ns       +2.521 ns       +2.526 ns
   spares used                         ..              6               40
   cells added                         ..              32              0
   cells removed, moved, resized       ..              0, 0, 0         0, 0, 0
   nets rerouted                       ..              171             183
   ``clk`` insertion, slow             2.4382 ns       2.4404 ns       2.4421 ns
   ``clk`` insertion, typical          1.5316 ns       1.5332 ns       1.5339 ns
   ``clk`` insertion, fast             1.0291 ns       1.0301 ns       1.0305 ns
   ``cfg_clk`` insertion, slow         0.4363 ns       0.4363 ns       0.4363 ns
   ``clk`` skew at the registers       0.1951 ns       0.2007 ns       0.1991 ns
   ``clk`` port skew, slow             0.0706 ns       0.0738 ns       0.0711 ns
   ``clk`` port skew, typical          0.0540 ns       0.0564 ns       0.0548 ns
   ``clk`` port skew, fast             0.0456 ns       0.0472 ns       0.0463 ns
   static drop, VDD / VSS              0.054 / 0.063%  0.054 / 0.063%  0.054 / 0.063%
   power, workload                     113.1 mW        113.1 mW        113.1 mW
   ==================================  ==============  ==============  ==============

The clock's cells, places, sinks and wires are the base's, but its figures
are not equal to the base's. The mean ``clk`` insertion is 3.9 ps later at
the slow corner (2.3 ps at typical, 1.4 ps at fast), the skew at the
registers 4.0 ps larger and the port skew up to 0.8 ps larger, because the patch wires and the two rerouted nets add coupling
capacitance to held clock nets. Between the base's and the change's
sign-off extractions, 95 clock nets gained capacitance, up to 5.6 fF
(``clknet_0__001548_``), and the trunk ``clk_trunk_020899`` gained 2.0 fF.
Attempts 5 to 7 did not route. This is listed as open.

6 Project checks and mask list
==============================

The project's checks of the routed database pass (``make
checks-eco1-metal``): floorplan, scan and layer targets 16 of 16 with
TopMetal2 free, clock reports at the slow and fast corners, all eight chains
shifted (8,577 flops, no unknown or wrong bit) and no control output
unknown after reset. The clock report of the flow reads the change's own
extraction, with the LEF's via resistance, so its figures lie 0.06 ns above
the base's report, which reads the platform's. Both databases extracted the
same way give ``clk`` insertion 2.612 and 2.623 ns at most, and skew 0.210
and 0.218 ns, at the slow corner. The patched testbench passes its 12 runs
on the patched RTL (``make eco1-bench``, run record *ECO 1, backlog
promotion*), and sign-off's bench and gate-level simulation of this
database passed (16 and 24 items).

``make eco1-metal-masks`` compares the base's GDS with the change's layer
by layer (``scripts/mask_list.py``)::

   Metal1.drawing  8/0   metal  8899087  8899054  385 shapes, instances differ (586)    87.043
   Metal2.drawing  10/0  metal  5851241  5851553  1416 shapes, instances differ (1434)  569.695
   ...
   Metal5.drawing  67/0  metal  91221    92566    573 shapes, instances differ (880)    2426.825
   MASKS: metal-only (9 layers: Metal1.drawing, Metal2.drawing, Via1.drawing, Via2.drawing,
   Metal3.drawing, Via3.drawing, Metal4.drawing, Via4.drawing, Metal5.drawing)

The mask list is Metal1 to Metal5 and Via1 to Via4. TopVia1, TopMetal1 and
every base layer are unchanged. The same comparison was seen to fail on the
placement change's GDS against the base's, which it stops with exit 1::

   make eco1-metal-masks MASK_CHANGE=build/noc_router/eco1/6_final.gds \
     MASK_LIST=build/noc_router/eco1_metal/reports/mask_list_placement.rst

   MASKS: base layers changed (Activ.drawing, GatPoly.drawing, Cont.drawing)

The equivalence checker proves the routed netlist equal to the patched RTL
with scan held off (``make eco1-metal-equiv``, exit 0), and sign-off's equiv
check agrees. The hand-off views of the change are built by ``make handoff``
(``build/noc_router/handoff/noc_router_eco1_metal``). Their slow-corner
session reads setup +0.423 ns and the fast one hold +0.088 ns.

7 Open and not checked
======================

- The clock figures of the change are 3.9 ps (insertion, slow) and 4.0 ps
  (skew) above the base's, not equal to them (section 5).
- Two held signal nets were released and routed again, so the route changed
  183 nets, not only the patch nets.
- Sign-off ran neither the kit's extra DRC rules nor the density check at
  this size, as for every other database.
- The pre-layout simulation rests on random states. The routed netlist is
  proved by the equivalence checks, and sign-off's rtl check rests 10 of its
  points (the ECC error flags) on random runs, as in the base.
