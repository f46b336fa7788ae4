..
   ----------------------------------------------------------------------------
   c8-signoff.rst : sign-off and project checks of the derivative
   ----------------------------------------------------------------------------

==========================================
Sign-off of noc_router_c8
==========================================

1 Runs
======

The routed database of run record *Layout of noc_router_c8* was signed off
whole at commit 0331288, after the project's own checks, by::

   make signoff-c8 SIGNOFF_FLAGS=--record THREADS=8

The target remakes nothing that is current. It ran the floorplan check on
the placed design, the equivalence of the placed netlist, the project's
checks of the routed database, and then the whole sign-off of
``signoff/noc_router_c8.toml``, which took 1,130 seconds (13:13 to 13:31
UTC). The run recorded its 16 main figures in ``runs/signoff.csv``.

2 Verdict
=========

Every check passed. The last lines of the run are::

   PASS  mutants      2 of 2 items passed, 1034 s
   PASS  drc          3 of 3 items passed, 1130 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS noc_router_c8: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The main figures are given below beside those of the base's recorded run
at commit f21767c.

.. table:: Sign-off figures

   ================================  ==============  ==============
   figure                            base            derivative
   ================================  ==============  ==============
   cells, synthesized netlist        49,690          61,619
   logic cells against 120,000       ..              58,412
   die area                          4.591 mm2       4.950 mm2
   standard-cell area                1,049,168 um2   1,257,850 um2
   setup, func, slow                 +0.635 ns       +0.658 ns
   hold, func, fast                  +0.099 ns       +0.091 ns
   setup, func, fast                 +2.688 ns       +2.584 ns
   setup and recovery, shift, slow   +2.521 ns       +1.302 ns
   output setup, func, slow          +1.101 ns       +0.895 ns
   clk insertion, mean, slow         2.438 ns        2.520 ns
   clk port skew, slow               0.071 ns        0.094 ns
   clock slew, typical               68.4 ps         55.3 ps
   static drop, VDD                  0.054%          0.077%
   static drop, VSS                  0.063%          0.056%
   power, workload, typical          113.1 mW        121.3 mW
   workload output rate              8,533.1 Mb/s    8,533.1 Mb/s
   idle latency                      7 cycles        7 cycles
   mutants, all and control          30/30, 19/20    29/30, 20/20
   ================================  ==============  ==============

The worst setup path at slow runs from ``u_allocator.offer[53]`` to a
bucket's ``tokens[11]`` in the bridge input's regulators, the grant loop
of the plan's budget. It keeps 0.02 ns more slack than the base's worst
path, so the longer strip costs the loop nothing that the layout did not
win back. The worst hold path at fast is a DMA flit input to its link
register. In shift mode the worst figure is the recovery of ``rst_n`` at an
input stage's error flag (+1.302 ns), where
the base's was a setup path.

The ``rtl`` check proves 33,489 of 33,499 compare points. The other ten,
the single- and double-error flags of the five input stages, rest on 64
random runs of 20,000 cycles, as in the base. Its note reads::

   note: not a full proof: 10 of 33499 compare points rest on 20000 random cycles
   (g_port[0].u_input.double_error_q, g_port[0].u_input.single_error_q, ...)

The default mutant draw left one survivor, mutant 4, which inverts bit 4 of
an input's slack in one pairwise compare of the offer selection. It is
taken up in run record *Testbench at eight connections*.

3 Project checks
================

``make checks-c8`` (run inside the sign-off target above) passed on the
routed database, as listed below.

.. table:: Project checks of the routed database

   ===========================  ===================================================
   check                        result
   ===========================  ===================================================
   floorplan, scan and layers   16 of 16 passed: aspect 3.491, utilisation 46.00%,
                                north and south edges 442.6 and 443.0 um free,
                                8 of 8 chains with 9,727 flops, no shape on
                                TopMetal2
   clock report, slow and fast  insertion, skew and SRAM advance as in run record
                                *Layout of noc_router_c8*, section 4
   scan shift                   8 chains of 1,380, 1,379 (six) and 73 flops, each
                                shifted with 0 unknown and 0 wrong bits
   four-state reset check       ``xcheck`` and ``xcheck_zero`` pass: every port's
                                24 credits, no valid, no unknown control output
   ===========================  ===================================================

4 Outline goal against the base's database
==========================================

The derivative's limits were held against the base's routed database once,
with the build folder pointed at it, to show that a build left at
``NUM_CONN`` = 6 fails them::

   signoff run signoff/noc_router_c8.toml --only placement,bench,goals \
     -D build=build/noc_router --out build/signoff_d3_base -j 4

The bench of this run is the RTL at 8, so only the outline can tell the
two builds apart. The goal failed as intended::

   PASS  bench        16 of 16 items passed, 29 s
   PASS  placement    3 of 3 items passed, 35 s
   FAIL  goals        3 of 4 items passed, 0 s
           fail die_area_um2/min: 4.5911e+06 (at least 4.85e+06)
   SIGNOFF FAIL noc_router_c8 (not signed off): 2 passed; failed: goals; ...

5 What was not run
==================

- The kit's extra rules and the density check were not run, as in the base
  (``decks.extra_rules`` is false above 10,000 cells).
- The SRAMs are black boxes in DRC and LVS, and their timing rests on the
  kit's Liberty views.
- Neither late change is applied to this database. Their patched copies at
  eight connections are tested in run record *Testbench at eight
  connections*.
