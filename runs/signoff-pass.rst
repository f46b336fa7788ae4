..
   ----------------------------------------------------------------------------
   signoff-pass.rst : sign-off of every database to SIGNOFF PASS
   ----------------------------------------------------------------------------

==========================================
Sign-off at every level
==========================================

1 Corrected limits
==================

The specification's limits were corrected to give the flit and
register-port budgets in both modes, the chain ports' budget in function
(3.0 ns) as well as in shift (10 ns), a driver (``sg13g2_buf_4``) for
``clk``, ``cfg_clk``, ``rst_n`` and ``cfg_rst_n`` in both modes, and the
outline frozen at RTL freeze as a goal (``die_area_um2`` at most 4,591,100).
The constraints already applied these budgets, so they were not changed. An
early run on the placed design of the frozen layout passed every item::

   signoff run signoff/noc_router.toml --early build/noc_router/flow/3_place.def -j 8

   PASS  constrained  19 of 19 items passed, 43 s
   PASS  exceptions   3 of 3 items passed, 43 s
   PASS  sdc          23 of 23 items passed, 43 s
   SIGNOFF PARTIAL noc_router (not signed off): 4 passed

All 32 pending rows (base, early, backlog promotion and both changes) were
removed at commit 59ef5eb, and ``signoff/pending`` is empty. The outline
goal reads 4,591,072 um2 in every run below.

2 Trial runs
============

A whole run of the base at commit 59ef5eb, on the database signed off
before, gave SIGNOFF PASS with 30 checks passed in 15 minutes on 8 cores.
Whole runs of the two late changes on their databases then passed every
check but ``design``, which failed because the patched testbench copies
under ``build/`` were older than the testbench and lacked its new include
file. ``make eco1-signoff`` and ``make eco2-signoff`` make those copies
before they run, so this was a fault of the trial command, not of the
databases.

3 Project checks of every database
==================================

``make checks``, ``make checks-eco1`` and ``make checks-eco2`` run the
project's own scripts on each routed database: the floorplan, scan and layer
check on the routed DEF (which includes the TopMetal2 check of pins and
grid), the clock report at the slow and fast corners, the scan shift through
every chain and the four-state reset check. The GDS merge refuses any
TopMetal2 shape as well. The base and backlog promotion passed every check.
The database with both changes did not::

   FAIL  scan chains          6 of 8 complete
   FAIL  scan flops           6147 of 8577 on a chain

   1      clk          221    1215  eco2_live_target_3_4_net
   5      clk          250    1215  eco2_live_target_4_2_net
   ERROR: 1959 scan flops are on no chain
   chain 1: FAIL, first wrong bit at cycle 2467
   chain 5: FAIL, first wrong bit at cycle 2451

The credit reserve hides a best-effort offer from the grant by an AND gate
after each offer target flop. ``eco/eco2.tcl`` moved every functional load
of the flop's output to the gate's output and kept the scan input of the
next flop on the flop. Where timing repair had put one buffer in front of
both functional loads and the next flop's scan input (for example
``rebuffer20360`` after ``u_allocator.offer[8]``, which also drives the scan
input of ``offer[7]``), the buffer moved with the functional loads, and the
chain then passed through the AND gate, whose other input is 0 in shift.
The whole sign-off run had passed this database, because it does not trace
scan chains.

The script now returns every scan input behind such a buffer to the flop's
own output and routes those nets again (6 scan inputs), and keeps inverters
that carry only scan data on the flop (commit a54139a). The database was made
again from the backlog promotion database.

.. table:: Database with both changes, before and after the fix

   =====================================  ================  ================
   figure                                 before            after
   =====================================  ================  ================
   complete chains (floorplan check)      6 of 8            8 of 8
   scan flops on a chain                  6,147 of 8,577    8,577 of 8,577
   scan shift, chains passing             6 of 8            8 of 8
   four-state reset check                 pass              pass
   equivalence with the patched RTL       proved            proved
   cells added, moved, resized (frozen)   114, 0, 0         114, 0, 0
   nets routed again (script, frozen)     210, 303          216, 309
   setup slack, func, slow (sign-off)     +0.205 ns         +0.263 ns
   hold slack, func, fast (sign-off)      +0.103 ns         +0.103 ns
   =====================================  ================  ================

4 A build rule that remade the base
===================================

While the database with both changes was being made again,
``make eco2-equiv`` resynthesised the base from the patched RTL and rebuilt
the base layout from that netlist. The equivalence target was called as a
sub-make with ``RTL_FILES`` set to the patched copy, which also restamped
the base synthesis further down the chain. The target now takes its RTL list
as ``EQUIV_RTL``, and ``RTL_FILES`` stays the frozen RTL in every sub-make.
The base was rebuilt at 8 threads and came out identical to the database
signed off before (routed netlist SHA-256 8a283f44c56c..., DEF
570a644ff154...), and so did backlog promotion (DEF c719ffb69e18...).

A second fault of the same kind showed then: the routed DEF and netlist of
each database had a rule without a recipe, so make kept their old time after
a database was rewritten and did not stream the GDS again. Each such rule
now checks its file, and the GDS follows its DEF.

5 Recorded runs
===============

With the testbench of commit ef0a58c (senders that follow the link rules,
the first-access cases and the survivor cases), each configuration was run
whole and recorded at commit f21767c, on 7 cores, two at a time::

   signoff run signoff/noc_router.toml -j 7 --record
   make eco1-signoff SIGNOFF_FLAGS=--record THREADS=7
   make eco2-signoff SIGNOFF_FLAGS=--record THREADS=7

Each ended in SIGNOFF PASS, in 20 to 24 minutes::

   SIGNOFF PASS noc_router: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS noc_router_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS noc_router_eco2: 30 passed; not applicable: rebuilt, levels, faults, record

The record check is not applicable in a run that writes the record. Their
main figures are given below, and every figure of the three runs is in the
generated table ``signoff-summary.rst``.

.. table:: Recorded runs

   ==================================  ==============  =================  ==============
   figure                              base            backlog promotion  both changes
   ==================================  ==============  =================  ==============
   setup, func, slow                   +0.635 ns       +0.525 ns          +0.263 ns
   hold, func, fast                    +0.099 ns       +0.099 ns          +0.103 ns
   setup, shift, slow                  +2.521 ns       +2.521 ns          +2.518 ns
   static drop, VDD and VSS            0.054, 0.063%   0.054, 0.063%      0.054, 0.063%
   power, workload                     113.1 mW        113.1 mW           112.9 mW
   mutants, all and control            30/30, 19/20    30/30, 19/20       30/30, 19/20
   coverage, lines and branches        100, 98.9%      100, 98.9%         100, 98.9%
   cells added, moved (frozen)         ..              32, 0              114, 0
   ==================================  ==============  =================  ==============

The project's own checks passed on all three databases at the same commit
(``make checks``, ``make checks-eco1``, ``make checks-eco2``): floorplan,
scan and layer check with 8 of 8 chains and 8,577 of 8,577 flops on a chain,
no pin or grid shape on TopMetal2, scan shift of every chain, the four-state
reset check, and the clock report at slow and fast (the base's ``clk`` at
slow: mean arrival 2.472 ns, skew 0.213 ns on the flow's nominal
parasitics). The mutant draw with ``--seed 7`` caught 30 of 30 and 20 of 20
(run record ``mutants.rst``).

6 Not checked
=============

- The sign-off command does not trace scan chains. They are traced and
  shifted by the project's own checks, which is how the fault of section 3
  was found.
- Density and the kit's extra DRC rules are not run by the command on a
  design of this size (its own notes), and the SRAMs are black boxes in DRC
  and LVS.
