..
   ----------------------------------------------------------------------------
   lp.rst : power recovery of the revision noc_router_lp
   ----------------------------------------------------------------------------

==========================================
Power recovery revision noc_router_lp
==========================================

1 Power of the base by group
============================

The base's workload power was split by ``scripts/power_groups.py``. It read
the databases of the release 1.3 clean rebuild of commit 2f28d32, whose
build folder is ``/var/cache/rel13``: sign-off's per-instance report of its
power check (``signoff/noc_router/power/instances.tsv``, workload run, mode
func, typical corner, 113.1 mW), the routed netlist
``noc_router/flow/6_final.v`` and the synthesis register record
``noc_router/synth/synth_registers.tsv``. The command was::

   python3 scripts/power_groups.py \
      --instances /var/cache/rel13/signoff/noc_router/power/instances.tsv \
      --netlist /var/cache/rel13/noc_router/flow/6_final.v \
      --registers /var/cache/rel13/noc_router/synth/synth_registers.tsv

It took 2.2 s and 175 MB of memory. A flop counts as behind a gate when the
net on its clock pin leads back through buffers and inverters to a clock
gate's output, and as free-running when it leads to a clock port. The clock
tree is every buffer, inverter and delay cell met on those traces, the
traces from clock gates and SRAM clock pins included, and a tree cell is
behind a gate when its own input leads back to a gate. Each flop takes its
group from the source register that the register record names for it. All
8,545 kept register bits of the record keep their instance names in the
routed netlist, and the 32 spare flops that the layout adds are named by
instance. Fill, antenna and tie cells have a row of their own and draw no
power. The locked testbench has no run without flit traffic, so idle power
is not measured.

The classes of cells in the base's release sign-off are listed below.

.. table:: Workload power of the base by class (release 1.3, typical)

   =============================  ==========  =======
   class                          base count  base mW
   =============================  ==========  =======
   SRAMs                                  15    47.85
   flops behind clock gates            2,280     1.59
   free-running flops on clk           6,224    38.64
   free-running flops on cfg_clk          73     0.15
   clock tree, free-running            1,086    15.54
   clock tree behind gates               493     0.55
   clock gates                           125     0.27
   other logic                        49,012     8.52
   fill, antenna and tie cells       167,644     0.00
   total                             226,952   113.11
   =============================  ==========  =======

The same run's flops are split by register group below.

.. table:: Workload power of the base's flops by register group (release 1.3, typical)

   ======================================  ==========  =======
   register group                          base count  base mW
   ======================================  ==========  =======
   lookup entries, free-running                 1,040     5.82
   response registers, free-running               510     2.93
   error and drop counters, free-running          245     1.40
   queue tail pointers, free-running              270     1.47
   head pointers and counts, free-running         590     3.28
   headroom counts, free-running                  280     1.51
   token counts, free-running                     720     4.25
   slacks, free-running                           510     2.75
   data path, free-running                      1,560    12.21
   programmed fields, behind gates              1,320     0.05
   best-effort port array, behind gates           960     1.54
   spare flops, free-running                       32     0.19
   rest, free-running                             540     2.99
   all flops                                    8,577    40.38
   ======================================  ==========  =======

The same split of the base rebuilt in ``build/`` gives the same tables, and
so does a run without the register record, by instance names alone.

1.1 Against the revision's plan
-------------------------------

The revision's plan took its figures from the same report. They are set
beside the run's in the table below, where a blank means that the plan
gives no figure.

.. table:: The base's split beside the revision's plan (release 1.3, typical)

   ================================  ======  =====  ==========  =======
   item                              count   mW     plan count  plan mW
   ================================  ======  =====  ==========  =======
   SRAMs                                 15  47.85          15     47.9
   flops                              8,577  40.38       8,577     40.4
   flops behind clock gates           2,280   1.59       2,353      1.7
   free-running flops                 6,297  38.79       6,224     38.6
   clock tree buffers and inverters   1,579  16.09       1,518     15.6
   clock gates                          125   0.27         125      0.3
   other logic                       49,012   8.52                  9.0
   lookup entries                     1,040   5.82       1,040      5.8
   response registers                   510   2.93         510      2.9
   error and drop counters              245   1.40         240      1.4
   queue tail pointers                  270   1.47         270      1.5
   head pointers and counts             590   3.28         485
   headroom counts                      280   1.51         245
   token counts and slacks            1,230   7.00       1,230      7.0
   data path                          1,560  12.21       1,560     12.2
   ================================  ======  =====  ==========  =======

The plan counts the 73 flops of the register port's ``cfg_clk`` side (the
held request, the response registers and the synchronisers, 0.15 mW) with
the gated flops, which gives its 2,353 flops at 1.7 mW. They are clocked on
every ``cfg_clk`` edge, so the trace puts them among the free-running flops.
Its 6,224 free-running flops at 38.6 mW are exactly the flops on ``clk``.

The plan's 1,518 clock cells are those that the clock tree synthesis built
(``clkbuf_*``, 15.44 mW). Its 15.6 mW fits these with the eight buffers of
the ``clk`` trunk (0.18 mW), and its 9.0 mW of other logic fits the run's
8.52 mW with the SRAM clock branch of 48 buffers and 5 delay cells
(0.47 mW). The trace counts all 61 of these cells in the clock tree. The
clock tree with the clock gates, 16.36 mW, equals the clock power that
sign-off's power check gives for the same run.

Three groups hold more flops here because each takes the flags loaded by
the same statements in the RTL. The error and drop counters include the
five ``drop_sticky_q`` flags (240 count bits alone take 1.37 mW). The head
pointers and counts include the 105 non-empty, several and full flags of the
queues (485 pointer and count bits alone take 2.69 mW). The headroom counts
include the 35 ``room_left_q`` flags (245 count bits alone take 1.34 mW).

The rest, 540 flops at 2.99 mW, is mostly the allocator's offers (185 flops,
1.21 mW), the crossbar's credit counters and flags (55 flops, 0.31 mW), the
configuration block's bus and answer registers on ``clk`` (67 flops,
0.37 mW), the ``cfg_clk`` side (73 flops, 0.15 mW) and the lookup stage's
control bits. The 32 spare flops are clocked by the ``clk`` tree and take
0.19 mW.

1.2 Checks on bad input
-----------------------

The script stops with exit code 1 and a message on a missing file, a missing
column, a line that does not parse, a flop whose clock it cannot trace, a
netlist and report of different databases and totals that disagree with the
report. Each was seen once on a copy of the base's inputs in
``build/power_groups_dev``, with the other inputs those of the command
above, as listed below.

.. table:: Runs of the script on bad input

   ===============================================  =========================================================================
   bad input                                        message
   ===============================================  =========================================================================
   report without ``leakage_w``                     ``no_leakage.tsv: no column leakage_w in the header``
   report line 1000 ending in ``n``                 ``garbled.tsv:1000: can't parse the line 'FILLER_101_24 ... 0.0 n'``
   report with an extra ``ghost_buffer`` row        ``totals disagree: the classes hold 226,952 instances and 113.1117 mW,
                                                    the report 226,953 and 113.1147 mW; not in ... 6_final.v: ghost_buffer``
   netlist with one flop's clock on a logic net     ``can't trace the clock of g_port[0].u_input.double_count_q[0]$_DFFE_PP0P_/CLK:
                                                    net _030964_ is driven by _071976_ (sg13g2_o21ai_1)``
   missing register record                          ``can't read build/power_groups_dev/missing.tsv: No such file or directory``
   grade's netlist beside the base's report         ``_042931_ of build/noc_router_f150/flow/6_final.v is not in ... instances.tsv``
   ===============================================  =========================================================================

The check that the register groups hold every flop and their power was not
seen to fail, because no input can put a flop in two groups or none.

2 RTL, synthesis and testbench
==============================

The clock gates sit behind the define ``RTR_LOW_POWER`` (commit 752caed):
145 gates on 2,065 flops (specification, section 5.1). Each port's SRAM
enables stay one net. With the define at its default, synthesis in scratch
folders gave the released netlists of the base (f3cc79229413), the
derivative (3a0d70bacdba), the grade (83bf9a7507a7) and both late changes
(17507028933c and ff2aa6f9cf4e), whose patches apply with line offsets (run
49). The revision's synthesis counts are given below beside the base's.

.. table:: Synthesis of the base and the revision (run 49)

   ==================  ========  ========
   count               base      revision
   ==================  ========  ========
   logic cells         47,597    45,358
   buffers             2,091     1,641
   flops               8,545     8,545
   clock gates         125       270
   all cells           49,705    47,016
   cell area, um2      807,615   787,798
   worst slack, ns     -0.746    -0.940
   ==================  ========  ========

The entries load the write data on their own gated clocks, so synthesis
builds no hold multiplexer for them, and the revision is 19,817 um2
smaller. Its worst synthesis path, in the allocator's offer selection, is
repaired in the layout as the base's is.

The locked testbench passed on the revision unchanged: 12 of 12 runs in
Verilator (``make lp-bench``) and 12 of 12 in the four-state simulator
(``make lp-bench-four-state``). Both late changes' patched testbenches with
the define set passed 24 of 24 runs (``make lp-eco-benches``). Sign-off's
bench, coverage and mutant draw on the revision (run 60) gave::

   PASS  bench        16 of 16 items passed, 67 s
   PASS  coverage     3 of 3 items passed, 72 s
   PASS  mutants      2 of 2 items passed, 254 s
           note: survivor 107 (control): rtl/rtr_regulator.sv:249: g_port[0].u_queue.offer_valid
                 stuck at 1 in 'grant & offer_valid', in the logic of g_port[0].u_regulator.g_bucket[0].debit

Survivor 107 is the base's control mutant 106 (run record *Mutant
survivors*, section 3), renumbered because the regulator's lines moved. It
can't be seen at the pins and stays listed. No mutant of a new gate's
enable survived.

3 Attempts
==========

Each attempt was laid out in its own build folder and ranked by sign-off's
power and timing on its own extracted database (``signoff run
signoff/noc_router_lp.toml --only power,slack -D build=FOLDER --out
build/signoff_lp_NAME``, with ``clocks`` and ``electrical`` where noted).
Before each run the power by group, the worst paths, the clock tree log
and the congestion report of the last one were read. The attempts are
listed below.

.. table:: Attempts (sign-off power at typical; setup at slow and hold at fast, sign-off and flow)

   ====  ===========================================  ========  ================  ===============  ======  ======  =====  =====  ========
   no.   change                                       power mW  setup ns, sign-   hold ns, sign-   cells   clock   gates  util.  overflow
                                                                off / flow        off / flow               bufs.
   ====  ===========================================  ========  ================  ===============  ======  ======  =====  =====  ========
   1     gates in, base's flow with sign-off          100.54    +0.830 / +0.815   +0.066 / +0.100  62,972  1,999   270    52%    0
         Liberty and 0.10 ns margin
   2     ties beside their loads, leaf slew 0.13 ns   97.19     +0.605 / +0.710   +0.060 / +0.101  63,586  1,864   270    51%    0
   3     as 2, leaf slew 0.18 ns                      ..        ..                ..               ..      1,813   ..     ..     2
   4     as 2, clusters at most 100 um (50 um)        ..        .. / +0.878       .. / +0.100      63,593  2,144   270    52%    0 (1)
   5     leaf slew 0.16 ns, sizing recovery           ..        ..                ..               ..      1,792   ..     ..     1
   6     as 5, two sites of padding on AND-OR cells   ..        ..                ..               ..      1,690   ..     ..     1
   7     as 6, Metal3 eased to 0.40                   ..        ..                ..               ..      1,690   ..     ..     1
   8     as 7, Metal3 0.35, port fanout 8             ..        ..                ..               ..      1,690   ..     ..     1
   9     as 2, ``cfg_clk`` port fanout at most 8      97.25     +0.639 / +0.775   +0.062 / +0.102  63,593  1,864   270    51%    0
   10    as 9, sizing recovery                        97.06     +0.606 / +0.662   +0.061 / +0.101  63,574  1,864   270    52%    0
   11    as 10, electrical repair with 15% margin     ..        ..                ..               ..      1,864   ..     ..     3
   ====  ===========================================  ========  ================  ===============  ======  ======  =====  =====  ========

Cells are the routed database's standard cells without fill, decap and
antenna cells, clock buffers those that the tree synthesis built on both
clocks (on ``clk`` alone for attempt 3, whose folder was removed after the
run), and utilisation the flow's. Attempt 4 at 50 um built 3,659 buffers on
``clk`` and left one edge short. The power of each attempt by group is
given below.

.. table:: Workload power by class of the base and attempts 1, 2, 9 and 10 (typical)

   =============================  ==========  =======  ======  =====  =====  ========  =====  =============
   class                          base count  base mW    1 mW   2 mW   9 mW  10 count  10 mW  difference mW
   =============================  ==========  =======  ======  =====  =====  ========  =====  =============
   SRAMs                                  15    47.85   47.85  47.83  47.83        15  47.83          -0.02
   flops behind clock gates            2,280     1.59    1.87   1.85   1.85     4,345   1.85          +0.26
   free-running flops on clk           6,224    38.64   27.05  26.98  26.98     4,159  26.95         -11.68
   free-running flops on cfg_clk          73     0.15    0.15   0.15   0.15        73   0.15          -0.00
   clock tree, free-running            1,086    15.54   13.58  10.66  10.67     1,038  10.66          -4.89
   clock tree behind gates               493     0.55    0.79   0.65   0.65       901   0.65          +0.10
   clock gates                           125     0.27    0.60   0.60   0.60       270   0.60          +0.33
   other logic                        49,012     8.52    8.65   8.46   8.51    47,596   8.36          -0.15
   fill, antenna and tie cells       167,644     0.00    0.00   0.00   0.00   165,137   0.00          +0.00
   total                             226,952   113.11  100.54  97.19  97.25   223,534  97.06         -16.05
   =============================  ==========  =======  ======  =====  =====  ========  =====  =============

The table was printed by ``scripts/power_groups.py`` with the base's
inputs of section 1 and ``--compare`` with each attempt's
``power/instances.tsv``, routed netlist and register record; the difference
is that of attempt 10 against the base.

Attempt 1 put the gates in with the base's flow, the sign-off Liberty and
the 0.10 ns setup margin. The gated flops dropped from 38.64 to 27.05 mW,
but the free-running clock tree fell only from 15.54 to 13.58 mW: its leaves
drove 5.5 registers each on average against 7.6 in the base, because the
free-running flops are sparser and the tree's slew aim (84 ps at the slow
corner, from the library's pace) kept the clusters small.

Attempt 2 aimed the leaves at 130 ps, below sign-off's limit of 150 ps at
the typical corner, and put each tie cell beside its loads (section 6 of
this record). The free-running tree drove the same sinks with smaller
buffers and took 10.66 mW, 2.92 mW less. Its electrical check then failed
on fanout: the tree drove the 11 leaf buffers of ``cfg_clk`` straight from
the port, over the kit's limit of 8.

Attempts 3 to 8 looked for more in the tree and paid for it in routing.
A slew aim of 0.18 ns, and one of 0.16 ns with sizing recovery, each left
one or two Metal2 edges a track short at the final global route beside the
crossbar's AND-OR field at (2102, 374) um, the tightest place of every
attempt (95 to 96% of what the detailed router fills). Two sites of padding
on the AND-OR cells, as the grade has, moved the shortfall to a Metal3 edge
at (2232, 691) um, and easing Metal3 to 0.40 and then 0.35 moved it to the
south pin channel in front of the flash port, where the base too has its
tightest place. Bounding the clusters' span (attempt 4) gave more buffers,
not fewer: 2,144 at 100 um and 3,659 at 50 um.

Attempt 9 is attempt 2 with the ``cfg_clk`` port's loads split under two
buffers (``clock_port_fanout``), and passed power, slack, clocks and
electrical. Attempt 10 added sizing recovery after setup repair on the
global routes, with the setup and hold margins kept, and saved 0.19 mW,
as the budget of 0.2 mW foresaw. Its whole run (run 61) failed electrical,
because sign-off extracts more capacitance than the stage estimates::

   FAIL  electrical   13 of 19 items passed, 148 s
           fail slew/func/slow_1p08V_125C: 2 pins over; worst g_port[0].u_queue.u_sram_high.g_256x16.u_macro/B_ADDR[2]
                0.623 ns (at most 0.5952), g_port[0].u_queue.u_sram_mid.g_256x32.u_macro/B_ADDR[4] 0.5982 ns (at most 0.5952)
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst rebuffer973/X 343 fF (at most 300)

Repairing the limits after recovery with a 15% margin (attempt 11) added 95
buffers and left three Metal2 edges short at the same AND-OR field. Sizing
recovery was then taken out of the flow, and attempt 9 is the revision.

4 Clock tree
============

The tree of the revision is built for the gated leaves. A gate is placed by
its own flops, because before the tree it drives them alone, and its gated
net gets its own leaf buffers. The figures of the tree are given below
beside the base's, from the tree builder's log and the routed netlists
(the leaf counts by tracing each clock pin to its driver).

.. table:: Clock tree of the base and the revision (run 63)

   ==========================================  ===============  ===============
   figure                                      base             revision
   ==========================================  ===============  ===============
   buffers built on ``clk`` and ``cfg_clk``    1,518            1,864
   clock gates                                 125              270
   free-running tree cells, power              1,086, 15.54 mW  1,038, 10.67 mW
   free-running leaf buffers, registers each   850, 7.6         770, 5.9
   tree cells behind gates, power              493, 0.55 mW     901, 0.65 mW
   leaf buffers behind gates, registers each   362, 6.2         701, 6.1
   leaf slew aim at slow                       84 ps (library)  130 ps
   largest slew at a register, slow            112 ps           131 ps
   largest clock-pin slew, typical (sign-off)  68 ps            93 ps
   ``clk`` insertion, slow / typ / fast        2.438, 1.532,    2.567, 1.596,
                                               1.029 ns         1.055 ns
   ``clk`` skew at the registers, slow         0.195 ns         0.246 ns
   ``clk`` port skew, slow / typ / fast        0.071, 0.054,    0.125, 0.055,
                                               0.046 ns         0.029 ns
   ``cfg_clk`` insertion, slow / fast          0.436, 0.182 ns  0.437, 0.174 ns
   SRAM clock advance, slow                    0.923 to         0.977 to
                                               1.034 ns         1.027 ns
   SRAM clock advance, fast                    0.398 to         0.405 to
                                               0.447 ns         0.454 ns
   ==========================================  ===============  ===============

Insertion, skew and port skew are sign-off's (``clocks`` check, run 63;
the base's of run 48), and the SRAM advance the project's clock report of
the routed database (``make checks-lp``). The revision's tree has 346 more
buffers than the base's, but 2,065 registers less on the free-running
tree, whose buffers are smaller at the slower aim, so its clock power is
11.92 mW against 16.36 mW. The leaves behind the gates drive six registers
each, because each gate's 6 to 34 registers are spread over clusters of at
most eight. The ``cfg_clk`` port drives two buffers (``clock_port_fanout``),
where the tree alone had put its 11 leaf buffers on the port.

5 Power of the revision by group
================================

Sign-off's power check of the revision's recorded whole run (run 63,
workload, typical corner) gives 97.25 mW, 15.86 mW below the base's 113.11
mW and 4.55 mW below the target of 101.8 mW. It is split below beside the
base's (``scripts/power_groups.py``, base inputs as in section 1, and
``--compare build/signoff/noc_router_lp/power/instances.tsv
build/noc_router_lp/flow/6_final.v
build/noc_router_lp/synth/synth_registers.tsv``).

.. table:: Workload power of the base and the revision by class (typical)

   =============================  ==========  =======  ==============  ===========  =============
   class                          base count  base mW  revision count  revision mW  difference mW
   =============================  ==========  =======  ==============  ===========  =============
   SRAMs                                  15    47.85              15        47.83          -0.02
   flops behind clock gates            2,280     1.59           4,345         1.85          +0.26
   free-running flops on clk           6,224    38.64           4,159        26.98         -11.66
   free-running flops on cfg_clk          73     0.15              73         0.15          -0.00
   clock tree, free-running            1,086    15.54           1,038        10.67          -4.88
   clock tree behind gates               493     0.55             901         0.65          +0.10
   clock gates                           125     0.27             270         0.60          +0.33
   other logic                        49,012     8.52          47,615         8.51          -0.00
   fill, antenna and tie cells       167,644     0.00         165,273         0.00          +0.00
   total                             226,952   113.11         223,689        97.25         -15.86
   =============================  ==========  =======  ==============  ===========  =============

The flops of the same runs are split by register group below.

.. table:: Workload power of the base's and the revision's flops by register group (typical)

   ======================================  ==========  =======  ==============  ===========  =============
   register group                          base count  base mW  revision count  revision mW  difference mW
   ======================================  ==========  =======  ==============  ===========  =============
   lookup entries, free-running                 1,040     5.82               0         0.00          -5.82
   lookup entries, behind gates                     0     0.00           1,040         0.02          +0.02
   response registers, free-running               510     2.93               0         0.00          -2.93
   response registers, behind gates                 0     0.00             510         0.04          +0.04
   error and drop counters, free-running          245     1.40               0         0.00          -1.40
   error and drop counters, behind gates            0     0.00             245         0.01          +0.01
   queue tail pointers, free-running              270     1.47               0         0.00          -1.47
   queue tail pointers, behind gates                0     0.00             270         0.20          +0.20
   head pointers and counts, free-running         590     3.28             590         3.25          -0.03
   headroom counts, free-running                  280     1.51             280         1.50          -0.01
   token counts, free-running                     720     4.25             720         4.21          -0.04
   slacks, free-running                           510     2.75             510         2.73          -0.02
   data path, free-running                      1,560    12.21           1,560        12.26          +0.05
   programmed fields, behind gates              1,320     0.05           1,320         0.05          -0.00
   best-effort port array, behind gates           960     1.54             960         1.53          -0.01
   spare flops, free-running                       32     0.19              32         0.18          -0.00
   rest, free-running                             540     2.99             540         3.00          +0.02
   all flops                                    8,577    40.38           8,577        28.99         -11.39
   ======================================  ==========  =======  ==============  ===========  =============

The four gated groups fell from 11.62 to 0.27 mW, and the free-running
clock tree from 15.54 to 10.67 mW. The clock gates took 0.33 mW more and
the tree behind them 0.10 mW more. Against the plan's estimates the gates
gave 11.35 mW (9.5 mW for the first lever and 1.3 mW for the tail
pointers), and the tree 4.78 mW net (1.5 to 3 mW). The tail pointers keep
0.20 mW, because their gates open on every write (5.5% of cycles for a
guaranteed queue and 33% for the best-effort queue). No covering enable was
built.

6 SRAM figure against the access count
======================================

``scripts/sram_access.py --run build/signoff/noc_router_lp`` reads the
duties of each macro's enables from sign-off's activity file and the
macros' Liberty that the power check read, and gives the figure below.

.. code-block:: text

   ======  =====  ============  ===========  ========  =======  ==========  ===============  =================  ===========
   macro   count  writes/cycle  reads/cycle  write pJ  read pJ  leakage uW  access count mW  sign-off model mW  sign-off mW
   ======  =====  ============  ===========  ========  =======  ==========  ===============  =================  ===========
   256x32     10        0.6633       0.6967     33.45    26.01        1.59            53.74              37.55        37.55
   256x16      5        0.6633       0.6967     18.46    14.19        0.40            14.75              10.28        10.28
   total      15        0.6633       0.6967                           1.99            68.49              47.83        47.83
   ======  =====  ============  ===========  ========  =======  ==========  ===============  =================  ===========

Each port's two enables have the same duty (0.6633 for writes and 0.6967
for reads), so they are one net. At the kit's energies the access count
gives 68.49 mW, and sign-off, taking the two enables as independent,
47.83 mW. The base's release run gives the same duties and 68.49 against
47.85 mW. A read saved is worth 36.12 pJ in sign-off's figure for a 256x32
macro against 26.01 pJ in the Liberty. The revision changes no SRAM access.
The script stops with a message on a missing pin's activity, enables of
one port with different duties, a line it can't parse, a missing file and a
Liberty without the access tables, and each was seen once on a copy of the
base's inputs.

7 Tie cells
===========

Synthesis drives every constant pin from one tie cell of each kind. In the
released layouts global placement's timing-driven repair buffers those two
nets across the die before ``repair_tie_fanout`` runs, which then gives
tie cells only to the first buffers of each tree, and the timer gives a
constant net no slew, so no repair sizes them. With ``tie_beside_loads``
the tie nets are held by ``dont_touch`` through global placement, and
every load gets its own tie cell. The floorplan check counts the buffers and
inverters behind tie cells (item ``tie buffers``): 0 behind 5,192 tie cells
on the revision's placed and routed databases (run 63), against 526 in the
base and its late changes, 501 in the derivative and 539 in the grade, whose
layouts are held to those counts as released. Checked as a layout with no
listed count, the grade's routed database fails::

   FAIL  tie buffers          539 buffers and inverters behind 2 of 3678 tie cells (at most 0)

On the base's placement the setting gave 0 buffers behind ties against
526, 1,514 more tie cells, placement setup +0.660 against +0.662 ns and
0.4% more cell area.

8 Sign-off
==========

The recorded whole run (run 63, commit 8bd1075, ``make lp-signoff
SIGNOFF_FLAGS=--record THREADS=8``, 14 minutes) gave the lines below. Its
figures are in ``runs/signoff.csv`` and ``runs/signoff-summary.rst``::

   PASS  electrical   19 of 19 items passed, 132 s
   PASS  slack        39 of 39 items passed, 134 s
   PASS  frozen       5 of 5 items passed, 213 s
   PASS  clocks       16 of 16 items passed, 317 s
   PASS  power        4 of 4 items passed, 392 s
   PASS  ir           2 of 2 items passed, 596 s
   PASS  mutants      2 of 2 items passed, 611 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS noc_router_lp: 30 passed; not applicable: rebuilt, levels, faults, record

The revision's figures are compared below with the base's release
figures (run 48).

.. table:: Sign-off figures of the base and the revision

   ======================================  ======================  ======================
   figure                                  base                    revision
   ======================================  ======================  ======================
   setup, function, slow / typ / fast      +0.635, +2.115, +2.688  +0.639, +2.200, +2.746
   hold, function, slow / typ / fast       +0.241, +0.204, +0.099  +0.195, +0.120, +0.062
   setup, shift, slow / typ / fast         +2.521, +4.425, +5.495  +1.060, +3.600, +5.059
   hold, shift, slow / typ / fast          +0.241, +0.204, +0.099  +0.195, +0.120, +0.062
   synthesized cells (sign-off's count)    49,690                  47,001
   placed cells                            63,007                  63,610
   cell area                               1,049,168 um2           1,053,791 um2
   utilisation                             51.4%                   51.5%
   ``clk`` insertion, slow / typ / fast    2.438, 1.532, 1.029 ns  2.567, 1.596, 1.055 ns
   ``clk`` skew at the registers           0.195 ns                0.246 ns
   ``clk`` port skew, slow / typ / fast    0.071, 0.054, 0.046 ns  0.125, 0.055, 0.029 ns
   SRAM clock advance, slow                0.923 to 1.034 ns       0.977 to 1.027 ns
   SRAM clock advance, fast                0.398 to 0.447 ns       0.405 to 0.454 ns
   static drop, ``VDD`` / ``VSS``          0.054%, 0.063%          0.051%, 0.057%
   workload power, typical                 113.1 mW                97.3 mW
   clock power (tree and gates)            16.36 mW                11.92 mW
   SRAM power (sign-off's figure)          47.85 mW                47.83 mW
   workload energy                         13,651 nJ               11,737 nJ
   output payload                          8,533 Mb/s              8,533 Mb/s
   idle latency                            7 cycles                7 cycles
   ======================================  ======================  ======================

The worst setup path in shift mode at slow is the asynchronous reset from
``rst_n`` through the scan-mode reset multiplexer to the allocator's offer
registers, 6.18 ns against its bound of 7.5 ns, through 30 buffers; the
base's reaches the same bound with 2.52 ns to spare. The worst function
path is the allocator's offer selection, as in the base.

The worst port slack of each interface, from sign-off's endpoint slacks of
function mode (``scripts/port_slack.py base=RELEASE_RUN revision=RUN``), is
given below.

.. table:: Worst port slack by interface, ns

   ==========  ==========  ==========  ==========  ==========  ==========
   interface   direction   base setup  base hold   revision    revision
                                                   setup       hold
   ==========  ==========  ==========  ==========  ==========  ==========
   cpu         input       +2.420      +0.115      +2.398      +0.062
   cpu         output      +2.181      +0.209      +2.179      +0.225
   dma         input       +2.633      +0.127      +2.783      +0.069
   dma         output      +2.541      +0.297      +2.494      +0.236
   sdram       input       +1.780      +0.130      +1.976      +0.076
   sdram       output      +2.062      +0.250      +1.988      +0.250
   flash       input       +1.852      +0.165      +1.487      +0.081
   flash       output      +1.683      +0.257      +1.906      +0.243
   bridge      input       +1.442      +0.120      +1.871      +0.080
   bridge      output      +1.101      +0.388      +1.236      +0.354
   register    input       +8.265      +0.167      +8.526      +0.157
   register    output      +9.537      +0.154      +9.445      +0.199
   ==========  ==========  ==========  ==========  ==========  ==========

The testbench passed all 16 items, gate-level simulation 24 of 24, coverage
3 of 3 and the mutant draw 30 of 30 (control 19 of 20, survivor 107). The
rtl check rests ten compare points, the ECC error flags, on random cycles,
as on the base. The routed database is drawn below (``make
runs/layout_lp.png`` from the picture of ``make lp-signoff``).

.. image:: layout_lp.png
   :width: 900

9 Project checks and hand-off
=============================

``make lp-signoff`` ran the project's checks on the routed database before
sign-off (run 63). The floorplan check passed 17 of 17 items with TopMetal2
free, on the placement and on the routed DEF. The clock reports at slow and
fast are in section 4. The scan shift passed through all eight chains with
8,577 of 8,577 flops on them, and the four-state reset check (``xcheck``)
left no unknown control output. Equivalence proved the synthesized, the
placed and the routed netlists equal to the RTL with the define set (each
exit 0, in 4 to 7 s), and sign-off's ``equiv`` the routed netlist equal to
the synthesized one.

``make handoff-lp`` built ``build/noc_router_lp/handoff/noc_router`` in
21 s (run 64). The view sessions read +0.403, +2.123 and +2.698 ns of setup
and +0.098, +0.059 and +0.038 ns of hold at the slow, typical and fast
corners, against sign-off's +0.639 ns setup at slow and +0.062 ns hold at
fast. No top-level session has read these views.

10 Not measured or not checked
==============================

- Idle power. The locked testbench's 12 runs all send flits, so no run
  without traffic exists. Gating the data path registers by their valid
  bit, which only idle cycles would show, waits for a revision that adds
  such a run.
- Covering enables on head pointers, counts, headroom, token counts and
  slacks were not built, so none has a proof or an assertion.
- Sizing recovery was measured (attempt 10, 0.19 mW) but is not in the
  revision, because it broke the electrical limits at sign-off and their
  repair overflowed the global route.
- A read skipped for a repeated offer was not tried.
- The kit's extra DRC rules and density were not run, as on every database.
