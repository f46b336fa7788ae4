..
   ----------------------------------------------------------------------------
   release-1.5.rst : release 1.5 from one clean rebuild
   ----------------------------------------------------------------------------

==========================================
Release 1.5
==========================================

1 Run
=====

Release 1.5 is commit 06d0e05. It adds the revision with deadlines from
arrival ``noc_router_ts`` beside the seven databases of release 1.4. A
fresh clone of that commit, placed beside the locked limits and testbench
so that the lock check has them to compare, with an empty build folder,
was built and signed off in one command::

   git clone <repository> rel15 && cd rel15
   make -j2 signoff SIGNOFF_FLAGS=--release THREADS=8 SIGNOFF_JOBS=7

The command synthesised the RTL at 6 and at 8, at the grade's period, with
the power recovery define and with both revision defines, laid out the
base, the derivative, the grade and both revisions to GDS, applied both
late changes and backlog promotion in metal to the base's routed
databases, compared each placed or routed netlist with its RTL, ran the
project's checks of each of the eight databases (floorplan, scan and layer
check, clock report at slow and fast, scan shift of every chain, four-state
reset check, and the mask list of the metal change) and the whole sign-off
of each configuration with the release bars, under which any open item
fails. The base, its three changes, the grade and the power recovery
revision ran in turn, and the derivative and the new revision beside them,
with 8 layout threads and 7 sign-off workers. It started at 13:45:40 UTC
and ended at 15:28:39 UTC (103 minutes) and exited with 0 (run 73).

2 Verdicts
==========

Each configuration ended as follows::

   SIGNOFF PASS noc_router: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS noc_router_c8: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS noc_router_eco1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS noc_router_ts: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS noc_router_eco2: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS noc_router_eco1_metal: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS noc_router_f150: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS noc_router_lp: 31 passed; not applicable: rebuilt, levels, faults

The lock check ran in every configuration and passed (3 of 3 items for the
base, the derivative, the grade and both revisions, 2 of 2 for each
change), so the clone's limits and testbench are the locked ones. The
record check of each run compared its figures with ``signoff.csv`` and
passed (18 of 18 items for four configurations, 19 of 19 for the other
four). The project's checks passed on every database, with eight ``SCAN
SHIFT PASS`` and sixteen ``XCHECK PASS`` lines and 28 equivalence runs that
exited with 0 (none with another code), and the metal change's mask list
printed::

   MASKS: metal-only (9 layers: Metal1.drawing, Metal2.drawing, Via1.drawing, Via2.drawing,
   Metal3.drawing, Via3.drawing, Metal4.drawing, Via4.drawing, Metal5.drawing)

Every figure of the eight runs is in the generated table
``release-1.5-summary.rst``, written by ``scripts/signoff_summary.py`` from
the clone's reports. The revision with deadlines from arrival gave
131.2 mW of workload power, +0.981 ns setup at slow and +0.072 ns hold at
fast, as in its recorded run.

3 Databases against the earlier releases
========================================

The routed netlists and DEFs of the seven earlier databases are identical
to those of their releases, and the new revision's to its recorded run at
commit 0cea33e, as their SHA-256 shows. The synthesized netlists are those
of their releases too: the base's f3cc79229413, the derivative's
3a0d70bacdba, the grade's 83bf9a7507a7 and the power recovery revision's
94c48bca6af0, and the new revision's f645733001ae.

.. table:: Routed databases, first 12 digits of SHA-256

   =========================  ================  ======================  ================
   database                   netlist, 1.5      netlist, earlier        DEF, 1.5
   =========================  ================  ======================  ================
   base                       8a283f44c56c      8a283f44c56c (1.0)      570a644ff154
   backlog promotion          c633be38d747      c633be38d747 (1.0)      c719ffb69e18
   both changes               4786505d0a57      4786505d0a57 (1.0)      682f6a0756da
   backlog promotion, metal   0f790274bfa8      0f790274bfa8 (1.2)      4ae8a769de25
   derivative                 24524838af33      24524838af33 (1.1)      e1f705b42dfe
   speed grade                39726ef6f383      39726ef6f383 (1.3)      1e375e342a45
   power recovery revision    d256f1a53850      d256f1a53850 (1.4)      3c9ef48dc0f6
   deadlines from arrival     746dd5b5f82a      746dd5b5f82a (record)   6dce270340fe
   =========================  ================  ======================  ================

4 Hand-off
==========

``make handoff THREADS=8`` then built the views in the same clone in 176
seconds: ``build/noc_router/handoff/noc_router``,
``build/noc_router/handoff/noc_router_eco1_metal``,
``build/noc_router/handoff/noc_router_eco2``,
``build/noc_router_c8/handoff/noc_router``,
``build/noc_router_f150/handoff/noc_router``,
``build/noc_router_lp/handoff/noc_router`` and
``build/noc_router_ts/handoff/noc_router``, each with its ten files and
their checksums.

5 Continuous integration
========================

``.ci/run`` passed on a fresh clone of commit d9aa13b, which differs from
the release commit only in documents, with an empty ``HOME``: ``make -j2 ci
THREADS=8 SIGNOFF_JOBS=7`` ran the five levels (sign-off's lock, design,
bench, mutant and coverage checks, placement, floorplan check, equivalence
of the placed netlist and ``signoff run --early``), the base, the grade and
the power recovery revision in turn and the derivative and the revision
with deadlines from arrival beside them. It started at 15:34:46 UTC,
ended at 15:47:51 UTC (13 minutes) and exited with 0 (run 74). The lock
check does not apply there, because the clone has no locked files beside
it.

6 Not run
=========

- A proof of the ten error flags against the RTL, which rest on random runs
  in every database.
- Density and the kit's extra DRC rules, which the sign-off command leaves
  out at this size, and the inside of the SRAMs in DRC and LVS (black
  boxes).
- Idle power of both revisions, for which the testbench has no run.
- The hand-off views were built by ``make handoff`` after ``make signoff``,
  not by it.
- No top-level session has read the views of any database.
