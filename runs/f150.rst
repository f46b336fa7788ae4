..
   ----------------------------------------------------------------------------
   f150.rst : closure and sign-off of the 150 MHz grade
   ----------------------------------------------------------------------------

==========================================
Speed grade noc_router_f150
==========================================

1 Runs
======

The grade is the base's RTL at ``NUM_CONN`` = 6 at a router period of
6.667 ns, built in ``build/noc_router_f150`` with the settings file
``flow/noc_router_f150.tcl`` and signed off with
``signoff/noc_router_f150.toml``. Every layout ran on 8 threads. A layout
from synthesis to GDS took about a minute, and sign-off's timing of the
extracted database (``signoff run ... --only timing`` with its own
``--out``) four and a half minutes. The recorded whole run is::

   make f150-signoff SIGNOFF_FLAGS=--record THREADS=8

at commit 15fd8ec, 23:49 to 00:03 UTC, which ended in
``SIGNOFF PASS noc_router_f150: 30 passed``. Attempt 5 had been recorded the
same way at commit e5c0246 (PASS, +0.302 ns), and the final layout's run
replaced its row in ``runs/signoff.csv``. After every change of the
shared layout scripts the base was rebuilt in ``build/base_check`` and kept
its netlist 8a283f44c56c and DEF 570a644ff154, and the synthesized netlists
of the base, the derivative and both late changes kept their hashes
(f3cc79229413, 3a0d70bacdba, 17507028933c, ff2aa6f9cf4e).

The grade runs the router at 150 MHz in the base's outline, pins and grid, so
that it drops into the base's slot, with its own placement, clock tree and
routes. Its routed database of attempt 6 (commit 15fd8ec) is drawn below by
the picture step of ``make f150-signoff``, reduced by ``make
runs/layout_f150.png`` and committed at 2f28d32.

.. image:: layout_f150.png
   :width: 900

2 Synthesis
===========

Synthesis at 6.667 ns builds the regulators' 17-bit token sums for speed,
where at 7.5 ns it builds them small, and the estimate puts their outputs at
2.815 ns against 3.529 ns. The counts below are the synthesis script's own.
The register bus stage of attempts 4 and 5 added 195 flops, and the final
netlist, 83bf9a7507a7, has none of them.

.. table:: Synthesis of the base and the grade

   ====================  ============  ============  ============
   figure                base, 7.5 ns  grade, final  with stage
   ====================  ============  ============  ============
   logic cells           47,597        48,350        48,597
   buffers               2,091         1,674         1,789
   flops                 8,545         8,545         8,740
   clock gates           125           125           125
   all cells             49,705        50,041        50,403
   standard cells um2    807,614.9     808,287.0     820,438.5
   slack, synthesis ns   -0.75         -0.67         -1.03
   ====================  ============  ============  ============

3 Path classes
==============

The classes of the plan's estimate were timed on the final layout at
each stage by ``flow/classes.tcl``: placement and the clock tree write them
before their setup repair, and ``make f150-classes`` and
``make f150-classes-signoff`` time the saved stages and the routed database
on sign-off's parasitics. The table gives the number of endpoints that miss
and the worst setup slack at the slow corner. Placement is timed with ideal
clocks, the clock tree on global routes.

.. table:: Setup by class, final layout, ns (missed endpoints)

   ============================  ==========  =============  ==========  ============  ==========  ==========
   class                         plan's      placement,     placement   tree, before  tree        sign-off
                                 estimate    before repair              repair                    parasitics
   ============================  ==========  =============  ==========  ============  ==========  ==========
   token accrual into offer      -0.305      -0.346 (26)    +0.401      +0.493        +0.495      +0.612
   best-effort head into offer   -0.198      +0.350         +0.649      +1.037        +1.026      +0.722
   register bus into gates       -0.185      +1.670         +1.719      +1.270        +1.259      +0.755
   register bus into registers   ..          -0.137 (2)     +0.683      +1.187        +1.242      +0.549
   far inputs                    ..          -0.428 (3)     +0.761      +0.991        +0.837      +0.420
   far outputs                   +0.268      +0.457         +0.714      +0.610        +0.746      +0.721
   SRAM address and data in      +0.58       +1.405         +1.664      +1.708        +1.836      +0.942
   SRAM read data out            +0.58       +0.180         +0.343      +1.051        +1.063      +1.039
   all endpoints                 -0.198      -0.428 (31)    +0.343      +0.493        +0.495      +0.307
   ============================  ==========  =============  ==========  ============  ==========  ==========

Hold at the fast corner missed only after the tree and before its repair,
at 128 endpoints (85 far inputs, worst -0.060 ns). The hold at placement is
not meaningful, because the SRAM clock advance does not exist yet. Port
paths can read up to 0.1 ns apart from sign-off's in these sessions, which
take another register as the mean clock arrival. The reset recovery paths
read +0.99 ns or more at sign-off.

The token accrual missed most at placement before repair. Its cause is the
plan's: the add and the eligibility compare ahead of the offer. The sums
built for speed and the placement's repair closed it. The best-effort head's
path was broken down from the base's sign-off report: 0.555 ns of
clock-to-output, then 1.231 ns in one nand2b_1 driving 160 fF of wire
towards the allocator. Repair at 6.667 ns sizes and buffers that net, and
the worst stage of the grade's path is now 0.592 ns into 104 fF. The
register bus was the worst class in attempt 3 (below), and the final
layout's worst path is the queue's idle flag into a gate enable of input 4
(``link_flit_q[73]`` to ``g_program[1].g_field[2].u_gate``, +0.308 ns).

4 Attempts
==========

Each attempt was ranked by sign-off's timing of its extracted database. The
first two ran from settings files that were not committed and were rebuilt
afterwards in ``build/f150_a1`` and ``build/f150_a2`` to the same figures.

.. table:: Attempts, slack in ns

   ===  ====================================  =======  ======  ======  ==============  ==============  ======  ========
   no.  change                                commit   flow    flow    sign-off setup  sign-off hold   cells   utilisa-
                                                       setup   hold    slow / fast     slow / fast             tion,
                                                                                                               overflow
   ===  ====================================  =======  ======  ======  ==============  ==============  ======  ========
   1    synthesis at 6.667 ns, repair margin  draft    +0.445  +0.051  +0.261/+2.015   +0.155/+0.060   65,000  52%, 0
        0.10 ns, sign-off's Liberty
   2    tie trees at drive 4, padding 2,      draft    +0.528  +0.060  +0.465/+1.941   +0.117/+0.062   63,778  52%, 0
        Metal3 at 0.40
   3    pins from the base's floorplan        4d6e0ab  +0.456  +0.076  +0.216/..       ../+0.061       64,353  52%, 0
   4    register bus stage (RTR_BUS_STAGE)    draft    +0.054  +0.095  -0.050/+1.878   +0.117/+0.070   ..      52%, 0
   5    repair on the final global routes     e5c0246  +0.315  +0.091  +0.302/+1.856   +0.126/+0.074   65,808  52%, 0
   6    attempt 5 without the bus stage       15fd8ec  +0.389  +0.092  +0.308/+1.868   +0.132/+0.063   64,470  52%, 0
   ===  ====================================  =======  ======  ======  ==============  ==============  ======  ========

Flow setup is the final stage's at slow on its own extraction, and flow hold
the worst over both corners.

Attempt 1 passed every slack item, but sign-off's electrical check failed
on 9 reset pins of flops without a reset (2.698 ns of slew against 2.507).
The placement's repair had strung about 30 buffers and inverters behind a
tie-high cell, and one buf_1 drove 1.5 mm of that constant net. The timer
gives a constant net no slew, so no repair sees it. Two tries with a slew
margin on global routes (20% and 12%) added 426 and 379 buffers elsewhere,
the first overflowed one Metal3 edge and the second still failed at 2.871
ns; neither was kept. Attempt 2 gives the tie trees' long nets drive 4 after
the placement's repair (132 cells), which cleared the check. That change
left one or two Metal3 edges over at the last global route, at the middle
and then in the south pin channel, so the AND-OR fields got two sites of
padding and Metal3 an adjustment of 0.40.

The first whole run of attempt 2 failed ``frozen`` on 645 pins and 575
places in the pin order: the pin placer had put the grade's pins in its own
order within the base's edge stretches. Attempt 3 places every signal pin
from the base's floorplan DEF, and its whole run passed ``frozen`` with 5 of
5. Its worst path was the register bus from ``u_config.bus[42]`` to input
2's regulator response register, +0.216 ns, with 0.66 ns in one inv_1
driving 129 fF and the rest in the address decode and read selection.

Attempt 4 adds a register stage of the bus beside each input, behind the
define ``RTR_BUS_STAGE`` (commit fb6315b): each input's units take the bus
from a register of their own, the crossbar's response is registered once
more, and the register port waits one more cycle. The bus classes rose to
+0.763 and +1.121 ns, but the layout read -0.050 ns at sign-off on a
gate-enable path of input 1, from ``link_flit_q[73]`` through the queue's
idle flag, where a nor2_1 drove 70 fF at 0.91 ns. The flow had read that
path at +0.460 ns after its repair on global routes and at -0.051 ns on the
routes made afresh after it, with no repair in between. Attempt 5 repairs
once more on those final routes and reached +0.302 ns at sign-off, 0.013 ns
below the flow, with a far output as its worst path.

Attempt 6 is attempt 5 without the bus stage. It reached +0.308 ns, the bus
into the regulators' registers at +0.549 ns and into their gate enables at
+0.755 ns, so the stage raised the bus paths but not the worst slack. The
stage would also have moved every register access one router cycle later.
It was taken out of the RTL again (commit e5fd2b2), and attempt 6 is the
grade. Its worst paths at sign-off are the queue's idle flag into gate
enables of input 4 (+0.308 to +0.387 ns) and the bridge's credit input
(+0.417 ns).

While the conditions of the repair on global routes were read, the timer's
slack turned out to be in seconds, so a margin made those repairs run every
time and the check of the final routes' slack against ``route_setup_limit``
never fired. The conditions now say what they do (commit 985b3e4), and the
layouts of the base and the grade did not change.

5 Sign-off
==========

The recorded run gave the lines below, among them its verdict. Its figures are in
``runs/signoff.csv`` and ``runs/signoff-summary.rst``::

   PASS  frozen       5 of 5 items passed, 227 s
   PASS  slack        39 of 39 items passed, 209 s
   PASS  ir           2 of 2 items passed, 634 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS noc_router_f150: 30 passed; not applicable: rebuilt, levels, faults, record

The worst setup path at slow, from sign-off's report (clock buffers left
out), ends in one nor2_1 that drives 76 fF of wire to the clock gate::

   Startpoint: g_port[4].u_input.link_flit_q[73]$_DFF_P_
   Endpoint: g_port[4].u_regulator.g_program[1].g_field[2].u_gate.u_cell
     5   31.4539    0.1413    0.4615    3.0723 ^ g_port[4].u_input.link_flit_q[73]$_DFF_P_/Q (sg13g2_sdfrbpq_2)
     2   59.6291    0.1883    0.4923    4.9113 v _044354_/X (sg13g2_or2_2)
     2   35.4874    0.1592    0.3561    6.6009 ^ _058009_/X (sg13g2_and3_2)
     1   75.9605    0.9920    0.7884    7.7337 ^ _079427_/Y (sg13g2_nor2_1)
                    0.9926    0.0219    7.7557 ^ g_port[4].u_regulator.g_program[1].g_field[2].u_gate.u_cell/GATE (sg13g2_slgcp_1)
                             -0.3966    8.0633   library setup time
                                        0.3076   slack (MET)

The grade's figures are compared below with the base's from the release
1.2 run, where the base rebuilt to its release 1.0 netlist.

.. table:: Sign-off figures of the base and the grade

   ======================================  ======================  ======================
   figure                                  base, 7.5 ns            grade, 6.667 ns
   ======================================  ======================  ======================
   setup, function, slow / typ / fast      +0.635, +2.115, +2.688  +0.308, +1.350, +1.868
   hold, function, slow / typ / fast       +0.241, +0.204, +0.099  +0.132, +0.194, +0.063
   setup, shift, slow / typ / fast         +2.521, +4.425, +5.495  +1.742, +3.660, +4.747
   hold, shift, slow / typ / fast          +0.241, +0.204, +0.099  +0.132, +0.194, +0.063
   placed cells                            63,007                  64,470
   cell area                               1,049,168 um2           1,064,115 um2
   utilisation                             51.4%                   51.7%
   ``clk`` insertion, slow / typ / fast    2.438, 1.532, 1.029 ns  2.465, 1.565, 1.064 ns
   ``clk`` skew at the registers           0.195 ns                0.154 ns
   ``clk`` port skew, slow / typ / fast    0.071, 0.054, 0.046 ns  0.081, 0.045, 0.024 ns
   ``cfg_clk`` insertion, slow / fast      0.436, 0.182 ns         0.567, 0.235 ns
   SRAM clock advance, slow                0.923 to 1.034 ns       0.855 to 1.025 ns
   SRAM clock advance, fast                0.398 to 0.447 ns       0.426 to 0.491 ns
   static drop, ``VDD`` / ``VSS``          0.054%, 0.063%          0.058%, 0.080%
   workload power, typical                 113.1 mW                123.8 mW
   workload energy                         13,651 nJ               13,720 nJ
   output payload, goal figure             8,533 Mb/s              9,599 Mb/s
   idle latency                            7 cycles                7 cycles
   ======================================  ======================  ======================

The worst port slack of each interface, from sign-off's endpoint slacks of
function mode (``scripts/port_slack.py``), is given below.

.. table:: Worst port slack by interface, ns

   ==========  ==========  ==========  ==========  ==========  ==========
   interface   direction   base setup  base hold   grade       grade
                                                   setup       hold
   ==========  ==========  ==========  ==========  ==========  ==========
   cpu         input       +2.420      +0.115      +1.580      +0.114
   cpu         output      +2.181      +0.209      +1.392      +0.272
   dma         input       +2.633      +0.127      +1.614      +0.107
   dma         output      +2.541      +0.297      +1.590      +0.308
   sdram       input       +1.780      +0.130      +0.840      +0.154
   sdram       output      +2.062      +0.250      +1.383      +0.245
   flash       input       +1.852      +0.165      +0.787      +0.101
   flash       output      +1.683      +0.257      +0.937      +0.270
   bridge      input       +1.442      +0.120      +0.417      +0.186
   bridge      output      +1.101      +0.388      +0.814      +0.309
   register    input       +8.265      +0.167      +8.558      +0.153
   register    output      +9.537      +0.154      +9.158      +0.169
   ==========  ==========  ==========  ==========  ==========  ==========

The testbench passed all 16 items, gate-level simulation 24 of 24 and the
mutant draw 30 of 30 (control 19 of 20, with survivor 106 as on the base).
The rtl check proved 30,039 of its 30,049 compare points and rests the other
ten, the ECC error flags, on random cycles, as on the base.

6 Project checks and testbenches
================================

``make f150-signoff`` ran the project's checks before sign-off. The
floorplan, scan and layer check passed 16 of 16 with TopMetal2 free, 8,577
scan flops on 8 chains of 1,214 to 1,215 flops and 73 on ``cfg_clk``. The
clock report at slow gave 8,504 registers at 2.445 to 2.613 ns (skew 0.168
ns) and the SRAM advance from 0.855 to 1.025 ns, at fast 1.137 to 1.208 ns
and 0.426 to 0.491 ns. Shift through every chain and the four-state reset
check passed on the routed netlist. The equivalence checker proved the
synthesized, placed and routed netlists equal to the RTL, and sign-off's
``equiv`` proved the routed netlist equal to the synthesized one.

The testbench ran unchanged with the router clock at 20/3 ns. ``make
f150-bench`` and ``make f150-bench-four-state`` passed all 12 runs each,
``regs`` and ``reprogram`` among them, and ``make f150-eco-benches`` passed
the 12 runs of each late change's patched testbench. Sign-off appends the
first clock's period rounded to six digits (6.66667 ns), for which the reset
test finds no common period of the two clocks and fails, so the grade's
design file gives each run the period of 6.666667 ns first, which the
testbench reads.

7 Not checked
=============

The kit's extra rules and density were not run, as on every database. The
views of the grade were written but no top level has read them. Attempt 4's
cell count was not kept, and attempt 3's setup at fast and hold at slow were
read only in its whole run, whose report a later run replaced. The
first two attempts were rebuilt from settings that were not committed.
