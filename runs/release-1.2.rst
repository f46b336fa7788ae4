..
   ----------------------------------------------------------------------------
   release-1.2.rst : release 1.2 from one clean rebuild
   ----------------------------------------------------------------------------

==========================================
Release 1.2
==========================================

1 Run
=====

Release 1.2 is commit 49b9bf5. It adds backlog promotion in metal on the
base's spares (``noc_router_eco1_metal``) beside the four databases of
release 1.1. A fresh clone of that commit, placed beside the locked limits
so that the lock check has them to compare, with an empty build folder, was
built and signed off in one command on 8 threads::

   git clone <repository> rel12 && cd rel12
   make signoff SIGNOFF_FLAGS=--release THREADS=8

The command synthesised the RTL at 6 and at 8, laid out the base and the
derivative to GDS, applied backlog promotion and then the credit reserve to
the base's routed databases, made backlog promotion in metal on the base's
routed database, compared each placed or routed netlist with its RTL, ran
the project's checks of each of the five databases (floorplan, scan and
layer check, clock report at slow and fast, scan shift of every chain,
four-state reset check, and the mask list of the metal change) and the
whole sign-off of each configuration with the release bars, under which any
open item fails. It started at 18:32:11 UTC and ended at 19:46:34 UTC (74
minutes) and exited with 0.

2 Verdicts
==========

Each configuration ended as follows::

   SIGNOFF PASS noc_router: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS noc_router_eco1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS noc_router_eco2: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS noc_router_eco1_metal: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS noc_router_c8: 30 passed; not applicable: frozen, rebuilt, levels, faults

The lock check ran in every configuration and passed (2 of 2 items for the
base, 1 of 1 for each other run), so the clone's limits are the locked
ones. The record check of each run compared its figures with
``signoff.csv`` and passed (18 of 18 items for the base and the derivative,
19 of 19 for each change). The project's checks passed on every database,
with five ``SCAN SHIFT PASS`` and ten ``XCHECK PASS`` lines, and the metal
change's mask list printed::

   MASKS: metal-only (9 layers: Metal1.drawing, Metal2.drawing, Via1.drawing, Via2.drawing,
   Metal3.drawing, Via3.drawing, Metal4.drawing, Via4.drawing, Metal5.drawing)

Every figure of the five runs is in the generated table
``release-1.2-summary.rst``. The mutant draws caught 30 of 30 mutants in
every run, and 19 of 20 control mutants in the base and its three changes,
whose survivor is control mutant 106 (run record *Mutant survivors*), and
20 of 20 in the derivative.

3 Databases against the earlier releases
========================================

The routed netlists and DEFs of the four earlier databases are identical to
those of their releases, and the metal change's to its recorded run at
commit f3143b4, as their SHA-256 shows.

.. table:: Routed databases, first 12 digits of SHA-256

   =========================  ================  ======================  ================
   database                   netlist, 1.2      netlist, earlier        DEF, 1.2
   =========================  ================  ======================  ================
   base                       8a283f44c56c      8a283f44c56c (1.0)      570a644ff154
   backlog promotion          c633be38d747      c633be38d747 (1.0)      c719ffb69e18
   both changes               4786505d0a57      4786505d0a57 (1.0)      682f6a0756da
   backlog promotion, metal   0f790274bfa8      0f790274bfa8 (record)   4ae8a769de25
   derivative                 24524838af33      24524838af33 (1.1)      e1f705b42dfe
   =========================  ================  ======================  ================

Sign-off's ``rtl`` check proved every compare point of each routed netlist
but the ten next states of the input stages' error flags, which rest on 64
random runs of 20,000 cycles as in the earlier releases (30,039 of 30,049
points for the base, backlog promotion and the metal change, 30,063 of
30,073 for both changes, 33,489 of 33,499 for the derivative). Its ``equiv``
check proved every register of each routed netlist equal to its synthesized
netlist.

4 Hand-off
==========

``make handoff THREADS=8`` then built the views in the same clone in 94
seconds: ``build/noc_router/handoff/noc_router``,
``build/noc_router/handoff/noc_router_eco1_metal``,
``build/noc_router/handoff/noc_router_eco2`` and
``build/noc_router_c8/handoff/noc_router``, each with its ten files and
their checksums.

5 Not run
=========

- A proof of the ten error flags against the RTL (section 3).
- Density and the kit's extra DRC rules, which the sign-off command leaves
  out at this size, and the inside of the SRAMs in DRC and LVS (black
  boxes).
- The hand-off views were built by ``make handoff`` after ``make signoff``,
  not by it.
- No top-level session has read the views of any database.
