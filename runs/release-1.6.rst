..
   ----------------------------------------------------------------------------
   release-1.6.rst : release 1.6 from one clean rebuild
   ----------------------------------------------------------------------------

==========================================
Release 1.6
==========================================

1 Run
=====

Release 1.6 is commit 8dddd73. It adds the integration trial ``noc_strip``
beside the eight databases of release 1.5, and the base's hand-off views
are now written from sign-off's own extraction with the port registers'
clock arrival in their clock pins (hand-off record, section 15). A fresh
clone of that commit, placed beside the locked limits and testbench so
that the lock check has them to compare, with an empty build folder, was
built and signed off in one command::

   git clone <repository> rel16 && cd rel16
   make -j2 signoff SIGNOFF_FLAGS=--release THREADS=8 SIGNOFF_JOBS=7

The command synthesised the RTL of every database and of the strip, laid
out the base, the derivative, the grade, both revisions and the strip to
GDS, applied both late changes and backlog promotion in metal to the base's
routed databases, compared each placed or routed netlist with its RTL, ran
the project's checks of each of the nine databases (floorplan, scan and
layer check, clock report, scan shift of every chain, four-state reset
check, the mask list of the metal change, and for the strip its partner
reset bench), made the base's views from the base's whole run, ran the
whole sign-off of each configuration with the release bars, under which any
open item fails, and then the strip's flat timing and the sum of both
levels' drops. The base, its three changes, the grade and the power
recovery revision ran in turn, the derivative and the revision with
deadlines from arrival beside them, and the strip on the first free stream
once the base's whole run had passed, with 8 layout threads and 7 sign-off
workers. It started at 19:59:00 UTC and ended at 21:32:12 UTC (93 minutes)
and exited with 0 (run 83).

2 Verdicts
==========

Each configuration ended as follows::

   SIGNOFF PASS noc_router: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS noc_router_c8: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS noc_router_eco1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS noc_router_ts: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS noc_router_eco2: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS noc_strip: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS noc_router_eco1_metal: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS noc_router_f150: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS noc_router_lp: 31 passed; not applicable: rebuilt, levels, faults

The lock check ran in every configuration and passed (3 of 3 items for the
base, the derivative, the grade, both revisions and the strip, 2 of 2 for
each change), so the clone's limits and testbench are the locked ones. The
record check of each run compared its figures with ``signoff.csv`` and
passed (18 of 18 items for five configurations, 19 of 19 for the other
four). The strip's ``levels`` check read the base's whole run of the same
command and passed. The project's checks passed on every database, with
nine ``SCAN SHIFT PASS`` and eighteen ``XCHECK PASS`` lines, one ``PARTNER
RESET PASS``, and 32 equivalence lines that report exit 0 (none with
another code); the metal change's mask list printed::

   MASKS: metal-only (9 layers: Metal1.drawing, Metal2.drawing, Via1.drawing, Via2.drawing,
   Metal3.drawing, Via3.drawing, Metal4.drawing, Via4.drawing, Metal5.drawing)

The strip's flat timing ended ``flat timing OPEN: 0 failures, 2 listed
misses``, the ``bridge_rx`` setup of function and shift mode at the slow
corner (-56.1 ps, listed in ``signoff/pending``), and its drop sum ended
``drop sum PASS`` (6.491 mV on ``VDD`` and 6.525 mV on ``VSS``). Every table
of the flat run is equal to that of run 81.

Every figure of the nine runs is in the generated table
``release-1.6-summary.rst``, written by ``scripts/signoff_summary.py`` from
the clone's reports.

3 Databases against the earlier releases
========================================

The routed netlists of the eight databases are identical to those of their
releases, and the strip's to its recorded run 81 (routed DEF f92b9ca42e12,
synthesized netlist 77b1a6e69245), as their SHA-256 shows.

.. table:: Routed netlists, first 12 digits of SHA-256

   =========================  ================  ======================
   database                   netlist, 1.6      netlist, earlier
   =========================  ================  ======================
   base                       8a283f44c56c      8a283f44c56c (1.0)
   backlog promotion          c633be38d747      c633be38d747 (1.0)
   both changes               4786505d0a57      4786505d0a57 (1.0)
   backlog promotion, metal   0f790274bfa8      0f790274bfa8 (1.2)
   derivative                 24524838af33      24524838af33 (1.1)
   speed grade                39726ef6f383      39726ef6f383 (1.3)
   power recovery revision    d256f1a53850      d256f1a53850 (1.4)
   deadlines from arrival     746dd5b5f82a      746dd5b5f82a (1.5)
   integration trial          6f14441dcc99      6f14441dcc99 (record)
   =========================  ================  ======================

4 Hand-off
==========

``make handoff THREADS=8`` then built the views of the seven hand-off
databases in the same clone, in 98 seconds, each from its own whole run of
the release command: ``build/noc_router/handoff/noc_router`` (built once
already by the release command, for the strip),
``build/noc_router/handoff/noc_router_eco1_metal``,
``build/noc_router/handoff/noc_router_eco2``,
``build/noc_router_c8/handoff/noc_router``,
``build/noc_router_f150/handoff/noc_router``,
``build/noc_router_lp/handoff/noc_router`` and
``build/noc_router_ts/handoff/noc_router``, each with its eleven files and
their checksums (run 84). The base's three views are identical to those of
run 81.

5 Continuous integration
========================

``.ci/run`` passed on a fresh clone of commit add1099, which differs from
the release commit in documents and in make targets that the release
command does not run (the strip's pictures, its four-state bench and the
summary), with an empty ``HOME``: ``make -j2 ci THREADS=8 SIGNOFF_JOBS=7``
ran the five levels of release 1.5 and the strip's: sign-off's lock,
design, bench, mutant and coverage checks of its bench, and ``signoff run
--early`` on its synthesized netlist, which in a clean clone has no views
of the block, so paths into and out of the block are not judged there. It
started at 21:35:02 UTC, ended at 21:47:29 UTC (12 minutes) and exited
with 0 (run 85).

6 Not run
=========

- A proof of the ten error flags against the RTL, which rest on random runs
  in every database.
- Density and the kit's extra DRC rules, which the sign-off command leaves
  out at this size, and the inside of the SRAMs in DRC and LVS (black
  boxes); at the strip, the block is a black box in DRC and LVS, passed in
  its own run.
- The stricter antenna deck on the strip's GDS.
- Idle power of both revisions, for which the testbench has no run.
- The hand-off views of the other databases were built by ``make handoff``
  after ``make signoff``, not by it; no top level has read them.
