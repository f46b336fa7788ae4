..
   ----------------------------------------------------------------------------
   release-1.7.rst : release 1.7 from one clean rebuild
   ----------------------------------------------------------------------------

==========================================
Release 1.7
==========================================

1 Run
=====

Release 1.7 is commit 8d53cdf. It keeps the eight databases of release 1.6,
lays out the integration trial again with its partner synchronisers behind
their wrapper and its strap places taken from the block's views, and adds
the proof of the ECC flags to every database's checks, the TopMetal2
spacing to the strip's checks and ``make drc-full``. A fresh clone of that
commit, placed beside the locked limits and testbench so that the lock
check has them to compare, with an empty build folder, was built and
signed off by::

   git clone <repository> rel17 && cd rel17
   make -j2 signoff SIGNOFF_FLAGS=--release THREADS=8 SIGNOFF_JOBS=7

The first invocation started at 23:04:34 UTC. It built and signed off the
base, the derivative and the revision with deadlines from arrival (SIGNOFF
PASS each), but at 23:39 the machine's out-of-memory killer took the
sign-off process of the first late change, because full-deck DRC runs
were going beside the build, and the command ended at 23:57:41 with exit 2
once the other stream had finished. The same command was then run again
in the same clone and build folder, from 23:57:47 to 01:49:02 UTC (111
minutes), and exited with 0 (run 91). Its stages found every layout up to
date and redid every project check and every whole sign-off, so all nine
verdicts below come from the second invocation. From then on every DRC run
beside the build was started with the out-of-memory killer's first claim
on it.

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

The lock check passed in every configuration (3 of 3 items for the base,
the derivative, the grade, both revisions and the strip, 2 of 2 for each
change), and the record check passed in each (18 of 18 items for five
configurations, 19 of 19 for the other four). The project's checks passed
on every database: nine ``SCAN SHIFT PASS`` and eighteen ``XCHECK PASS``
lines, one ``PARTNER RESET PASS``, 32 equivalence lines that report exit 0
(none with another code), eight ``FLAG PROOF PASS 10/10`` lines (2,300
register pairs in the base, its changes, the derivative and the grade,
2,400 in both revisions), the strip's ``TM2.bR PASS`` with its made layouts
failing and passing as they must, and the metal change's mask list::

   MASKS: metal-only (9 layers: Metal1.drawing, Metal2.drawing, Via1.drawing, Via2.drawing,
   Metal3.drawing, Via3.drawing, Metal4.drawing, Via4.drawing, Metal5.drawing)

The strip's flat timing ended ``flat timing OPEN: 0 failures, 2 listed
misses``, the ``bridge_rx`` setup of function and shift mode at the slow
corner, listed in ``signoff/pending``, and its drop sum ended ``drop sum
PASS``, both equal to run 90. Every figure of the nine runs is in the
generated table ``release-1.7-summary.rst``, written by
``scripts/signoff_summary.py`` from the clone's reports.

3 Databases against release 1.6
===============================

The routed netlists and DEFs of the eight databases are identical to those
of release 1.6, and the strip's to its recorded run 90 (synthesized netlist
6b884857cb99), as their SHA-256 shows. Each block's GDS equals release
1.6's in every record but the dates of its library and cell headers
(``scripts/gds_same.py``).

.. table:: Routed netlists and DEFs, first 12 digits of SHA-256

   =========================  ================  ================  ======================
   database                   netlist, 1.7      DEF, 1.7          against
   =========================  ================  ================  ======================
   base                       8a283f44c56c      570a644ff154      1.6, equal
   backlog promotion          c633be38d747      c719ffb69e18      1.6, equal
   both changes               4786505d0a57      682f6a0756da      1.6, equal
   backlog promotion, metal   0f790274bfa8      4ae8a769de25      1.6, equal
   derivative                 24524838af33      e1f705b42dfe      1.6, equal
   speed grade                39726ef6f383      1e375e342a45      1.6, equal
   power recovery revision    d256f1a53850      3c9ef48dc0f6      1.6, equal
   deadlines from arrival     746dd5b5f82a      6dce270340fe      1.6, equal
   integration trial          a23e4cee99c2      9d19e52c72ed      run 90, equal
   =========================  ================  ================  ======================

4 Whole DRC deck
================

In the same clone, each database's full-deck run (``make
drc-full-DATABASE``) was started as soon as that database's whole
sign-off had passed and memory allowed, as record *Whole DRC deck of every
database* describes, from 23:29 UTC to 04:20 UTC, and ``make drc-full`` was
then run to build nothing new, find every run passed and unchanged, and
sum them (run 92). The base's first run was stopped by the out-of-memory
killer and run again, and three started runs were stopped by hand for
memory and run again. The summary::

   =====================  ====  =========  =======  =======  ==========
   Database               drc   Rules run  Markers  Minutes  Max RSS GB
   =====================  ====  =========  =======  =======  ==========
   noc_router             PASS  862        0        140      8.0
   noc_router_eco1        PASS  862        0        59       4.2
   noc_router_eco2        PASS  862        0        62       4.2
   noc_router_eco1_metal  PASS  862        0        66       4.2
   noc_router_c8          PASS  862        0        165      9.1
   noc_router_f150        PASS  862        0        64       4.2
   noc_router_lp          PASS  862        0        67       4.2
   noc_router_ts          PASS  862        0        76       5.7
   noc_strip              PASS  862        0        10       3.9
   =====================  ====  =========  =======  =======  ==========

   drc-full: PASS 9 databases, the kit's main and extra rules, no marker

5 Continuous integration
========================

``.ci/run`` was not run on a clean clone for this release, because the
machine's memory was taken by the full-deck runs until the end of the
session. The changes that CI reads since release 1.6 are the strip's RTL,
configuration and bench list, whose sign-off bench, mutant and coverage
checks passed in the recorded whole run 90 and in the release's.

6 Not run
=========

- ``make handoff``: the views of release 1.6 stand, and the base's, which
  the strip reads, were rebuilt by ``make signoff``.
- Density, the inside of the SRAMs in DRC and LVS (black boxes), and at
  the strip the block's interior, passed in the block's own run.
- The stricter antenna deck on the strip's GDS.
- Idle power of both revisions, for which the testbench has no run.
