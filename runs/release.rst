..
   ----------------------------------------------------------------------------
   release.rst : release 1.0 from one clean rebuild
   ----------------------------------------------------------------------------

==========================================
Release 1.0
==========================================

1 Run
=====

Release 1.0 is commit 4374658. A fresh clone of that commit, with ``build``
linked to an empty folder, was built and signed off in one command on 8
threads::

   git clone <repository> noc_router && cd noc_router
   ln -s /var/cache/rel/build build
   make signoff SIGNOFF_FLAGS=--release THREADS=8

The command synthesised the frozen RTL, laid out the base to GDS, applied
backlog promotion and then the credit reserve to the routed databases,
compared the base's placed netlist and each late change's routed netlist
with its RTL (section 2 gives what this proves), ran the project's checks of
each database (floorplan, scan and layer check, clock report at slow and
fast, scan shift of every chain, four-state reset check) and the whole
sign-off of each configuration with the release bars, under which any open
item fails. It started at 10:26 UTC and ended at 11:21 UTC (55 minutes).
The clone had no locked copy of the limits beside it, so the lock check had
nothing to compare and was not applicable. The working tree compares the
lock in every run (``signoff-pass.rst``).

2 Verdicts
==========

Each configuration ended as follows::

   SIGNOFF PASS noc_router: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS noc_router_eco1: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS noc_router_eco2: 30 passed; not applicable: lock, rebuilt, levels, faults

The record check of each run compared its figures with ``signoff.csv`` and
passed (18 of 18 items for the base, 19 of 19 for each late change). Every
figure of the three runs is in the generated table ``release-summary.rst``. The project's checks passed on every
database::

   SCAN SHIFT PASS
   XCHECK PASS

Equivalence with the RTL passed in every run, but not by proof alone.
Sign-off's ``rtl`` check proved every compare point of each routed netlist
but ten, the next states of the single- and double-error flags of the five
input stages (``g_port[N].u_input.single_error_q`` and ``double_error_q``).
Its proof left these undecided, so they rest on 64 random runs of 20,000
cycles, which found no difference. The base's run printed::

   PASS  rtl          7 of 7 items passed, 624 s
           note: not a full proof: 10 of 30049 compare points rest on 20000 random cycles (g_port[0].u_input.double_error_q, g_port[0].u_input.single_error_q, g_port[1].u_input.double_error_q and 7 more)

The same ten registers are listed as undecided in the points list of each
of the three runs. The figures of the check are given below.

.. table:: Sign-off's rtl check by database

   =================  ================  =================  ==============  =========
   database           points proved     registers proved   outputs         on random
                                        (next state)       proved          runs
   =================  ================  =================  ==============  =========
   base               30,039 of 30,049  8,535 of 8,545     434 of 434      10
   backlog promotion  30,039 of 30,049  8,535 of 8,545     434 of 434      10
   both changes       30,063 of 30,073  8,543 of 8,553     434 of 434      10
   =================  ================  =================  ==============  =========

The check's logs give no cause for the ten. Both flags are registered
straight from the ECC check's parity and syndrome trees. Sign-off's
``equiv`` check proved every register of each routed netlist, these ten
included, equal to the synthesized netlist of its RTL, so what stays
unproved is their synthesis from the RTL. The project's own equivalence
runs passed, but they compare only the 434 outputs and 3,980 macro inputs
and leave registers unpaired, so they do not decide these ten either.

3 Databases against the recorded runs
=====================================

The routed netlists and DEFs of the release rebuild are identical to those
of the recorded runs (``signoff-summary.rst``), as their SHA-256 shows.

.. table:: Routed databases, first 12 digits of SHA-256

   =================  ================  ================  ================
   database           netlist, release  netlist, record   DEF, release
   =================  ================  ================  ================
   base               8a283f44c56c      8a283f44c56c      570a644ff154
   backlog promotion  c633be38d747      c633be38d747      c719ffb69e18
   both changes       4786505d0a57      4786505d0a57      682f6a0756da
   =================  ================  ================  ================

4 Not run
=========

- The lock check, for the reason given in section 1.
- A proof of the ten error flags against the RTL (section 2).
- Density and the kit's extra DRC rules, which the sign-off command leaves
  out at this size, and the inside of the SRAMs in DRC and LVS (black
  boxes).
- The hand-off views were built afterwards in the same clone by
  ``make handoff THREADS=8`` (53 s, both folders complete with their
  checksums), not by ``make signoff``.
