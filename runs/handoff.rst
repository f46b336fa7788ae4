..
   ----------------------------------------------------------------------------
   handoff.rst : hand-off views of the base and both changes
   ----------------------------------------------------------------------------

==========================================
Hand-off views of both databases
==========================================

1 Views
=======

``make handoff`` writes one folder for each routed database, the base in
``build/noc_router/handoff/noc_router`` and the database with both late
changes in ``build/noc_router/handoff/noc_router_eco2``. Each folder holds
the files below. The views are generated and never committed.

.. table:: Contents of a hand-off folder

   ============================  ===========================================================
   file                          content
   ============================  ===========================================================
   ``noc_router.gds``            layout, streamed from the routed DEF
   ``noc_router.v``              routed netlist without fill cells
   ``noc_router.lef``            abstract, 4,008.48 by 1,145.34 um, signal pins on Metal2
                                 to Metal4, VDD and VSS on TopMetal1, Metal1 to TopMetal1
                                 blocked over the block
   ``noc_router_CORNER.lib``     timing view of function mode at one corner (slow
                                 ``slow_1p08V_125C``, typical ``typ_1p20V_25C``, fast
                                 ``fast_1p32V_m40C``)
   ``noc_router_CORNER.spef``    parasitics at that corner's RC
   ``func.sdc``, ``shift.sdc``   the block's constraints of both modes, as signed off
   ``sha256sums.txt``            checksums of the files above
   ============================  ===========================================================

The views were made from the databases that sign-off read. Each is given
below with the checksum of its DEF, which is the one that its sign-off run
recorded.

.. table:: Databases

   ===================  =====================================  ============  ==============================================
   folder               database                               DEF SHA-256   sign-off run
   ===================  =====================================  ============  ==============================================
   ``noc_router``       ``build/noc_router/flow/6_final.odb``  570a644ff154  whole sign-off of noc_router at commit
                                                                             59ef5eb, SIGNOFF PASS
                                                                             (``build/signoff_base_try``)
   ``noc_router_eco2``  ``build/noc_router/eco2/6_final.odb``  682f6a0756da  whole sign-off of noc_router_eco2 at commit
                                                                             a54139a, design check failing on a stale
                                                                             testbench copy (``build/signoff_eco2_try``)
   ===================  =====================================  ============  ==============================================

The database with both changes was made again at commit a54139a, where the
change keeps the scan chains whole and 6 scan inputs went back to their
flop's output. Its sign-off failed only the design check, because the
patched testbench copy lacked ``noc_router_reset_tests.svh``. Every timing
check passed, with +0.263 ns of setup slack at slow and +0.103 ns of hold
slack at fast::

   FAIL  design       13 of 14 items passed, 1 s
           fail files: 1 named files do not exist: build/noc_router/eco2/src/tb/noc_router_reset_tests.svh
   SIGNOFF FAIL noc_router_eco2 (not signed off): 30 passed; failed: design; not applicable: rebuilt, levels, faults

Its views were rebuilt at commit 092ecb7, with ``flow/extract.tcl``,
``flow/views.tcl``, ``flow/flow.mk`` and ``eco/eco2.mk`` as committed at
a54139a. The figures of this record were read from the files of that call
at commit 74fafa6 (``git rev-parse --short HEAD``), which changes none of
these scripts::

   make handoff                # 28.9 s, 4 threads, the Makefile's default

Each stage is stamped with the content of its database and scripts, not
their file times, so the hand-off never routes a database again. The call
extracted and timed only the database with both changes, and wrote both
folders again. The base database had been written again after its views
with the same content, so its stamps still matched and its views were
kept. The folder step checks that every file is present and not empty
before it writes the checksums. In the first run at commit 7789513 an
emptied typical view stopped it with exit 2
(``handoff: noc_router_eco2/noc_router_typ_1p20V_25C.lib is missing or
empty``), and the next call wrote the view and the folder again.

The base GDS was streamed again after its sign-off run from the same DEF,
so its checksum (94b03ee27ea4) differs from the one that sign-off recorded
(ed523d5fb3c8). Two streams of one DEF differ only in the dates of the GDS
header. The GDS of the database with both changes is the one that its
sign-off read (b8e643dc5f77). The ECO 1 database keeps its own GDS, netlist
and SPEF and has no views.

2 Parasitics
============

``flow/extract.tcl`` reads the database and writes the abstract. It sets
each via layer to the resistance of the technology LEF, extracts once with
the kit's rules and writes one SPEF for each corner. The rules hold a
nominal model only, so the slow corner's maximum RC is the extracted
capacitance times 1.12 and the fast corner's minimum RC the capacitance
times 0.88, with resistance as extracted. This is how sign-off forms its
corners. The values themselves are scaled and ``*C_UNIT`` stays 1 PF. The
wire capacitance of each SPEF, from ``parasitics.rpt`` beside the views, is
given below against the figures of the two sign-off runs.

.. table:: Wire capacitance by corner

   ==========  =====  =====  =========  =========  ==============  ==============
   corner      RC     scale  base pF    both pF    sign-off base   sign-off both
   ==========  =====  =====  =========  =========  ==============  ==============
   slow        max    1.12   878.9      888.0      839.1           847.9
   typical     nom    1.00   784.7      792.8      749.2           757.0
   fast        min    0.88   690.6      697.7      659.3           666.2
   ==========  =====  =====  =========  =========  ==============  ==============

The router's extractor finds 4.7% more capacitance than the extractor that
sign-off runs on the same rules, in both databases. The flow's final SPEF,
which the views read before (section 8), has that capacitance too but less
than half the wire delay, because the platform's estimate settings leave
every via above the contact at a tenth of the LEF's resistance in the
database. The comparison net by net with sign-off's typical SPEF of the same
database (in a session of the router) is given below.

.. table:: Parasitics against sign-off's typical SPEF

   =============================  =================  ===================
   SPEF                           capacitance ratio  Elmore delay ratio
   =============================  =================  ===================
   flow's final SPEF, base        1.047              0.461
   typical view SPEF, base        1.047              1.000
   flow's final SPEF, both        1.047              0.460
   typical view SPEF, both        1.047              1.000
   =============================  =================  ===================

The capacitance ratios hold for the current files. The delay ratios were
measured at commit 7789513, the rows of both changes on the database before
the scan fix (DEF 6c892fe8a6e7), and were not measured again.

3 Timing views
==============

``flow/views.tcl`` writes each corner's view in a session of its own, with
only that corner's Liberty loaded and its own SPEF read. The cells' Liberty
is the flow platform's copy
(``$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_CORNER.lib``, revision
0.1.3), which sign-off times with, and the SRAMs' Liberty is the kit's. The
views follow sign-off so that the top level reads the block as it was signed
off. The layout stages read the kit's newer cell Liberty (revision 0.1.4),
which gives each pin a range of capacitance where the platform's gives one
value, and differs in part of the delay tables. That difference is listed
in section 9 and is not changed on a frozen layout.

With sign-off's SPEF in place of the view's, the same session gives
sign-off's own worst setup and hold slack at slow in both databases (+0.635
and +0.241 ns in the base, +0.263 and +0.252 ns with both changes). The gap
between a view session and sign-off therefore comes from the router's
extraction alone (section 2). At slow it costs 0.22 ns of worst setup slack
in the base (+0.419 against +0.635 ns) and 0.13 ns with both changes
(+0.133 against +0.263 ns).

The constraints are ``constraints/func.sdc`` without its
``set_driving_cell`` lines. Each view is one cell ``noc_router`` with 902
signal pins. It holds 442 setup and 440 hold arcs on the inputs, an early
and a late clock-to-output arc on each of the 442 outputs, and the minimum
and maximum clock tree path, the minimum period and the minimum pulse width
of ``clk`` and ``cfg_clk``.

The setup and hold arcs carry the block's own 5% derates. The
clock-to-output arcs and the clock tree paths are nominal, so a top level
that derates cell delays by 5% gets the block's own figures back. No arc
holds clock uncertainty. This was read off at commit 7789513 by timing one
path of each kind with and without the derates.

4 Port arcs against sign-off
============================

Each view session times the ports again from the clock pin, with no outside
delay, no uncertainty, the specification's driver (``sg13g2_buf_4``) on every
input and its load on every output, and writes the worst arc of each port
group to ``noc_router_CORNER.ports`` beside the view. These are the arcs of
the view as a top level with the same driver, load and 5% derates reads
them. A group is every port of one flit link (``cpu_*``), or the register
port on ``cfg_clk``. The tables give the arcs of each database beside the
worst sign-off slack of the same group, from the sign-off run's
``timing/func/CORNER/sta.tsv``. The worst input arcs of a flit link end at
its link register, and those of the register port at a held request word.
The worst output arcs start at a crossbar output register, a queue's credit
register or a configuration register. No input reaches an SRAM pin, and no
output starts at one.

.. table:: Port arcs and sign-off port slacks of the base, ns

   ========  =========  ========  ========  ========  ========  ========  ========  ========  ========
   corner    group      setup     hold      out max   out min   in setup  in hold   out       out hold
                        arc       arc                           slack     slack     setup     slack
                                                                                    slack
   ========  =========  ========  ========  ========  ========  ========  ========  ========  ========
   slow      cpu        -0.688    1.864     4.664     3.015     2.420     0.385     2.181     0.640
   ..        dma        -0.902    1.832     4.297     3.218     2.633     0.420     2.541     0.850
   ..        sdram      -0.807    1.752     4.032     3.103     1.780     0.503     2.062     0.724
   ..        flash      -0.885    1.765     4.408     3.128     1.852     0.493     1.683     0.755
   ..        bridge     -0.465    1.841     4.984     3.546     1.442     0.407     1.101     1.162
   ..        register   1.778     -0.230    1.254     0.856     8.265     0.516     9.537     0.458
   typical   cpu        -0.486    1.182     2.844     1.872     3.161     0.212     3.045     0.361
   ..        dma        -0.617    1.162     2.639     1.994     3.292     0.234     3.247     0.488
   ..        sdram      -0.579    1.131     2.490     1.929     2.498     0.264     2.649     0.416
   ..        flash      -0.606    1.116     2.700     1.941     2.523     0.285     2.437     0.431
   ..        bridge     -0.337    1.171     3.016     2.164     2.258     0.224     2.115     0.650
   ..        register   1.072     -0.131    0.765     0.534     9.098     0.295     9.884     0.263
   fast      cpu        -0.365    0.806     1.826     1.240     3.564     0.115     3.532     0.209
   ..        dma        -0.453    0.795     1.708     1.324     3.652     0.127     3.648     0.297
   ..        sdram      -0.434    0.790     1.627     1.281     2.880     0.130     2.981     0.250
   ..        flash      -0.435    0.759     1.746     1.287     2.880     0.165     2.862     0.257
   ..        bridge     -0.280    0.803     1.915     1.420     2.725     0.120     2.688     0.388
   ..        register   0.666     -0.068    0.495     0.357     9.573     0.167     10.076    0.154
   ========  =========  ========  ========  ========  ========  ========  ========  ========  ========

.. table:: Port arcs and sign-off port slacks of the database with both changes, ns

   ========  =========  ========  ========  ========  ========  ========  ========  ========  ========
   corner    group      setup     hold      out max   out min   in setup  in hold   out       out hold
                        arc       arc                           slack     slack     setup     slack
                                                                                    slack
   ========  =========  ========  ========  ========  ========  ========  ========  ========  ========
   slow      cpu        -0.697    1.879     4.656     3.030     2.417     0.381     2.217     0.642
   ..        dma        -0.915    1.848     4.316     3.231     2.633     0.416     2.536     0.851
   ..        sdram      -0.820    1.766     4.046     3.116     1.780     0.500     2.060     0.726
   ..        flash      -0.898    1.780     4.422     3.141     1.852     0.491     1.682     0.757
   ..        bridge     -0.479    1.854     4.996     3.557     1.442     0.407     1.102     1.161
   ..        register   1.778     -0.230    1.254     0.856     8.265     0.516     9.537     0.458
   typical   cpu        -0.492    1.192     2.851     1.881     3.159     0.209     3.055     0.363
   ..        dma        -0.625    1.172     2.650     2.003     3.291     0.231     3.243     0.489
   ..        sdram      -0.587    1.140     2.499     1.937     2.498     0.262     2.647     0.417
   ..        flash      -0.615    1.125     2.709     1.950     2.523     0.283     2.436     0.432
   ..        bridge     -0.345    1.179     3.024     2.171     2.257     0.224     2.116     0.649
   ..        register   1.072     -0.131    0.765     0.534     9.098     0.295     9.884     0.263
   fast      cpu        -0.368    0.812     1.830     1.245     3.563     0.113     3.537     0.210
   ..        dma        -0.458    0.801     1.715     1.329     3.652     0.125     3.646     0.298
   ..        sdram      -0.439    0.796     1.632     1.286     2.880     0.129     2.980     0.250
   ..        flash      -0.440    0.765     1.751     1.292     2.880     0.165     2.861     0.258
   ..        bridge     -0.285    0.807     1.920     1.424     2.725     0.120     2.689     0.387
   ..        register   0.666     -0.068    0.495     0.357     9.573     0.167     10.076    0.154
   ========  =========  ========  ========  ========  ========  ========  ========  ========  ========

The arcs agree with sign-off once the budgets are counted from the mean
clock arrival at the registers, L (section 5). An input's setup slack is the
period less uncertainty, budget, L and the setup arc, and its hold slack is
L less the hold arc and the hold uncertainty. An output's setup slack is the
period less uncertainty and budget, plus L, less the late clock-to-output,
and its hold slack is the early clock-to-output less L and the hold
uncertainty. For the bridge inputs of the base at slow the setup slack is
7.5 - 0.225 - 3.75 - 2.438 + 0.465 = 1.552 ns, against 1.442 ns at
sign-off. Over every group, corner and database the figures so computed lie
between 0.15 ns below and 0.14 ns above sign-off's. Sign-off launches the
budget from one reference register's derated arrival, 5% later for setup
and 5% earlier for hold, and credits the clock path that an output shares
with that register, which the mean arrival does not.

The connection ID pins of the bridge link load their driver most.
``bridge_rx_conn[1]`` presents 0.31 pF and the other three 0.22 to 0.28 pF,
against at most 0.09 pF at every other flit pin. The specification's driver
adds 0.43 ns to the setup arc of ``bridge_rx_conn[1]`` at slow, 0.22 ns at
typical and 0.11 ns at fast.

5 Clock insertion delay
=======================

Each view carries the insertion delay of its clocks as the minimum and
maximum clock tree path, nominal. The values below are those of a rising
edge at zero slew on the clock pin. The earliest sinks of ``clk`` are the
SRAM clock pins, which the tree reaches about 1 ns ahead of the registers.
The values are given with sign-off's mean arrival at the registers, L, which
counts from the input of the specification's driver on the clock pin, and
with the minimum period of ``clk`` that each view states.

.. table:: Insertion delay and minimum period, ns

   ========  ========  ==========  ==========  ==============  ==============  ==========  ==========
   database  corner    clk min     clk max     cfg_clk min     cfg_clk max     sign-off L  clk min
                                                                               clk, cfg    period
   ========  ========  ==========  ==========  ==============  ==============  ==========  ==========
   base      slow      1.403       2.516       0.361           0.364           2.438,      7.081
                                                                               0.436
   base      typical   0.880       1.593       0.230           0.233           1.532,      4.281
                                                                               0.272
   base      fast      0.593       1.079       0.159           0.161           1.029,      2.834
                                                                               0.182
   both      slow      1.408       2.531       0.361           0.364           2.451,      7.367
                                                                               0.436
   both      typical   0.883       1.602       0.230           0.233           1.540,      4.607
                                                                               0.272
   both      fast      0.595       1.085       0.159           0.161           1.034,      3.061
                                                                               0.182
   ========  ========  ==========  ==========  ==============  ==============  ==========  ==========

Both slow views state a minimum period below 7.5 ns. The minimum period is
set by paths into the allocator's offer register at every corner of both
databases except the base at slow. There the enable of a regulator's clock
gate from the register bus flop ``u_config.bus[3]`` sets it with +0.419 ns
in the view session, against +0.507 ns into ``u_allocator.offer[83]``. With
both changes the path from ``u_crossbar.above_reserve[2]`` to
``u_allocator.offer[47]`` sets it with +0.133 ns, where sign-off reads
+0.263 ns.

6 Reading the views at the top level
====================================

The top level should read the views as follows.

1. One corner a session. Each session reads one Liberty view and, for flat
   timing, the SPEF of the same corner. With two corners in one session a
   timer can mix their delays. Sign-off also times each corner alone.
2. Its own drivers and loads. The views were written without driving cells,
   so every arc is a table over the slew at the pin. The pin capacitance of
   each input includes the block's own wire to its first cell.
3. Latency. Every arc counts from the ``clk`` or ``cfg_clk`` pin of the
   block, whose registers are clocked L later (2.44 ns at slow in the base,
   2.45 ns with both changes). The specification's port budgets count from
   that mean arrival, so the top's clock tree must reach the block's clock
   pins about L ahead of the registers that face the block. Otherwise the
   outputs lose L of setup and the inputs L of hold. A tree builder can take
   the block's insertion delay from the clock tree paths of the view.
4. Derates and uncertainty. The top applies its own 5% derates, which give
   the clock-to-output arcs the block's own back, and its own clock
   uncertainty. The setup and hold arcs already hold the block's derates.
5. Mode. The views are of function mode, with ``scan_en`` and ``scan_mode``
   held at 0, which the top must hold too. Shift mode is not in the views.
   ``shift.sdc`` states the chain ports' budgets of that mode.
6. Constraints. ``func.sdc`` and ``shift.sdc`` are the block's own
   constraints and state its budgets. They source the sign-off command's
   helper for the mean clock arrival and are not meant for the top's own
   timing.

7 Figures that rest on the SRAM models
======================================

No port arc passes through an SRAM, so the tables of section 4 rest on the
cell Liberty alone. The figures below rest on the SRAMs' own views.

- The minimum insertion delay of ``clk`` is the arrival at the SRAM clock
  pins, whose load comes from the SRAMs' Liberty.
- The read path from each SRAM's data output to its read register, which
  uses the SRAM's clock-to-output, keeps 1.69 ns at slow in the base's view
  session before uncertainty (1.70 ns with both changes), and so does not
  set the minimum period.
- The block's worst hold path ends at an SRAM data input (+0.099 ns in the
  base and +0.103 ns with both changes at sign-off, fast) and rests on the
  SRAMs' hold tables. It is inside the block and not in the views.
- The fast views pair the cells at -40 C with the SRAMs' fast view at
  -55 C, the only fast corner of the SRAM kit.

8 Before and after
==================

Before the corner extraction every view read the flow's final SPEF and the
kit's cell Liberty, as the layout stages do. The views of the first run at
commit 7789513 read the corner SPEF with the kit's cell Liberty, and the
current views read the corner SPEF with the platform's cell Liberty. The
figures of each kind are given below. The first two columns were measured
again at commit 74fafa6 in sessions of the router that ran
``flow/views.tcl`` with only the Liberty and SPEF changed, and the base's
figures agree with those measured at commit 7789513.

.. table:: Views before and after, ns

   ==============================================  ==========  ==========  ==========
   figure                                          flow SPEF,  corner      corner
                                                   kit         SPEF, kit   SPEF,
                                                   Liberty     Liberty     platform
                                                                           Liberty
   ==============================================  ==========  ==========  ==========
   base, slow, ``clk`` insertion delay, max        2.387       2.535       2.516
   base, slow, ``clk`` minimum period              6.972       7.220       7.081
   base, slow, cpu setup arc                       -0.597      -0.664      -0.688
   base, slow, cpu clock-to-output, max            4.378       4.688       4.664
   base, slow, bridge clock-to-output, max         4.664       5.007       4.984
   base, slow, block setup WNS in the session      +0.528      +0.280      +0.419
   base, fast, cpu hold arc                        0.774       0.820       0.806
   base, fast, block hold WNS in the session       +0.071      +0.057      +0.088
   both, slow, ``clk`` minimum period              7.182       7.511       7.367
   both, slow, block setup WNS in the session      +0.318      -0.011      +0.133
   ==============================================  ==========  ==========  ==========

The flow's final SPEF gave about 0.3 ns less clock-to-output and 0.15 ns
less insertion delay at slow, and so was optimistic for setup at the top.
The platform's Liberty takes about 0.02 ns off each and gives the block
0.14 ns more setup slack in its session. With the kit's Liberty the slow
view of both changes stated a minimum period above 7.5 ns while sign-off
passed. With the Liberty that sign-off reads it states 7.367 ns.

9 Open items
============

- The layout stages of the base and both late changes read the kit's cell
  Liberty (revision 0.1.4), while sign-off and the views read the platform's
  copy (revision 0.1.3). Those layouts are frozen, so their stages keep the
  kit's revision. In the view sessions the kit's revision gives the block
  0.14 ns less setup slack at slow (section 8). The derivative's stages read
  the platform's copy (section 10).
- The flow's own extracted timing (``final_timing.rpt``,
  ``eco2_timing.rpt``) uses the vias at a tenth of their resistance, as
  section 2 shows, and the kit's cell Liberty. It differs from sign-off in
  both directions, +0.528 against +0.635 ns in the base and +0.318 against
  +0.263 ns with both changes.
- The delay ratios of section 2 were not measured again on the current
  database with both changes.
- The view writer leaves out exceptions with ``-through`` or ``-to``, which
  are the bounds of the register-port crossings inside the block. No port
  exception is of that kind, so the port arcs do not depend on them.
- No top-level session has read these views, so the reading of section 6
  is unchecked.

The whole sign-off of the database with both changes, which failed on the
stale testbench copy (section 1), is closed. Run again with a current copy
at commit f21767c, it gave SIGNOFF PASS on the DEF of these views
(682f6a0756da), and so did the release run of commit 4374658 (run records
*Sign-off at every level*, section 5, and *Release 1.0*, sections 2 and 3).

10 Views of the derivative
==========================

``make handoff`` also builds the views of ``noc_router_c8`` in
``build/noc_router_c8/handoff/noc_router``, with the same scripts, one
extraction and one session a corner. They were built at commit 09220f5 from
the database that the derivative's recorded sign-off read (run record
*Sign-off of noc_router_c8*) in 31 seconds. The wire capacitance of each
corner SPEF is given below against sign-off's.

.. table:: Wire capacitance of the derivative by corner

   ==========  =====  ==========  ===========
   corner      scale  views pF    sign-off pF
   ==========  =====  ==========  ===========
   slow        1.12   1,038.3     990.5
   typical     1.00   927.0       884.4
   fast        0.88   815.8       778.2
   ==========  =====  ==========  ===========

The router's extractor again finds 4.8% more capacitance than sign-off's.
The view sessions read +0.502 ns of setup at slow and +0.066 ns of hold at
fast, against sign-off's +0.658 and +0.091 ns. The derivative's layout
stages already time with the platform's cell Liberty and the LEF's via
resistance, so this gap comes from the extraction alone. The port arcs of
the derivative's views were not compared with sign-off's port slacks item by
item, as section 4 does for the base.

11 Views of backlog promotion in metal
======================================

``make handoff`` also builds the views of the metal-only change (run record
*Backlog promotion in metal*) in ``build/noc_router/handoff/noc_router_eco1_metal``,
from the change's own extraction with the technology LEF's via resistance
and the cell Liberty that sign-off reads, one corner a session, in 22
seconds. The extraction gives 881.9, 787.5 and 693.0 pF of wire capacitance
at the slow, typical and fast corners. The view sessions read +0.423 ns of
setup at slow and +0.088 ns of hold at fast, against sign-off's +0.643 and
+0.100 ns. No top-level session has read these views.

12 Views of the 150 MHz grade
=============================

``make handoff`` also builds the views of the grade ``noc_router_f150`` (run
record *Speed grade noc_router_f150*) in
``build/noc_router_f150/handoff/noc_router``, with the grade's own
``func.sdc`` and ``shift.sdc`` at 6.667 ns. They come from the grade's own
extraction with the technology LEF's via resistance and the cell Liberty
that sign-off reads, one corner a session, from constraints without the
driving cells. The view sessions read +0.101, +1.375 and +1.885 ns of setup
and +0.160, +0.152 and +0.073 ns of hold at the slow, typical and fast
corners, against sign-off's +0.308 ns setup at slow and +0.063 ns hold at
fast. No top-level session has read these views.

13 Views of the power recovery revision
=======================================

``make handoff`` also builds the views of the power recovery revision
``noc_router_lp`` (run record *Power recovery revision noc_router_lp*) in
``build/noc_router_lp/handoff/noc_router``, with the base's ``func.sdc``
and ``shift.sdc``. They come from the revision's own extraction with the
technology LEF's via resistance and the cell Liberty that sign-off reads,
one corner a session, from constraints without the driving cells. The view
sessions read +0.403, +2.123 and +2.698 ns of setup and +0.098, +0.059 and
+0.038 ns of hold at the slow, typical and fast corners (run 64, 21 s on 8
threads), against sign-off's +0.639 ns setup at slow and +0.062 ns hold at
fast. No top-level session has read these views.

14 Views of the revision with deadlines from arrival
====================================================

``make handoff`` also builds the views of the revision with deadlines from
arrival ``noc_router_ts`` (run record *Revision noc_router_ts*) in
``build/noc_router_ts/handoff/noc_router``, with the base's ``func.sdc``
and ``shift.sdc``. They come from the revision's own extraction with the
technology LEF's via resistance and the cell Liberty that sign-off reads,
one corner a session, from constraints without the driving cells. The view
sessions read +0.778, +2.286 and +2.748 ns of setup and +0.145, +0.079 and
+0.037 ns of hold at the slow, typical and fast corners (run 72, commit
11bc04c, 8 threads), against sign-off's +0.981 ns setup at slow
and +0.072 ns hold at fast. No top-level session has read these views.

15 Views of the base from sign-off's extraction
===============================================

The integration trial (run record *Integration trial noc_strip*) showed
that views written from the router's own extraction, which finds 4.7% more
wire capacitance than sign-off's, read the block's clock-to-output long
and its hold optimistic against flat timing on sign-off's parasitics, and
that the clock pins' clock-tree paths (the latest register path and the
SRAM taps) were no target for the partners' clock. The views are now made
as follows, by the same make rules for every database:

- Each corner's Liberty view is written in a session of its own from the
  SPEF of that corner in the database's whole sign-off (for the base,
  ``build/signoff/noc_router/parasitics``), with the cell Liberty that
  sign-off reads and the functional constraints without their driving
  cells. The hand-off folder carries those SPEFs in place of the router's
  own. The rule refuses a sign-off run whose inputs do not hold the
  database's routed DEF, and stamps the SPEFs without their date line, so
  a repeated sign-off with the same extraction leaves the views as they
  are.
- After the view is written, the clock-tree path tables of its ``clk`` and
  ``cfg_clk`` pins are replaced, maximum and minimum alike, by the mean
  arrival of the port registers from the pin, rise and fall apart, at each
  input transition of the table's index (808 registers on ``clk`` and 67 on
  ``cfg_clk`` for the base; the counts are read from the database's
  sign-off report and checked). A report beside each view
  (``noc_router_CORNER.clocks``) gives those tables and sign-off's insertion
  delay, which the session reproduces to 0.5 ps.
- The abstract is written from the routed database as before; a check
  compares its pins' antenna areas with the cells on their nets in the
  routed DEF (``noc_router.antenna``).

For the base, against the views of release 1.5, clock-to-output is 45 to
65 ps shorter at the slow corner, 24 to 38 ps at typical and 13 to 22 ps at
fast; setup and hold arcs move by up to 34 ps in the same direction; the
clock-tree paths of ``clk`` at a sharp edge are 2.420 and 2.409 ns (rise,
fall) at slow, against a maximum of 2.516 ns and a minimum of 1.403 ns
before; the LEF is byte for byte the same. The view sessions read +0.635,
+2.031 and +2.659 ns of setup and +0.241, +0.159 and +0.086 ns of hold at
the slow, typical and fast corners on sign-off's parasitics of run 75. The
routed netlist, DEF and GDS are unchanged (8a283f44c56c, 570a644ff154).
The other six hand-off databases took the same method in release 1.6's
``make handoff`` (run 84), each from its own whole run of the release
command. Their view sessions read the figures below, setup and hold in ns,
on sign-off's parasitics; the port-register counts come from each
database's sign-off report and the clock figures from its ``.clocks``
report.

.. table:: View sessions of release 1.6 (run 84)

   =========================  ==============  ==============  ==============  =============  =============
   database                   slow            typical         fast            ``clk`` port   ``cfg_clk``
                              setup / hold    setup / hold    setup / hold    registers,     port
                                                                              slow, from     registers,
                                                                              the pin        slow
   =========================  ==============  ==============  ==============  =============  =============
   base                       0.635 / 0.241   2.031 / 0.159   2.659 / 0.086   808, 2.415     67, 0.367
   both changes               0.263 / 0.252   2.032 / 0.157   2.659 / 0.084   808, 2.429     67, 0.367
   backlog promotion, metal   0.642 / 0.246   2.030 / 0.158   2.659 / 0.087   808, 2.419     67, 0.367
   derivative                 0.656 / 0.174   1.895 / 0.113   2.534 / 0.068   810, 2.483     67, 0.232
   speed grade                0.307 / 0.133   1.392 / 0.152   1.896 / 0.063   812, 2.419     69, 0.416
   power recovery revision    0.639 / 0.113   2.134 / 0.063   2.703 / 0.038   809, 2.546     69, 0.314
   deadlines from arrival     0.980 / 0.147   2.308 / 0.082   2.761 / 0.036   812, 2.552     67, 0.448
   =========================  ==============  ==============  ==============  =============  =============

The counts differ from the base's where a database's scan chains end on
other registers or its register port has more registers on port paths. No
top level has read these views but the base's.
