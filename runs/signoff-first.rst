..
   ----------------------------------------------------------------------------
   signoff-first.rst : first whole sign-off runs of the routed block
   ----------------------------------------------------------------------------

==========================================
First sign-off of noc_router
==========================================

1 Runs
======

The routed database of the first full pass (``NUM_CONN`` = 6, RTL of commit
de58087) was signed off twice with the whole configuration, on 12 and then
10 cores::

   signoff run signoff/noc_router.toml -j 10 --record

The first run, on the layout of commit 85fc266, took 18 minutes. Every check
but two passed. The static drop check could not run, because three feed
points of the TopMetal2 model lay on TopMetal1 straps that the macros cut
short, and the record check had no row yet::

   ERROR ir           0 of 2 items passed, 502 s
           error drop/VDD: power.sources: ['TopMetal1', 3825.2, 36.34] lies on no wire of VDD
   ERROR record       0 of 1 items passed, 0 s

The feed-point generator now places each point on a strap segment of its
net (commit 1b7c588). The second run, with the bench of the working tree
that adds checks for earlier mutant survivors, recorded its figures in
``signoff.csv`` and ended as follows::

   OPEN  sdc          15 of 23 items passed, 453 s
   PASS  ir           2 of 2 items passed, 668 s
   PASS  lvs          11 of 11 items passed, 777 s
   PASS  drc          3 of 3 items passed, 852 s
   SIGNOFF OPEN noc_router (not signed off): 28 passed; open: sdc

2 Results
=========

The main figures of the recorded run are given below.

.. table:: Sign-off figures

   ==================================  ====================================
   figure                              value
   ==================================  ====================================
   setup slack, func, slow             +0.635 ns
   setup slack, func, typical, fast    +2.115 ns, +2.688 ns
   setup slack, shift, slow            +2.521 ns
   hold slack, func, fast and slow     +0.099 ns, +0.241 ns
   hold slack, shift, fast             +0.099 ns
   clock latency, skew, slow           2.438 ns, 0.195 ns
   port skew                           0.071 ns
   clock pin slew, typical             68 ps
   static IR drop                      0.063% (0.755 mV)
   power, workload                     113.1 mW (SRAMs 47.8 mW)
   DRC, LVS, router violations         0, clean, 0
   utilisation                         51.4% (63,007 placed cells)
   coverage, lines and branches        100%, 98.9%
   mutants, all and control            96.7%, 95%
   ==================================  ====================================

The worst setup path in the flow's own report runs from a regulator's rate
register through the token sum to the allocator's offer register (+0.528 ns
in the flow, which extracts with nominal rules). The worst hold path ends at
an SRAM data input (+0.079 ns in the flow, +0.099 ns at sign-off)::

   Startpoint: g_port[2].u_regulator.g_program[2].rate_value[0]$_DFF_PP0_
   Endpoint: u_allocator.offer[84]$_DFF_PP0_
                                        0.528   slack (MET)

3 Rebuild from a clean checkout
===============================

``make signoff THREADS=8`` was run in a fresh clone of commit e6fecb6, with
an empty build folder. It rebuilt the netlist, the layout and the GDS, ran
the floorplan check, the equivalence of the placed netlist, the scan shift
and the reset check, and then the whole sign-off, in 22 minutes. The routed
netlist was identical to the one signed off above (SHA-256 8a283f44c56c...),
and the run ended as before::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF OPEN noc_router (not signed off): 28 passed; open: sdc

4 Open items
============

Only ``sdc`` was open in these runs. Its rows in ``signoff/pending`` were all
of one kind: the specification's limits then gave the flit and register-port
budgets for function only, the chain-port budgets for shift only, and no
driver for the clock and reset inputs, while the check wants each input and
output of every mode to match an entry. The constraints apply the budgets of
the requirements in both modes. The limits were later corrected to give every
one of these entries, the rows were removed, and the same constraints pass
``sdc`` (run record *Sign-off at every level*). Nothing else was left unchecked by the command.
The project's own scripts (scan shift, four-state reset check, floorplan and
scan check, clock report) ran separately (``netlist-checks.rst``,
``route-first.rst``).
