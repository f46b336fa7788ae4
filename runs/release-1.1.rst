..
   ----------------------------------------------------------------------------
   release-1.1.rst : release 1.1 from one clean rebuild
   ----------------------------------------------------------------------------

==========================================
Release 1.1
==========================================

1 Run
=====

Release 1.1 is commit 0f9726e. It adds the eight-connection derivative
``noc_router_c8`` beside the three databases of release 1.0. A fresh clone
of that commit, with an empty build folder inside it, was built and signed
off in one command on 8 threads::

   git clone <repository> noc_router && cd noc_router
   make signoff SIGNOFF_FLAGS=--release THREADS=8

The command synthesised the RTL at 6 and at 8, laid out the base and the
derivative to GDS, applied backlog promotion and then the credit reserve to
the base's routed databases, compared each placed or routed netlist with
its RTL, ran the project's checks of each of the four databases (floorplan,
scan and layer check, clock report at slow and fast, scan shift of every
chain, four-state reset check) and the whole sign-off of each configuration
with the release bars, under which any open item fails. It started at
14:06:00 UTC and ended at 15:09:21 UTC (63 minutes) and exited with 0. The
clone had no locked copy of the limits beside it, so the lock check had
nothing to compare and was not applicable. The working tree compares the
lock in every run (run record *Sign-off of noc_router_c8*).

2 Verdicts
==========

Each configuration ended as follows::

   SIGNOFF PASS noc_router: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS noc_router_eco1: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS noc_router_eco2: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS noc_router_c8: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The record check of each run compared its figures with ``signoff.csv`` and
passed (18 of 18 items for the base and the derivative, 19 of 19 for each
late change). Every figure of the four runs is in the generated table
``release-1.1-summary.rst``. The project's checks passed on every database,
with four ``SCAN SHIFT PASS`` and eight ``XCHECK PASS`` lines (two reset
starts a database).

The mutant draws of the four runs are given below. The base's survivor is
control mutant 106, which can't be told apart at the pins and stays listed
(run record *Mutant survivors*). The derivative's draw had no survivor with
the head-order case of the testbench (run record *Testbench at eight
connections*).

.. table:: Mutant draws of the release runs

   =================  ==========  ===========
   database           all         control
   =================  ==========  ===========
   base               30 of 30    19 of 20
   backlog promotion  30 of 30    19 of 20
   both changes       30 of 30    19 of 20
   derivative         30 of 30    20 of 20
   =================  ==========  ===========

3 Equivalence
=============

Equivalence with the RTL passed in every run, but not by proof alone, as in
release 1.0. Sign-off's ``rtl`` check proved every compare point of each
routed netlist but ten, the next states of the single- and double-error
flags of the five input stages, which rest on 64 random runs of 20,000
cycles with no difference found. The derivative's run printed::

   note: not a full proof: 10 of 33499 compare points rest on 20000 random cycles (g_port[0].u_input.double_error_q, ...)

.. table:: Sign-off's rtl check by database

   =================  ================  =================  ==============  =========
   database           points proved     registers proved   outputs         on random
                                        (next state)       proved          runs
   =================  ================  =================  ==============  =========
   base               30,039 of 30,049  8,535 of 8,545     434 of 434      10
   backlog promotion  30,039 of 30,049  8,535 of 8,545     434 of 434      10
   both changes       30,063 of 30,073  8,543 of 8,553     434 of 434      10
   derivative         33,489 of 33,499  9,685 of 9,695     434 of 434      10
   =================  ================  =================  ==============  =========

Sign-off's ``equiv`` check proved every register of each routed netlist
equal to its synthesized netlist, the ten included.

4 Databases against release 1.0 and the recorded runs
=====================================================

The routed netlists and DEFs of the three databases of release 1.0 are
identical to those of release 1.0, and the derivative's to those of its
recorded run at commit 0331288, as their SHA-256 shows. The layout settings
gained the derivative's hooks between the two releases, and the base's
databases did not move.

.. table:: Routed databases, first 12 digits of SHA-256

   =================  ================  ======================  ================
   database           netlist, 1.1      netlist, 1.0 or record  DEF, 1.1
   =================  ================  ======================  ================
   base               8a283f44c56c      8a283f44c56c            570a644ff154
   backlog promotion  c633be38d747      c633be38d747            c719ffb69e18
   both changes       4786505d0a57      4786505d0a57            682f6a0756da
   derivative         24524838af33      24524838af33            e1f705b42dfe
   =================  ================  ======================  ================

5 Hand-off
==========

``make handoff THREADS=8`` then built the views in the same clone in 72
seconds: ``build/noc_router/handoff/noc_router``,
``build/noc_router/handoff/noc_router_eco2`` and
``build/noc_router_c8/handoff/noc_router``, each with its ten files and their
checksums.

6 Not run
=========

- The lock check, for the reason given in section 1.
- A proof of the ten error flags against the RTL (section 3).
- Density and the kit's extra DRC rules, which the sign-off command leaves
  out at this size, and the inside of the SRAMs in DRC and LVS (black
  boxes).
- The hand-off views were built by ``make handoff`` after ``make signoff``,
  not by it.
- No top-level session has read the views of any database.
