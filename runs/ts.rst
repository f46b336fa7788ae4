..
   ----------------------------------------------------------------------------
   ts.rst : the revision with deadlines from arrival, noc_router_ts
   ----------------------------------------------------------------------------

==========================================
Revision noc_router_ts
==========================================

1 RTL and synthesis
===================

The revision sits behind the define ``RTR_ARRIVAL_STAMP`` (parameter
``ARRIVAL_STAMP``) on top of ``RTR_LOW_POWER`` (specification, section 14).
Its logic is a generate block of each queue manager: the stamp memory, the
stamp counter, five slack registers with formed bits for each guaranteed
queue, the taken counts, read pointers and wrap counts, and the two-stage
pipeline of reads in flight. The regulators drop their head slack register
under the define, and the allocator takes the next head's slack from the
second register. With the define at 0, synthesis in scratch folders gave
the released netlists of the base (f3cc79229413), the derivative
(3a0d70bacdba), the grade (83bf9a7507a7), both late changes (17507028933c
and ff2aa6f9cf4e) and the power recovery revision (94c48bca6af0), at
commits fdc4e04 and b877a98 (run 66).

The first synthesis missed its estimate by 1.16 ns, on 1,665 of its 2,000
worst endpoints, all slack registers: the saturating decrement was mapped
to a ripple of inverters and two-input gates, two stages a bit. Writing each
borrow as its own reduction of the lower bits gave the same chain at the
default goal (-1.42 ns), and so did the high effort (-1.18 and -1.50 ns for
the two forms). The speed goal of synthesis, set for the revision alone
(``SYNTH_GOAL``), built the reductions as trees. The counts below are those
of the frozen RTL, commit b877a98.

.. table:: Synthesis of the power recovery revision and the revision (run 66)

   ==================  ============  ============
   count               lp            ts
   ==================  ============  ============
   logic cells         45,358        74,247
   buffers             1,641         4,638
   flops               8,545         11,885
   clock gates         270           270
   macros              15            20
   all cells           47,016        78,907
   cell area, um2      787,798       1,220,402
   SRAM area, um2      1,250,269     1,537,872
   worst slack, ns     -0.940        -0.046
   ==================  ============  ============

The plan estimated about 60,000 logic cells and 1.0 to 1.15 mm2 of cells.
The revision has 74,247 logic cells and 1.22 mm2, because the speed goal
costs about 4% of area over the default goal and each of the 150 slack
registers of an input carries a decrement, a saturation compare and the
held and granted selects. The cell ceiling is 120,000 and the outline goal
allows 6.2 mm2, so both figures stand, and the die comes out at 6.13 mm2.
Equivalence of the synthesized netlist with the RTL took 11 s (``make
ts-equiv``, exit 0).

2 Model of the read-ahead
=========================

``model/read_ahead.m`` holds one queue of 7 slots with its five registers,
reads of three cycles, free arrivals, offers, grants and stamp counter
wraps, and checks order, reads only of written slots, reservation of
registers in flight, one grant a cycle and the wrap counts of each read
(model README, section 7). It passed at 21,112 states in 1 to 2 s, and its
six variants failed as they must. Two findings of the model corrected
section 14.4 of the specification before the testbench was written: the
wrap counts shift after this cycle's read has taken its flit, and a read
counts the wraps at the edges that end its read cycle and the next one,
not the one that ends its formation cycle. The RTL already did both.

3 Testbench copy
================

``rev/ts_tb.patch`` applies the revision's reference model and cases to a
copy of the locked testbench, within the same twelve runs. The model
follows section 14 cycle by cycle. The new cases are listed below with the
run that holds each.

.. table:: Cases of the revision's testbench copy

   =====================================================  ==========  ===================================
   case                                                   run         base RTL
   =====================================================  ==========  ===================================
   eight-flit burst ordered by its own arrival (S2)       review      flits 2 to 7 leave 9 to 59 cycles
                                                                      past their deadline
   counts 0 to 6 with a write and a grant in one cycle,   r_tests     exact compare fails at cycle 6,003
   every position, bypass beside a read in flight (H2)
   rate 1.0 drained from depths 5, 6, 10 and 24 (H1)      r_tests     passes (no read-ahead); fails with
                                                                      four registers, 7 gaps in 24
   deadline written from 200 to 0 with nine flits         r_tests     fails both formation checks
   queued, read-ahead slack to the cycle (H5)
   receiver blocked 131,372 cycles, two inputs, reads     model       compare fails from cycle 142,233
   at and across both wraps (H3)
   router and register-port resets in mid-traffic, an     resets      compare fails at cycle 22,439
   access in the first cycle after each
   the model's six counterexamples                        model,      as above
                                                          r_tests
   =====================================================  ==========  ===================================

The base's review case 2 asserted the slack from becoming head. In the copy
it checks that a lone burst at rate 1/4 leaves four cycles a flit and leads
to the burst case above. Each new check was seen failing once, on the base
RTL, on an RTL copy with four registers or on a model copy with the age or
a wrap miscounted.

4 Floorplan and the two stamp placements
========================================

The outline, rows, channels and the reset tree are given in specification
section 14.8. Two upright placements of the stamp memories were built from
the same netlist and compared at global route by ``make ts-compare
THREADS=8`` (commit cb18c17, run 67, 2 min 52 s), which gave::

   figure                                centre                 edge
   overflow edges, first global route         1                    1
   setup, all endpoints (ns)             +0.521               +0.559
   grant loop (ns)                       +1.162               +1.243
   stamp read (ns)                       +2.069               +1.948
   stamp formation (ns)                  +1.202               +1.601
   offer into allocator (ns)             +1.297               +1.262
   overflow edges, final global route         0                    5
   route stage                         complete  stopped on overflow

Both placements time with margin, and the edge placement is slightly better
on the grant loop and the formation. It was dropped because its final
global route kept five overflowing edges, four of them at x = 2,549 to
2,765 um and y = 208 to 425 um, in front of the SDRAM input's data macro
beside the south channel's mouth, where the stamp memory against the channel
narrows the band. The centre placement routed with no overflow and no
router violation.

.. figure:: ts_placement_centre.png

   Stamp memories on the band's centre line, placement

.. figure:: ts_placement_edge.png

   Stamp memories against their rows' channels, placement

.. figure:: ts_congestion_centre.png

   Congestion of the centre placement, the open router's global route

.. figure:: ts_congestion_edge.png

   Congestion of the edge placement, the open router's global route

The congestion maps come from the open router's own global route of each
clock-tree database, which found no overflow in either, so they show the
shape of the demand only.

5 Layout attempts
=================

The revision was laid out from its frozen netlist with the centre
placement, the power recovery revision's settings and the planned reset
tree, on 8 threads (``make ts-gds``, 1 min 49 s to GDS). Each attempt was
judged by sign-off's timing on its own extracted database.

.. table:: Attempts, before and after

   ===  ===============================  ==========  ==========  =========  ==============  ==============  ========  ========  ===========
   no.  change                           flow        flow hold,  sign-off   sign-off hold,  overflow,       placed    utilis-   result
                                         setup,      ns          setup,     slow / fast,    first / final   cells     ation
                                         slow, ns                           ns
                                                                 slow /     ns
                                                                 fast, ns
   ===  ===============================  ==========  ==========  =========  ==============  ==============  ========  ========  ===========
   1    first layout (run 68, partial    +1.097      +0.083      +0.981 /   +0.235 /        1 / 0           96,896    51.4%     routing
        sign-off; run 69, whole)                                 +2.837     +0.072                                              failed: two
                                                                                                                                Metal1
                                                                                                                                spacing
                                                                                                                                faults
   2    the faulty net routed again on   +1.097      +0.083      +0.981 /   +0.235 /        1 / 0           96,896    51.4%     SIGNOFF
        the routed database (runs 70,                            +2.837     +0.072                                              PASS
        71)
   ===  ===============================  ==========  ==========  =========  ==============  ==============  ========  ========  ===========

The first layout met every timing target with margin, and its whole
sign-off (run 69) passed 28 checks. Sign-off's routing check found two
Metal1 spacing faults on net ``_005576_`` at (2,593.8, 458.9) um, where the
router had left a patch 10 nm tall beside a via, which the router's own
check passed::

   FAIL  routing      5 of 6 items passed, 830 s
           fail rules/Metal_Spacing/Metal1: 2 in .../routing/violations.txt:
                _005576_ at 2593.778 458.935 um, _005576_ at 2593.815 458.935 um

The fix is a scripted step of the final stage (``flow/reroute.tcl``): the
nets that the layout settings list (``reroute_nets``) lose their wires on
the routed database and are routed again incrementally, and the stage fails
unless the router's own check is then clean. Routed again, the net passed
sign-off's routing check in a trial (run 70, 6 of 6 items). Only the DEF
changed (6dce270340fe), the netlist stayed 746dd5b5f82a, and the flow's
extracted slack was unchanged. No margin or budget was given away.

6 Sign-off
==========

The recorded whole run (run 71, commit 0cea33e, ``make ts-signoff
SIGNOFF_FLAGS=--record THREADS=8``, 20 min 47 s) gave the lines below. Its
figures are in ``runs/signoff.csv``::

   PASS  bench        16 of 16 items passed, 94 s
   PASS  electrical   19 of 19 items passed, 220 s
   PASS  slack        39 of 39 items passed, 231 s
   PASS  clocks       16 of 16 items passed, 499 s
   PASS  power        4 of 4 items passed, 546 s
   PASS  routing      6 of 6 items passed, 850 s
   PASS  ir           2 of 2 items passed, 912 s
   PASS  lvs          11 of 11 items passed, 993 s
   PASS  drc          3 of 3 items passed, 1033 s
   PASS  mutants      2 of 2 items passed, 1162 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS noc_router_ts: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its figures are compared below with the power recovery revision's recorded
run (run 63) and the base's release figures (release 1.3 rebuild, run 48).
The SRAM advance comes from the flow's clock report of each routed
database, and the reset slack from the same report at the slow corner.

.. table:: Sign-off figures of the base, the power recovery revision and the revision

   ======================================  ======================  ======================  ======================
   figure                                  base                    power recovery          revision
   ======================================  ======================  ======================  ======================
   setup, function, slow / typ / fast      +0.635, +2.115, +2.688  +0.639, +2.200, +2.746  +0.981, +2.399, +2.837
   hold, function, slow / typ / fast       +0.241, +0.204, +0.099  +0.195, +0.120, +0.062  +0.235, +0.151, +0.072
   setup, shift, slow / typ / fast         +2.521, +4.425, +5.495  +1.060, +3.600, +5.059  +4.034, +5.347, +6.074
   hold, shift, slow / typ / fast          +0.241, +0.204, +0.099  +0.195, +0.120, +0.062  +0.235, +0.151, +0.072
   synthesized cells (sign-off's count)    49,690                  47,001                  78,887
   placed cells                            63,007                  63,610                  96,896
   cell area                               1,049,168 um2           1,053,791 um2           1,546,498 um2
   die                                     4,008.48 x 1,145.34 um  4,008.48 x 1,145.34 um  4,634.88 x 1,323.00 um
   utilisation                             51.4%                   51.5%                   51.4%
   ``clk`` insertion, slow / typ / fast    2.438, 1.532, 1.029 ns  2.567, 1.596, 1.055 ns  2.591, 1.630, 1.089 ns
   ``clk`` skew at the registers           0.195 ns                0.246 ns                0.184 ns
   ``clk`` port skew, slow / typ / fast    0.071, 0.054, 0.046 ns  0.125, 0.055, 0.029 ns  0.070, 0.044, 0.031 ns
   SRAM clock advance, slow                0.923 to 1.034 ns       0.977 to 1.027 ns       0.935 to 1.069 ns
   SRAM clock advance, fast                0.398 to 0.447 ns       0.405 to 0.454 ns       0.414 to 0.516 ns
   reset, shift-mode bound, slow           +2.52 ns                +1.136 ns, 28 buffers   +4.128 ns, 14 buffers
   static drop, ``VDD`` / ``VSS``          0.054%, 0.063%          0.051%, 0.057%          0.066%, 0.082%
   workload power, typical                 113.1 mW                97.3 mW                 131.2 mW
   clock power (tree and gates)            16.36 mW                11.92 mW                20.16 mW
   SRAM power (sign-off's figure)          47.85 mW                47.83 mW                49.21 mW
   workload energy                         13,651 nJ               11,737 nJ               15,836 nJ
   output payload                          8,533 Mb/s              8,533 Mb/s              8,533 Mb/s
   idle latency                            7 cycles                7 cycles                7 cycles
   ======================================  ======================  ======================  ======================

The worst function path at the slow corner, +0.981 ns, runs from the
bridge input's link register through the connection lookup and the idle
test of a route write to the enable of a clock gate of its regulator's
programmed fields. The read-ahead's formation, from the stamp counter to
the slack registers, follows at +0.998 ns. The worst shift-mode path is
still the asynchronous reset, from ``rst_n`` to the bridge input's
best-effort port array, now at +4.034 ns against the power recovery
revision's +1.060 ns, through the planned tree. The
stamp memories take their clock 0.957 to 1.016 ns ahead of the registers
at slow and 0.438 to 0.476 ns at fast, within the span of the other
fifteen macros. The flow's clock report on the routed database gives the
reset's slack in every mode beside the clock tree's.

.. table:: Reset slack of the revision, flow's clock report on the routed database

   =====  ===============  ===============  ===============  =======
   mode   check            slow, ns         fast, ns         buffers
   =====  ===============  ===============  ===============  =======
   func   recovery         +3.613           +5.657           13
   func   removal          +1.286           +0.490           4
   func   ``rst_n`` bound  +7.085           +7.332           1
   shift  ``rst_n`` bound  +4.128           +5.996           14
   =====  ===============  ===============  ===============  =======

The worst port slack of each interface, from sign-off's endpoint slacks of
function mode (``scripts/port_slack.py``), is given below with the base's
release figures.

.. table:: Worst port slack by interface, ns

   ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========
   interface   direction   base        base hold   lp setup    lp hold     revision    revision
                           setup                                           setup       hold
   ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========
   cpu         input       +2.420      +0.115      +2.398      +0.062      +2.767      +0.090
   cpu         output      +2.181      +0.209      +2.179      +0.225      +2.140      +0.199
   dma         input       +2.633      +0.127      +2.783      +0.069      +2.506      +0.140
   dma         output      +2.541      +0.297      +2.494      +0.236      +2.785      +0.211
   sdram       input       +1.780      +0.130      +1.976      +0.076      +2.034      +0.083
   sdram       output      +2.062      +0.250      +1.988      +0.250      +1.765      +0.227
   flash       input       +1.852      +0.165      +1.487      +0.081      +2.153      +0.080
   flash       output      +1.683      +0.257      +1.906      +0.243      +1.623      +0.281
   bridge      input       +1.442      +0.120      +1.871      +0.080      +1.768      +0.139
   bridge      output      +1.101      +0.388      +1.236      +0.354      +1.626      +0.299
   register    input       +8.265      +0.167      +8.526      +0.157      +7.312      +0.146
   register    output      +9.537      +0.154      +9.445      +0.199      +8.125      +0.416
   ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========

The testbench passed all 16 items, gate-level simulation 24 of 24, coverage
3 of 3 (lines 100%, branches 99.0%) and the mutant draw 30 of 30 (control
19 of 20). The survivor, control mutant 109, is the base's mutant 106
renumbered: the regulator's debit takes ``offer_valid``, which adds nothing
because the offer register's ``guar`` bit is 0 whenever ``valid`` is, so it
can't be seen at the pins. The routed database is drawn below (``make
runs/layout_ts.png`` from the picture of ``make ts-signoff``).

.. image:: layout_ts.png
   :width: 900

7 What the stamps cost
======================

No power goal is set for the revision. Its workload power is 131.2 mW
against the power recovery revision's 97.25 mW, split by
``scripts/power_groups.py`` from each recorded run's per-instance report.
The difference column is the power recovery revision's less the
revision's.

::

   =============================  ==============  ===========  ========  =====  =============
   class                          revision count  revision mW  lp count  lp mW  difference mW
   =============================  ==============  ===========  ========  =====  =============
   SRAMs                                      20        49.21        15  47.83          -1.38
   flops behind clock gates                4,345         1.83     4,345   1.85          +0.02
   free-running flops on clk               7,499        46.67     4,159  26.98         -19.69
   free-running flops on cfg_clk              73         0.15        73   0.15          -0.00
   clock tree, free-running                1,308        18.81     1,038  10.67          -8.15
   clock tree behind gates                   902         0.75       901   0.65          -0.10
   clock gates                               270         0.60       270   0.60          -0.00
   other logic                            76,505        13.18    47,615   8.51          -4.66
   fill, antenna and tie cells           212,210         0.00   165,273   0.00          -0.00
   total                                 303,132       131.20   223,689  97.25         -33.95
   =============================  ==============  ===========  ========  =====  =============
   
   ============================================  ==============  ===========  ========  =====  =============
   register group                                revision count  revision mW  lp count  lp mW  difference mW
   ============================================  ==============  ===========  ========  =====  =============
   lookup entries, behind gates                           1,040         0.03     1,040   0.02          -0.00
   response registers, behind gates                         510         0.03       510   0.04          +0.01
   error and drop counters, behind gates                    245         0.00       245   0.01          +0.00
   queue tail pointers, behind gates                        270         0.20       270   0.20          +0.00
   head pointers and counts, free-running                   590         3.27       590   3.25          -0.02
   headroom counts, free-running                            280         1.51       280   1.50          -0.01
   token counts, free-running                               720         4.24       720   4.21          -0.03
   slacks, free-running                                       0         0.00       510   2.73          +2.73
   slack registers ahead of heads, free-running           2,700        15.87         0   0.00         -15.87
   read-ahead and wrap counts, free-running               1,070         6.12         0   0.00          -6.12
   stamp counters, free-running                              80         0.46         0   0.00          -0.46
   data path, free-running                                1,560        12.18     1,560  12.26          +0.08
   programmed fields, behind gates                        1,320         0.05     1,320   0.05          +0.00
   best-effort port array, behind gates                     960         1.53       960   1.53          +0.00
   spare flops, free-running                                 32         0.19        32   0.18          -0.00
   rest, free-running                                       540         2.99       540   3.00          +0.02
   all flops                                             11,917        48.65     8,577  28.99         -19.66
   ============================================  ==============  ===========  ========  =====  =============

The 2,700 slack registers and formed bits (150 a input) take 15.87 mW, as
each counts down in every cycle, and the read-ahead state, wrap counts and
stamp counters 6.58 mW more. The regulators' 510 head slack flops (2.73 mW)
are gone. The clock tree grows by 8.24 mW to drive 3,340 more free-running
flops on a die 16% longer, and the other logic by 4.66 mW.

The stamp memories are written for every guaranteed flit, 0.328 to 0.332
writes a cycle, and are never read in the workload run, because no queue of
the workload holds more than five flits, so every slack is formed by
bypass. Sign-off's power check gives them 1.53 mW (0.30 to 0.31 mW each),
and the access count at the kit's energies (``scripts/sram_access.py``)
4.08 mW (0.81 to 0.82 mW each). All 20 macros take 49.21 mW in sign-off's
figure and 72.44 mW by access count.

8 Project checks and hand-off
=============================

``make ts-signoff`` ran the project's checks on the routed database before
sign-off (run 71). The floorplan check passed 19 of 19 items on the
placement and on the routed DEF, among them the 20 macros, one upright
stamp memory for each input, pin channels of at least 71.5 um (the
narrowest, 159.0 um, is between the bridge column and the DMA row), no
buffer behind any of 5,982 tie cells and TopMetal2 free. The scan shift
passed through all eight chains with 11,917 of 11,917 flops on them, and
the four-state reset check left no unknown control output. Equivalence
proved the synthesized, the placed and the routed netlists equal to the RTL
with both defines set (each exit 0, in 6 to 9 s), and sign-off's ``equiv``
the routed netlist equal to the synthesized one.

``make handoff-ts`` built ``build/noc_router_ts/handoff/noc_router``
(run 72). The view sessions, one corner each, read +0.778, +2.286 and
+2.748 ns of setup and +0.145, +0.079 and +0.037 ns of hold at the slow,
typical and fast corners, against sign-off's +0.981 ns setup at slow and
+0.072 ns hold at fast. No top-level session has read these views.

9 Not measured or not checked
=============================

- Idle power, as for the power recovery revision: every run of the
  testbench sends flits.
- The workload run makes no stamp read, so its power holds no read-ahead.
  The read-ahead is exercised by the bench's own cases (section 3), not by
  the workload.
- No bench case reaches a flit read after three stamp counter wraps (an age
  of at least 131,073 cycles, about 3 s more of simulation), so a fault in
  the third wrap count alone would not be seen.
- The four-state simulator takes 42.7 s for the twelve runs of the copy,
  over the 40 s that sign-off allows its Verilator bench, which takes
  21.2 s.
- The synthesis counts exceed the plan's estimate (74,247 logic cells and
  1.22 mm2 against about 60,000 and 1.0 to 1.15 mm2), and the die takes
  6.13 mm2 of the 6.2 mm2 allowed, which leaves about 2.6% of cell growth
  for a later change at this outline.
- The model holds no slack values, ages or saturation, and no resets
  (model README, section 7).
- The kit's extra DRC rules and density were not run, as on every database.
