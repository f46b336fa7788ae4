..
   ----------------------------------------------------------------------------
   release_notes.rst : releases of noc_router and their sign-off
   ----------------------------------------------------------------------------

========================
noc_router release notes
========================

``noc_router`` is released as a set of routed databases for the top level:
the base, its late changes, the eight-connection derivative, the 150 MHz
speed grade, the power recovery revision and the revision with deadlines
from arrival, and from release 1.6 with the integration trial
``noc_strip``, a top level that reads the base's views. From release 1.7
``make drc-full`` runs the kit's whole DRC deck on every GDS of the
release clone. A release is one
commit. A fresh clone of it with an empty
build folder is rebuilt and signed off by ``make signoff
SIGNOFF_FLAGS=--release THREADS=8`` (from release 1.5 ``make -j2 signoff
SIGNOFF_FLAGS=--release THREADS=8 SIGNOFF_JOBS=7``), under whose release bars
any open item fails, and ``make handoff`` then builds the views in the same
clone. Each release keeps the databases of the one before it, as the SHA-256
of their routed netlists shows. Releases are listed newest first, and the run
numbers are those of the run table (`Runs of noc_router
<../runs/README.rst>`__).

1 Release 1.7
=============

Release 1.7 is commit 8d53cdf. It keeps the eight databases of release 1.6
as they were and lays out the integration trial again, with its partners'
reset synchronisers behind a wrapper of their own and its TopMetal2 strap
places taken from the block's views. It adds three checks that a chip team
asks for before tapeout: the kit's whole DRC deck on every GDS (``make
drc-full``), a proof of the ten ECC flags' next states against the RTL in
every database's checks, and the TopMetal2 spacing of the kit's rule TM2.bR
in the strip's checks. A fresh clone of it, with an empty build folder and
beside the locked limits and testbench, was rebuilt and signed off by
``make -j2 signoff SIGNOFF_FLAGS=--release THREADS=8 SIGNOFF_JOBS=7``. The
first invocation lost the sign-off of the first late change to the
machine's out-of-memory killer, because full-deck runs were going beside
it. The second, in the same clone and build folder, found every layout up
to date, redid every check and whole sign-off in 111 minutes and exited
with 0. All nine configurations gave SIGNOFF PASS with nothing open, and
the lock check and the record check passed in each. The routed netlists
and DEFs of the eight databases were identical to release 1.6's, each
block's GDS equal to release 1.6's apart from the dates of its headers,
and the strip's netlist equal to its recorded run 90 (a23e4cee99c2).
In the same clone, ``make drc-full``'s run of each database, started as
that database's sign-off passed, ran the kit's main and extra rules on
every GDS, 862 rules each, and found no marker on any of the nine, and
``make drc-full`` then summed the runs (runs 91 and 92, run record `Release 1.7
<../runs/release-1.7.rst>`__, figures in `Sign-off figures of release 1.7
<../runs/release-1.7-summary.rst>`__).

The strip's release figures are given below. Its targets are those of
section 2.

.. table:: Release 1.7, the integration trial

   =========================================  ==========================================
   figure                                     value
   =========================================  ==========================================
   func setup, slow / typical / fast          +1.709 / +2.466 / +2.836 ns
   func hold, slow / typical / fast           +0.237 / +0.131 / +0.065 ns
   shift setup, slow                          +1.926 ns
   cells, synthesized / placed                899 / 4,773
   die                                        5.25 mm2 (4,097.28 x 1,281.42 um)
   output payload, idle latency               8,533 Mbit/s, 9 cycles
   workload power, typical                    124.31 mW, the block's 113.11 mW in it
   drop of both levels, VDD / VSS             6.535 / 6.634 mV (limit 36 mV)
   partner clock less port registers,         +29.8 / +11.6 / +5.8 ps
   ``clk``, slow / typical / fast
   views against flat timing                  within the band on every interface but
                                              ``bridge_rx`` setup at slow (-60.5 ps)
   TopMetal2 spacing, smallest gap            15 um (5 um required)
   routed netlist, SHA-256                    a23e4cee99c2
   =========================================  ==========================================

Closed in release 1.7:

- **Whole DRC deck.** The kit's extra rules had never run on a database.
  They ran on every GDS of release 1.7, whose block layouts equal release
  1.6's, and on release 1.6's own GDS of the base and the strip: 862 rules
  each, no marker, so there was no finding to fix. The block is delivered without fill, which the chip adds,
  so the density rules are not run (run record `Whole DRC deck of every
  database <../runs/full-deck.rst>`__).
- **ECC flags.** The next states of ``single_error_q`` and
  ``double_error_q`` of the five input stages are proved equal to the RTL
  in every database's synthesized netlist, registers paired, on both
  designs cut at the registers that feed the input stages: 10 of 10 in
  each, exit 0 (run 87, run record `Proof of the ECC flag points
  <../runs/flag-proof.rst>`__). Across the whole netlist with paired
  registers the equivalence tool gave no answer in two attempts.
- **TopMetal2 spacing.** The strip's checks measure the kit's TM2.bR on its
  final GDS, straps, via landings and pins: 26 wide lines, smallest gap
  15 um, no place under 5 um; two 10 um lines 4 um apart over 60 um fail as
  they must (run 88, run record `TopMetal2 spacing of noc_strip
  <../runs/tm2-spacing.rst>`__).
- **The trial's fixes.** The partners' reset synchronisers stand behind
  ``strip_reset_sync``, and the strap places come from the block's abstract
  and the feed model, with the row height from the site. The straps came
  out byte-identical, and the strip's recorded whole run passed again (run
  90, run record `Trial top level, second layout
  <../runs/strip-wrapper.rst>`__).

The flow's equivalence runs with ``mode: replace`` (synthesized, placed and
routed netlists and the late changes) prove the netlist equal to the RTL at
every output (442 ports, 434 with ``scan_out`` taken off) and at the 3,980
input pins of the 15 SRAMs, in every cycle and for every input sequence,
with registers free and scan held off. No ECC flag reaches an output or an
SRAM pin. Each feeds only its own 16-bit error counter, which is read on
``cfg_rdata``, so these runs prove that every read of an error counter
returns the RTL's count, which rules out any flag fault that changes a
count. They prove nothing about the flags at the macro inputs, and a flag
wrong only where it cannot change its count (the count at 0xFFFF, or the
register port writing the counter in that cycle) lies outside them. The
new proof covers those cases on the synthesized netlists, and sign-off's
``equiv`` check carries each synthesized netlist to the routed one register
by register.

Open in release 1.7, besides what section 5.2 and the README list:

- The base's view reads ``bridge_rx`` setup 60.5 ps below flat timing at
  the slow corner, 11 ps past the band, for the cause given in release
  1.6; only a buffer at each pin inside the block would close it (listed
  in ``signoff/pending``).
- Control mutants 95 and 104 of the strip's bench survive, since the block
  hides the register partner's synchroniser bypass and request level at
  the pins; the partner reset bench of the project's checks catches both.
- The flag proof pairs registers only within the input stages, and
  sign-off's ``rtl`` check still lists the ten next states as left on
  random runs, since it does not read the project's proof.
- The TopMetal2 spacing is measured one edge pair at a time, so a notched
  strap edge could hide a run over 50 um.
- The release build ran ``make signoff`` twice in its clone, as above, and
  ``make handoff`` was not run in it; the hand-off views of release 1.6
  stand, and the base's, which the strip reads, were rebuilt by ``make
  signoff``.

2 Release 1.6
=============

Release 1.6 is commit 8dddd73. It adds the integration trial ``noc_strip``
(specification, section 15) and keeps the eight databases of release 1.5
as they were; the base's hand-off views are now written from sign-off's
own extraction, with the port registers' clock arrival in their clock
pins. A fresh clone of it, with an empty build folder and beside the locked
limits and testbench, was rebuilt and signed off by ``make -j2 signoff
SIGNOFF_FLAGS=--release THREADS=8 SIGNOFF_JOBS=7`` in 93 minutes: the eight
databases and the strip to GDS, the project's checks of each, the base's
views, and the whole sign-off of each configuration with the release bars,
then the strip's flat timing and drop sum. All nine configurations gave
SIGNOFF PASS with nothing open, and the lock check and the record check
passed in each. The routed netlists of the eight databases were identical
to their releases' (8a283f44c56c, c633be38d747, 4786505d0a57,
0f790274bfa8, 24524838af33, 39726ef6f383, d256f1a53850, 746dd5b5f82a),
and the strip's to its recorded run's (6f14441dcc99). ``make handoff``
then built the views of all seven hand-off databases in the same clone by
the new method (runs 83 and 84, run record `Release 1.6
<../runs/release-1.6.rst>`__, figures in `Sign-off figures of release 1.6
<../runs/release-1.6-summary.rst>`__).

The strip's targets are its limits: the base's clocks, budgets, crossing
bound, drop and signal layers at the top's pins, at most 2,000 cells of
its own, a die of at most 5.6 mm2, at least 8,500 Mbit/s and an idle
latency of at most 10 cycles at its pins, and the acceptance of the views
against flat timing (specification, section 15).

.. table:: Release 1.6, the integration trial

   =========================================  ==========================================
   figure                                     value
   =========================================  ==========================================
   func setup, slow / typical / fast          +1.668 / +2.486 / +2.847 ns
   func hold, slow / typical / fast           +0.260 / +0.144 / +0.073 ns
   shift setup, slow                          +4.281 ns
   cells, synthesized / placed                899 / 4,236
   die                                        5.25 mm2 (4,097.28 x 1,281.42 um)
   output payload, idle latency               8,533 Mbit/s, 9 cycles
   workload power, typical                    124.05 mW, the block's 113.11 mW in it
   drop of both levels, VDD / VSS             6.491 / 6.525 mV (limit 36 mV)
   partner clock less port registers,         -0.1 / -12.3 / -14.7 ps
   ``clk``, slow / typical / fast
   views against flat timing                  within the band on every interface but
                                              ``bridge_rx`` setup at slow (-56.1 ps)
   routed netlist, SHA-256                    6f14441dcc99
   =========================================  ==========================================

Closed in release 1.6: the integration trial. No top level had read the
hand-off views before; the strip reads the base's, with its partners'
registers in bands around the block, its pins along the bands, a TopMetal2
grid at the feed model, its clock balanced to the block's port registers,
and its own bench, checks and whole sign-off, and its flat timing compares
the views with the block's routed netlist and sign-off's parasitics. The
trial corrected the integration notes' clock target, the views' parasitics
(now sign-off's) and clock-tree paths, and added rules for partner resets
in scan mode, pin order, antenna and the heavily loaded bridge inputs
(integration notes, sections 4, 7 and 13). Design review rows I1 to I4 are
in, each with the run or test that covers it.

Open in release 1.6, besides what section 5.2 and the README list:

- The base's view reads ``bridge_rx`` setup 56.1 ps below flat timing at
  the slow corner, 6 ps past the band, because four block inputs carry
  1.2 mm of the block's wire before its first buffer, and hold on those
  pins is optimistic by up to 55 ps; only a buffer at each pin inside the
  block would close it (listed in ``signoff/pending``).
- Control mutant 101 of the strip's bench survives, since the block hides
  the register partner's request level at the pins; the partner reset
  bench of the project's checks catches it.
- The drop sum takes the top's worst drop for every feed point, because
  sign-off gives the block as one node.
- The views of the late changes, the metal change, the derivative, the
  grade and both revisions are made by the new method but no top level has
  read them.

3 Release 1.5
=============

Release 1.5 is commit 06d0e05. It adds the revision with deadlines from
arrival ``noc_router_ts`` and keeps the seven databases of release 1.4 as
they were. A fresh clone of it, with an empty build folder and beside the
locked limits and testbench, was rebuilt and signed off by ``make -j2
signoff SIGNOFF_FLAGS=--release THREADS=8 SIGNOFF_JOBS=7`` in 103 minutes:
the eight databases to GDS, the project's checks of each, and the whole
sign-off of each configuration with the release bars, with the derivative
and the new revision beside the chain of the others. All eight
configurations gave SIGNOFF PASS with nothing open, and the lock check and
the record check passed in each. The routed netlists of the seven earlier
databases were identical to their releases' (8a283f44c56c, c633be38d747,
4786505d0a57, 0f790274bfa8, 24524838af33, 39726ef6f383, d256f1a53850),
and the revision's to its recorded run's (746dd5b5f82a). ``make handoff``
then built the views of all seven hand-off databases in the same clone
(run 73, run record `Release 1.5 <../runs/release-1.5.rst>`__, figures in
`Sign-off figures of release 1.5 <../runs/release-1.5-summary.rst>`__).

The revision's release figures are given below beside the power recovery
revision's, from the same release run. Its targets are the base's (section
5.1) with a ceiling of 120,000 cells, an outline of 5.0 to 6.2 mm2 and no
power goal.

.. table:: Release 1.5, power recovery revision and revision with deadlines from arrival

   ==================================  ======================  ======================
   figure                              power recovery          deadlines from arrival
   ==================================  ======================  ======================
   func setup, slow / typical / fast   +0.639 / +2.200 /       +0.981 / +2.399 /
                                       +2.746 ns               +2.837 ns
   func hold, slow / typical / fast    +0.195 / +0.120 /       +0.235 / +0.151 /
                                       +0.062 ns               +0.072 ns
   shift setup, slow / typical / fast  +1.060 / +3.600 /       +4.034 / +5.347 /
                                       +5.059 ns               +6.074 ns
   ``clk`` insertion, slow / fast      2.567 / 1.055 ns        2.591 / 1.089 ns
   static drop, VDD / VSS              0.051 / 0.057%          0.066 / 0.082%
   workload power, typical             97.3 mW                 131.2 mW
   die                                 4.59 mm2                6.13 mm2
   output payload                      8,533 Mb/s              8,533 Mb/s
   placed cells                        63,610                  96,896
   routed netlist, SHA-256             d256f1a53850            746dd5b5f82a
   ==================================  ======================  ======================

Closed in release 1.5: the revision with deadlines from arrival, which
closes design review row S2 for itself. Each guaranteed flit's slack counts
from its write, with the deadline in force when its slack is formed; each
input has a fourth SRAM for the arrival stamps, five slack registers per
queue with read-ahead and bypass by position, and wrap counts that keep
every age exact up to saturation. Its specification (section 14), the
grant order in the interface specification, the Murphi model of the
read-ahead, the testbench copy with the new cases and the model's
counterexamples, the two stamp placements compared at global route, a
planned reset tree, the project checks, whole sign-off, hand-off views and
design review rows H1 to H5 are in. The finding of the review of release
1.4 is closed: the reset of the new revision is distributed as a planned
tree, with 4.03 ns to spare in shift mode where the power recovery revision
had 1.06 ns. Continuous integration (``.ci/run``), now two streams under ``make -j2``, passed on a clean clone in 13 minutes (run 74). Open: row S2 in every other database; no bench case reads a flit
after three stamp counter wraps; the workload makes no stamp read; the
testbench copy takes 42.7 s in the four-state simulator; the revision's
cells exceed the plan's estimate, leaving 2.6% of growth in its outline;
idle power of both revisions is not measured. What stays open otherwise is
listed in section 5.2 and in the README.

4 Release 1.4
=============

Release 1.4 is commit 57bd81f. It adds the power recovery revision
``noc_router_lp`` and keeps the six databases of release 1.3 as they were.
A fresh clone of it, with an empty build folder and beside the locked
limits and testbench, was rebuilt and signed off by
``make signoff SIGNOFF_FLAGS=--release THREADS=8`` in 107 minutes: the
seven databases to GDS, the project's checks of each, and the whole
sign-off of each configuration with the release bars. All seven
configurations gave SIGNOFF PASS with nothing open, and the lock check
passed in each. The routed netlists of the six earlier databases were
identical to their releases' (8a283f44c56c, c633be38d747, 4786505d0a57,
0f790274bfa8, 24524838af33, 39726ef6f383), and the revision's to its
recorded run's (d256f1a53850). ``make handoff`` then built the views of all
six hand-off databases, the revision's included, in the same clone (run 65,
run record `Release 1.4 <../runs/release-1.4.rst>`__, figures in `Sign-off
figures of release 1.4 <../runs/release-1.4-summary.rst>`__).

The revision's release figures are given below beside the base's, from the
same release run. Its targets are the base's (section 5.1) with the
workload power at most 101.8 mW.

.. table:: Release 1.4, base and power recovery revision

   ==================================  ======================  ======================
   figure                              base                    revision
   ==================================  ======================  ======================
   func setup, slow / typical / fast   +0.635 / +2.115 /       +0.639 / +2.200 /
                                       +2.688 ns               +2.746 ns
   func hold, slow / typical / fast    +0.241 / +0.204 /       +0.195 / +0.120 /
                                       +0.099 ns               +0.062 ns
   shift setup, slow / typical / fast  +2.521 / +4.425 /       +1.060 / +3.600 /
                                       +5.495 ns               +5.059 ns
   ``clk`` insertion, slow / fast      2.438 / 1.029 ns        2.567 / 1.055 ns
   static drop, VDD / VSS              0.054 / 0.063%          0.051 / 0.057%
   workload power, typical             113.1 mW                97.3 mW
   clock power, tree and gates         16.4 mW                 11.9 mW
   output payload                      8,533 Mb/s              8,533 Mb/s
   placed cells                        63,007                  63,610
   routed netlist, SHA-256             8a283f44c56c            d256f1a53850
   ==================================  ======================  ======================

Closed in release 1.4: the power recovery revision in the base's slot, with
145 clock gates behind ``RTR_LOW_POWER`` on the lookup entries, register-bus
responses, error and drop counters and queue tail pointers, its clock tree
built for the gated leaves, tie cells beside their loads, eleven attempts
ranked by sign-off's power and timing, its project checks, whole sign-off,
hand-off views, the base's testbench and both late changes' patched
testbenches with the define set, and design review rows G1 to G4. The two
findings of the review of release 1.3 are closed: the cause of the tie-cell
buffer trees is fixed in the revision's flow and the floorplan check counts
them, and the README is short again, with these release notes beside it.
Continuous integration (``.ci/run``) passed on a clean clone of the release
commit in 16 minutes. Open: the released layouts keep their tie-cell buffer
trees (526 in the base and its changes, 501 in the derivative, 539 in the
grade), the revision's idle power is not measured because the testbench has
no run without traffic, and sizing recovery is not in the flow because it
broke electrical limits at sign-off. What stays open otherwise is listed in
section 5.2 and in the README.

5 Release 1.3
=============

Release 1.3 is commit 2f28d32. It adds the 150 MHz speed grade
``noc_router_f150`` and keeps the five databases of release 1.2 as they
were. A fresh clone of it, with an empty build folder and beside the locked
limits and testbench, was rebuilt and signed off by
``make signoff SIGNOFF_FLAGS=--release THREADS=8`` in 91 minutes: the six
databases to GDS, the project's checks of each, and the whole sign-off of
each configuration with the release bars. All six configurations gave
SIGNOFF PASS with nothing open, and the lock check passed in each. The
routed netlists of the five earlier databases were identical to their
releases' (8a283f44c56c, c633be38d747, 4786505d0a57, 0f790274bfa8,
24524838af33), and the grade's to its recorded run's (39726ef6f383).
``make handoff`` then built the views of all five hand-off databases, the
grade's included, in the same clone (run 48, run record `Release 1.3
<../runs/release-1.3.rst>`__, figures in `Sign-off figures of release 1.3
<../runs/release-1.3-summary.rst>`__).

The grade's release figures are given below beside the base's, from the
same release run. Its target table is in section 5.1.

.. table:: Release 1.3, base and speed grade

   ==================================  ======================  ======================
   figure                              base, 7.5 ns            grade, 6.667 ns
   ==================================  ======================  ======================
   func setup, slow / typical / fast   +0.635 / +2.115 /       +0.308 / +1.350 /
                                       +2.688 ns               +1.868 ns
   func hold, slow / typical / fast    +0.241 / +0.204 /       +0.132 / +0.194 /
                                       +0.099 ns               +0.063 ns
   shift setup, slow / typical / fast  +2.521 / +4.425 /       +1.742 / +3.660 /
                                       +5.495 ns               +4.747 ns
   ``clk`` insertion, slow / fast      2.438 / 1.029 ns        2.465 / 1.064 ns
   static drop, VDD / VSS              0.054 / 0.063%          0.058 / 0.080%
   workload power, typical             113.1 mW                123.8 mW
   output payload, goal figure         8,533 Mb/s              9,599 Mb/s
   placed cells                        63,007                  64,470
   routed netlist, SHA-256             8a283f44c56c            39726ef6f383
   ==================================  ======================  ======================

Closed in release 1.3: the speed grade at 6.667 ns in the base's slot, with
its synthesis at its period, its layout with a repair margin of 0.10 ns and
a repair on the final routes, its pins, outline and grid held to the base's,
its path classes at placement, after the tree and at sign-off, six attempts
ranked by sign-off, its project checks, whole sign-off, hand-off views,
the base's testbench and both late changes' patched testbenches at 20/3 ns,
and design review rows F1 to F5. The RTL stays frozen: a register stage of
the bus beside each input was tried and taken out again, because the grade
closed without it. Open: the testbench is given its router period ahead of
sign-off's rounded one, and the grade keeps no margin for a patch of its
routed database (listed below). What stays open otherwise is unchanged.

5.1 Targets against results
---------------------------

The tables of this section give every target at release 1.3, and the
release 1.3 rebuild reproduced their sign-off figures with the same routed
netlists. The targets of the specification are compared below with the
measured results of the four databases: the base, backlog promotion (first
late change) made with new cells and made in metal on the base's spares, and
the database with both late changes. Sign-off figures come from the whole
sign-off runs recorded in `signoff.csv <../runs/signoff.csv>`__ (runs 22 to
24 at commit f21767c and run 37 at commit f3143b4 in the `run table
<../runs/README.rst>`__, full tables in `Sign-off figures of each database
<../runs/signoff-summary.rst>`__), bench figures from their testbench runs,
and layout figures from the project's own checks (``make checks``).

.. table:: Targets against results

   ===============================  ========================  ==================  ==================  ==================  ==================  ======================
   target                           specification             base                backlog promotion   in metal            both changes        source
   ===============================  ========================  ==================  ==================  ==================  ==================  ======================
   setup, ``clk``, slow, func       7.5 ns, 5% OCV            +0.635 ns           +0.525 ns           +0.643 ns           +0.263 ns           sign-off, slack
   hold, slow and fast              0.05 ns uncertainty       +0.099 ns           +0.099 ns           +0.100 ns           +0.103 ns           sign-off, slack
   register clock and scan shift    20 ns, 40 ns              met, shift +2.521   met, shift +2.521   met, shift +2.526   met, shift +2.518   sign-off, slack
   port budgets, both modes         3.0, 3.75 and 9.0 ns      met                 met                 met                 met                 sign-off, slack, sdc
   output throughput                8,500 Mb/s an output      8,533 Mb/s          8,533 Mb/s          8,533 Mb/s          8,533 Mb/s          bench ``workload``
   latency, idle connection         at most 8 cycles          7 cycles            7 cycles            7 cycles            7 cycles            bench ``workload``
   outline                          3.5:1, 46% starting use   3.500, 46.00%       same                same                same                floorplan check
   die area (goal)                  at most 4,591,100 um2     4,591,072 um2       same                same                same                sign-off, goals
   pins                             N, S, W edges, none east  met                 met                 met                 met                 floorplan check
   signal and grid layers           Metal1 to 5, grid         met, no TopMetal2   met                 met                 met                 sign-off routing,
                                    Metal5 and TopMetal1      shape                                                                           floorplan check, GDS
   static IR drop, each rail        3%                        0.054% / 0.063%     0.054% / 0.063%     0.054% / 0.063%     0.054% / 0.063%     sign-off, ir
                                                              (VDD / VSS)
   DRC and LVS                      clean, no waiver          clean               clean               clean               clean               sign-off, drc and lvs
   full scan                        8 chains                  8 chains shifted    8 chains shifted    8 chains shifted    8 chains shifted    ``make checks``
   equivalence with the RTL         proved                    30,039 of 30,049    30,039 of 30,049    30,039 of 30,049    30,063 of 30,073    sign-off, rtl
                                                              points proved,      points proved,      points proved,      points proved,      and equiv
                                                              10 on random runs   10 on random runs   10 on random runs   10 on random runs
   late change size                 at most 150 cells, 2%     ..                  32 added, 0 moved   0 added, 40 spares  114 added, 0 moved  sign-off, frozen
   planned size                     47,597 logic cells        47,597              47,653              47,653              47,658              synthesis of the RTL
                                    (estimate 30,000 missed)
   ===============================  ========================  ==================  ==================  ==================  ==================  ======================

The planned size is the measured one at ``NUM_CONN`` = 6. The first estimate
of about 30,000 cells is missed at every accepted size, because each
connection adds about 5,600 logic cells (specification, section 2). The
design is neither padded nor cut to meet it.

The derivative ``noc_router_c8`` is the same RTL at ``NUM_CONN`` = 8, with
eight guaranteed queues of 24 slots an input, in its own outline
(specification, sections 2.1 and 7). Its targets are the base's, apart from
the outline goal and the planned size. They are compared below with its
recorded whole sign-off at commit 0331288 (run 29, run record `Sign-off of
noc_router_c8 <../runs/c8-signoff.rst>`__) and its project checks
(``make checks-c8``).

.. table:: Targets against results, derivative

   ===============================  ==========================  ======================  ======================
   target                           specification               derivative              source
   ===============================  ==========================  ======================  ======================
   setup, ``clk``, slow, func       7.5 ns, 5% OCV              +0.658 ns               sign-off, slack
   hold, slow and fast              0.05 ns uncertainty         +0.091 ns               sign-off, slack
   register clock and scan shift    20 ns, 40 ns                met, shift +1.302 ns    sign-off, slack
   port budgets, both modes         3.0, 3.75 and 9.0 ns        met                     sign-off, slack, sdc
   output throughput                8,500 Mb/s an output        8,533 Mb/s              bench ``workload``
   latency, idle connection         at most 8 cycles            7 cycles                bench ``workload``
   outline                          3.5:1, 46% starting use     3.491, 46.00%           floorplan check
   die area (goal)                  4,850,000 to 5,000,000 um2  4,950,073 um2           sign-off, goals
   pins                             N, S, W edges, none east    met                     floorplan check
   signal and grid layers           Metal1 to 5, grid Metal5    met, no TopMetal2       sign-off routing,
                                    and TopMetal1               shape                   floorplan check
   static IR drop, each rail        3%                          0.077% / 0.056%         sign-off, ir
                                                                (VDD / VSS)
   DRC and LVS                      clean, no waiver            clean                   sign-off, drc and lvs
   full scan                        8 chains                    8 chains shifted        ``make checks-c8``
   equivalence with the RTL         proved                      33,489 of 33,499        sign-off, rtl
                                                                points proved, 10 on    and equiv
                                                                random runs
   planned size                     at most 120,000 cells       58,412 logic cells      sign-off, size
   late changes                     not applied; patched        patched copies pass     bench at 8
                                    copies tested at 8          every run
   ===============================  ==========================  ======================  ======================

The speed grade ``noc_router_f150`` is the same frozen RTL at ``NUM_CONN`` =
6 at a router period of 6.667 ns, in the base's outline, pins and grid
(specification, section 12). Its targets are the base's with the shorter
period, and its throughput goal takes the workload figure at the signed-off
period. They are compared below with its recorded whole sign-off at commit
15fd8ec (run 46, run record `Speed grade noc_router_f150
<../runs/f150.rst>`__) and its project checks (``make checks-f150``).

.. table:: Targets against results, speed grade

   ===============================  ==========================  ======================  ======================
   target                           specification               speed grade             source
   ===============================  ==========================  ======================  ======================
   setup, ``clk``, slow, func       6.667 ns, 5% OCV            +0.308 ns               sign-off, slack
   hold, slow and fast              0.05 ns uncertainty         +0.063 ns               sign-off, slack
   register clock and scan shift    20 ns, 40 ns                met, shift +1.742 ns    sign-off, slack
   port budgets, both modes         3.0, 3.75 and 9.0 ns        met, worst +0.417 ns    sign-off, slack, sdc
   crossings and resets             at most 6.667 ns            met                     sign-off, sdc
   output throughput                9,562 Mb/s an output        9,599 Mb/s              bench ``workload``
   latency, idle connection         at most 8 cycles            7 cycles                bench ``workload``
   outline, pins, pin order, grid   the base's                  unchanged               sign-off, frozen
   static IR drop, each rail        3%, base's feed points      0.058% / 0.080%         sign-off, ir
                                                                (VDD / VSS)
   DRC and LVS                      clean, no waiver            clean                   sign-off, drc and lvs
   full scan                        8 chains                    8 chains shifted        ``make checks-f150``
   equivalence with the RTL         proved                      30,039 of 30,049        sign-off, rtl
                                                                points proved, 10 on    and equiv
                                                                random runs
   planned size                     at most 60,000 cells        48,350 logic cells      sign-off, size
   late changes                     not applied; patched        patched copies pass     ``make
                                    copies run at 20/3 ns       every run               f150-eco-benches``
   ===============================  ==========================  ======================  ======================

Equivalence is not a full proof in any database. Sign-off's ``rtl`` check
compares the routed netlist with the RTL at 30,049 points (30,073 with both
changes): the 434 outputs, the next state, clock and reset of every register,
and the 3,980 macro inputs. Its proof leaves ten of them undecided, the next
states of the single- and double-error flags of the five input stages
(``g_port[N].u_input.single_error_q`` and ``double_error_q``). These rest on
64 random runs of 20,000 cycles, which found no difference, and the check
passes with a note that it is not a full proof. Its logs give no cause. Both
flags are registered straight from the ECC check's parity and syndrome trees.
Sign-off's ``equiv`` check proves every register of the routed netlist, these
ten included, equal to the synthesized netlist, so what stays unproved is
their synthesis from the RTL. The project's own equivalence runs (the placed
netlist by ``make equiv-place``, the routed netlists of the late changes by
``make eco1-equiv`` and ``make eco2-equiv``) compare only the outputs and
macro inputs and leave registers unpaired, so they do not decide these ten
either. Each sign-off run lists its undecided points in
``build/signoff/NAME/rtl/points.txt``. The whole sign-off of the derivative
``noc_router_c8`` leaves the same ten registers undecided. It proves 33,489
of its 33,499 points against the RTL (9,685 of 9,695 next states), and all
9,695 registers against its synthesized netlist.

5.2 Closed and open
-------------------

What was closed and what stayed open at release 1.3 is listed below. The
block is hardened as one flat level, so its sign-off timing is already
flat and no timing across a hierarchy has to be added. Both late changes are
applied to the routed database by script (``eco/``), each proved equal to
its patched RTL, tested by a patched copy of the testbench and signed off
with its own configuration and a frozen table.

Closed: RTL, reference model and testbench (12 runs with mutants and
coverage), protocol models, synthesis, floorplan, scan, clock tree with the
SRAM clock advance of 0.92 to 1.03 ns, routing without overflow or router
violations, GDS, the whole sign-off of every database (SIGNOFF PASS), the
project's own checks of every database, the link rules for senders (design
review rows S1 and C1 to C5), the first transfer after each reset, and the
hand-off views of the base, of backlog promotion in metal and of the
database with both changes.

The 150 MHz grade ``noc_router_f150`` (specification, section 12, run
record `Speed grade noc_router_f150 <../runs/f150.rst>`__) takes the frozen
RTL into the base's outline, pins, pin order and grid, with its own
synthesis and layout at 6.667 ns, and signs off with SIGNOFF PASS at
+0.308 ns setup and +0.063 ns hold. Its project checks, hand-off views, the
base's testbench at 20/3 ns in both simulators, the late changes' patched
testbenches at 20/3 ns and design review rows F1 to F5 are closed. A register stage of the bus beside each
input was built, measured and taken out again, because the repair on the
final routes closed the grade without it.

Backlog promotion is also made in metal alone on the base's spares
(``noc_router_eco1_metal``, specification section 9.1, run record
`Backlog promotion in metal <../runs/eco1-metal.rst>`__): 40 spares, no cell
added, moved or resized, the mask list Metal1 to Metal5 and Via1 to Via4,
sign-off frozen with ``base_layers``, and SIGNOFF PASS at +0.643 ns setup.
The credit reserve can't be made in metal on this base, and the
specification gives the spares that a base revision would need for it.

Open, with the reason:

- Row S2 of the design review: a head's slack counts from the cycle it
  becomes head, so a burst in one guaranteed queue can finish past its
  arrival plus the deadline. Storing each flit's arrival needs bits that the
  80-bit word lacks (specification, section 11).
- The limits of the link rules listed in the specification, section 11 (a
  guaranteed queue that fills behind a stalled receiver closes its input's
  window; the router's own outputs towards another router).
- The planned size: 47,597 logic cells against the first estimate of 30,000
  (section 5.1).
- Equivalence with the RTL is proved at all but ten compare points in every
  database, the derivative's and the grade's included. The next states of
  the ten ECC error flags rest on random runs (section 5.1).
- The clock figures of backlog promotion in metal are not equal to the
  base's, although the clock's cells and wires are: the new wires' coupling
  puts the mean ``clk`` insertion 3.9 ps later at the slow corner and the
  skew at the registers 4.0 ps higher. Three routes with blockages beside
  the clock wires did not close (run record `Backlog promotion in metal
  <../runs/eco1-metal.rst>`__, section 3).
- Its route also rerouted two held signal nets that shut in patch pins, so
  183 nets changed, not only the patch nets.

Known weaknesses of the testbench:

- Control mutant 106 of the default draw (the debit of input 0's bucket 0
  with the offer's valid bit forced to 1) survives. It can't be told apart at
  the pins, because every offer that is guaranteed is also valid, and a grant
  needs a valid offer (run record `Mutant survivors
  <../runs/mutants.rst>`__). It stays listed.
- The bench's first-access timing model predicts only the first access after
  each reset, not the return to zero of the handshake, which the
  specification does not give in edges.
- After release 1.0 the bench gained one case (a request acknowledged and
  held through a register-port reset, taken again at C5), and for release
  1.1 the head-order case of every pair of queues. Release 1.0's bench lacks
  both, and release 1.1's holds both.

- The grade's sign-off passes the router period to the testbench rounded to
  six digits (6.66667 ns), for which the reset test of the locked testbench
  finds no common period with ``cfg_clk`` and fails. The grade's design file
  therefore gives every run ``+period_ns=6.666667`` first, which the
  testbench reads (run record `Speed grade noc_router_f150
  <../runs/f150.rst>`__, section 6).

Other listed differences:

- The layout stages of the base and both late changes time with the kit's
  cell Liberty (revision 0.1.4), and sign-off and the hand-off views with the
  flow platform's copy (0.1.3). The frozen layout was not remade for it, and
  sign-off's figures are the ones that count (run record `Hand-off views of
  both databases <../runs/handoff.rst>`__).
  The derivative's stages read the platform's copy and the LEF's via
  resistance, and its flow reads setup 0.08 ns above sign-off at slow, where
  sign-off takes 12% more capacitance than the flow's nominal extraction
  (run record `Layout of noc_router_c8 <../runs/c8-layout.rst>`__, section
  5).
- No top-level session has read the hand-off views yet, the grade's
  included, so their reading notes are unchecked (run record `Hand-off views
  of both databases <../runs/handoff.rst>`__).
- The grade keeps no margin for a patch of its routed database, so a change
  approved for it needs a new layout of the grade (specification, section
  12.2).

6 Release 1.2
=============

Release 1.2 is commit 49b9bf5. It adds backlog promotion made in metal alone
on the base's spare cells (``noc_router_eco1_metal``) and keeps the four
databases of release 1.1 as they were. A fresh clone of it, with an empty
build folder and beside the locked limits, was rebuilt and signed off by
``make signoff SIGNOFF_FLAGS=--release THREADS=8`` in 74 minutes: the base,
backlog promotion, both changes, backlog promotion in metal and the
derivative to GDS, the project's checks of each database with the metal
change's mask list, and the whole sign-off of each configuration with the
release bars. All five configurations gave SIGNOFF PASS with nothing open,
and the lock check passed in each. The routed netlists of the four earlier
databases were identical to their releases' (8a283f44c56c, c633be38d747,
4786505d0a57, 24524838af33), and the metal change's to its recorded run's
(0f790274bfa8). ``make handoff`` then built the views of the base, the metal
change, the database with both changes and the derivative in the same clone
(run 39, run record `Release 1.2 <../runs/release-1.2.rst>`__, figures in
`Sign-off figures of release 1.2 <../runs/release-1.2-summary.rst>`__).

The metal change's release figures are given below beside the base's and
the placement change's, from the same release run.

.. table:: Release 1.2, backlog promotion in metal

   ==================================  ==================  ==================  ==================
   figure                              base                placement change    in metal
   ==================================  ==================  ==================  ==================
   func setup, slow / typical / fast   +0.635 / +2.115 /   +0.525 / +2.114 /   +0.643 / +2.114 /
                                       +2.688 ns           +2.687 ns           +2.687 ns
   func hold, slow / typical / fast    +0.241 / +0.204 /   +0.241 / +0.204 /   +0.246 / +0.204 /
                                       +0.099 ns           +0.099 ns           +0.100 ns
   ``clk`` insertion, slow / fast      2.438 / 1.029 ns    2.440 / 1.030 ns    2.442 / 1.031 ns
   ``clk`` skew at the registers       0.195 ns            0.201 ns            0.199 ns
   cells added, moved, resized         ..                  32, 0, 0            0, 0, 0
   spares used, nets rerouted          ..                  6, 171              40, 183
   masks changed                       ..                  base and metal      Metal1 to Metal5,
                                                           layers              Via1 to Via4
   routed netlist, SHA-256             8a283f44c56c        c633be38d747        0f790274bfa8
   ==================================  ==================  ==================  ==================

Closed in release 1.2: backlog promotion in metal on the release 1.0 base,
with its patch points simulated against the patched RTL before layout, its
spares chosen by estimated slack, its patch nets routed with every other
net held, antennas repaired by jumpers, its project checks, mask list,
whole sign-off with ``base_layers`` frozen, hand-off views and design
review rows E1 to E5. The specification says why the credit reserve can't
be made in metal on this base and what spares would let it. Open: the metal
change's clock figures are 3.9 ps (insertion, slow) and 4.0 ps (skew) above
the base's rather than equal, and its route rerouted two held signal nets
(section 5.2). What stays open otherwise is unchanged and listed there.

7 Release 1.1
=============

Release 1.1 is commit 0f9726e. It adds the eight-connection derivative
``noc_router_c8`` and keeps the three databases of release 1.0 as they were.
A fresh clone of it with an empty build folder was rebuilt and signed off by
``make signoff SIGNOFF_FLAGS=--release THREADS=8`` in 63 minutes: the base,
backlog promotion, both changes and the derivative to GDS, the project's
checks of each database, and the whole sign-off of each configuration with
the release bars. All four configurations gave SIGNOFF PASS with nothing
open. The routed netlists of the three databases of release 1.0 were
identical to release 1.0's (8a283f44c56c, c633be38d747, 4786505d0a57), and
the derivative's to its recorded run's (24524838af33). ``make handoff`` then
built the views of the base, of the database with both changes and of the
derivative in the same clone (run 32, run record `Release 1.1
<../runs/release-1.1.rst>`__, figures in `Sign-off figures of release 1.1
<../runs/release-1.1-summary.rst>`__).

The derivative's release figures are given below beside the base's, from
the same release run. Its target table is in section 5.1.

.. table:: Release 1.1, base and derivative

   ==================================  ======================  ======================
   figure                              base                    derivative
   ==================================  ======================  ======================
   func setup, slow / typical / fast   +0.635 / +2.115 /       +0.658 / +1.972 /
                                       +2.688 ns               +2.584 ns
   func hold, slow / typical / fast    +0.241 / +0.204 /       +0.174 / +0.164 /
                                       +0.099 ns               +0.091 ns
   shift setup, slow / typical / fast  +2.521 / +4.425 /       +1.302 / +3.708 /
                                       +5.495 ns               +5.038 ns
   static drop, VDD / VSS              0.054 / 0.063%          0.077 / 0.056%
   workload power, typical             113.1 mW                121.3 mW
   mutants, all and control            30 of 30, 19 of 20      30 of 30, 20 of 20
   equivalence with the RTL            30,039 of 30,049        33,489 of 33,499
                                       points proved, 10 on    points proved, 10 on
                                       random runs             random runs
   die                                 4,008.48 x 1,145.34 um  4,157.28 x 1,190.70 um
   routed netlist, SHA-256             8a283f44c56c            24524838af33
   ==================================  ======================  ======================

Closed in release 1.1: the derivative's synthesis, frozen outline,
floorplan, scan (8 chains, the last on ``cfg_clk``), clock tree with the
SRAM advance checked against the SRAM input hold and write setup, routing
without overflow at the base's final settings, GDS, its project checks and
whole sign-off, its bench at eight connections with its own mutants and
coverage, the late changes' patched copies at eight connections, its
hand-off views and design review rows D1 to D3. The derivative's layout
stages time with sign-off's cell Liberty and the LEF's via resistance.
What stays open is listed in section 5.2 and holds for both levels.

8 Release 1.0
=============

Release 1.0 is commit 4374658. A fresh clone of it with an empty build
folder was rebuilt and signed off by
``make signoff SIGNOFF_FLAGS=--release THREADS=8`` in 55 minutes: the base,
backlog promotion and both changes to GDS, the project's checks of each
database, and the whole sign-off of each configuration with the release
bars, under which any open item fails. All three configurations gave SIGNOFF
PASS with nothing open, and every routed netlist was identical to the
recorded run's (run 25, run record `Release 1.0 <../runs/release.rst>`__,
figures in `Sign-off figures of release 1.0
<../runs/release-summary.rst>`__). ``make handoff`` then built the views of
the base and of the database with both changes in the same clone.

The release figures of each database are given below. Slack is the worst of
each mode and corner, extracted, with 5% OCV, and equivalence is the routed
netlist against its own RTL (base, or the RTL with the changes applied). In
every database ten registers rest on random runs, as section 5.1 explains.

.. table:: Release 1.0 by database

   ==================================  ==================  ==================  ==================
   figure                              base                backlog promotion   both changes
   ==================================  ==================  ==================  ==================
   func setup, slow / typical / fast   +0.635 / +2.115 /   +0.525 / +2.114 /   +0.263 / +2.116 /
                                       +2.688 ns           +2.687 ns           +2.689 ns
   func hold, slow / typical / fast    +0.241 / +0.204 /   +0.241 / +0.204 /   +0.252 / +0.204 /
                                       +0.099 ns           +0.099 ns           +0.103 ns
   shift setup, slow / typical / fast  +2.521 / +4.425 /   +2.521 / +4.425 /   +2.518 / +4.425 /
                                       +5.495 ns           +5.495 ns           +5.495 ns
   shift hold, slow / typical / fast   +0.241 / +0.204 /   +0.241 / +0.204 /   +0.252 / +0.204 /
                                       +0.099 ns           +0.099 ns           +0.103 ns
   static drop, VDD / VSS              0.054 / 0.063%      0.054 / 0.063%      0.054 / 0.063%
   equivalence with the RTL            8,535 of 8,545      8,535 of 8,545      8,543 of 8,553
                                       registers and 434   registers and 434   registers and 434
                                       outputs proved, 10  outputs proved, 10  outputs proved, 10
                                       on random runs      on random runs      on random runs
   routed netlist, SHA-256             8a283f44c56c        c633be38d747        4786505d0a57
   ==================================  ==================  ==================  ==================

What is closed and what stays open is listed in section 5.2. Neither late
change is approved yet, so the base is the database to integrate until they
are (integration notes, section 8).

9 RTL freeze
============

The RTL is frozen at commit de58087. The outline it gives is 4,008.48 by
1,145.34 um (4.591 mm2) for the die and 3,985.44 by 1,122.66 um for the core,
at a starting utilisation of 46.00%. Later RTL changes need a reason from a
report, a review or a failing test.
