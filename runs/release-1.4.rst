..
   ----------------------------------------------------------------------------
   release-1.4.rst : release 1.4 from one clean rebuild
   ----------------------------------------------------------------------------

==========================================
Release 1.4
==========================================

1 Run
=====

Release 1.4 is commit 57bd81f. It adds the power recovery revision
``noc_router_lp`` beside the six databases of release 1.3. A fresh clone
of that commit, placed beside the locked limits and testbench so that the
lock check has them to compare, with an empty build folder, was built and
signed off in one command on 8 threads::

   git clone <repository> rel14 && cd rel14
   make signoff SIGNOFF_FLAGS=--release THREADS=8

The command synthesised the RTL at 6 and at 8, at the grade's period and
with the revision's define, laid out the base, the derivative, the grade
and the revision to GDS, applied both late changes and backlog promotion in
metal to the base's routed databases, compared each placed or routed
netlist with its RTL, ran the project's checks of each of the seven
databases (floorplan, scan and layer check, clock report at slow and fast,
scan shift of every chain, four-state reset check, and the mask list of the
metal change) and the whole sign-off of each configuration with the release
bars, under which any open item fails. It started at 05:55:48 UTC and ended
at 07:43:16 UTC (107 minutes) and exited with 0 (run 65).

2 Verdicts
==========

Each configuration ended as follows::

   SIGNOFF PASS noc_router: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS noc_router_eco1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS noc_router_eco2: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS noc_router_eco1_metal: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS noc_router_c8: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS noc_router_f150: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS noc_router_lp: 31 passed; not applicable: rebuilt, levels, faults

The lock check ran in every configuration and passed (3 of 3 items for the
base, the derivative, the grade and the revision, 2 of 2 for each change),
so the clone's limits and testbench are the locked ones. The record check
of each run compared its figures with ``signoff.csv`` and passed (18 of 18
items for the base, the derivative and the revision, 19 of 19 for each
change and the grade). The project's checks passed on every database, with
seven ``SCAN SHIFT PASS`` and fourteen ``XCHECK PASS`` lines and 22
equivalence runs that exited with 0, and the metal change's mask list
printed::

   MASKS: metal-only (9 layers: Metal1.drawing, Metal2.drawing, Via1.drawing, Via2.drawing,
   Metal3.drawing, Via3.drawing, Metal4.drawing, Via4.drawing, Metal5.drawing)

Every figure of the seven runs is in the generated table
``release-1.4-summary.rst``, written by ``scripts/signoff_summary.py`` from
the clone's reports. The revision gave 97.25 mW of workload power, +0.639
ns setup at slow and +0.062 ns hold at fast, as in its recorded run.

3 Databases against the earlier releases
========================================

The routed netlists and DEFs of the six earlier databases are identical to
those of their releases, and the revision's to its recorded run at commit
8bd1075, as their SHA-256 shows. The base's synthesized netlist is
f3cc79229413, as at RTL freeze, and the revision's 94c48bca6af0.

.. table:: Routed databases, first 12 digits of SHA-256

   =========================  ================  ======================  ================
   database                   netlist, 1.4      netlist, earlier        DEF, 1.4
   =========================  ================  ======================  ================
   base                       8a283f44c56c      8a283f44c56c (1.0)      570a644ff154
   backlog promotion          c633be38d747      c633be38d747 (1.0)      c719ffb69e18
   both changes               4786505d0a57      4786505d0a57 (1.0)      682f6a0756da
   backlog promotion, metal   0f790274bfa8      0f790274bfa8 (1.2)      4ae8a769de25
   derivative                 24524838af33      24524838af33 (1.1)      e1f705b42dfe
   speed grade                39726ef6f383      39726ef6f383 (1.3)      1e375e342a45
   power recovery revision    d256f1a53850      d256f1a53850 (record)   3c9ef48dc0f6
   =========================  ================  ======================  ================

4 Hand-off
==========

``make handoff THREADS=8`` then built the views in the same clone in 133
seconds: ``build/noc_router/handoff/noc_router``,
``build/noc_router/handoff/noc_router_eco1_metal``,
``build/noc_router/handoff/noc_router_eco2``,
``build/noc_router_c8/handoff/noc_router``,
``build/noc_router_f150/handoff/noc_router`` and
``build/noc_router_lp/handoff/noc_router``, each with its ten files and
their checksums.

5 Not run
=========

- A proof of the ten error flags against the RTL, which rest on random runs
  in every database.
- Density and the kit's extra DRC rules, which the sign-off command leaves
  out at this size, and the inside of the SRAMs in DRC and LVS (black
  boxes).
- The revision's idle power, for which the testbench has no run.
- The hand-off views were built by ``make handoff`` after ``make signoff``,
  not by it.
- No top-level session has read the views of any database.
