..
   ----------------------------------------------------------------------------
   arrival-order.rst : guaranteed flits ordered by arrival plus deadline
   ----------------------------------------------------------------------------

==========================================
Arrival order of guaranteed flits
==========================================

The function asks each regulator to stamp its head flit with the flit's
arrival time plus the programmed relative deadline, and each output to
grant guaranteed flits by earliest deadline. The base loads a head's slack
with the relative deadline in the cycle in which the flit becomes head
(``slack_ahead`` in ``rtr_regulator.sv``, ``renewed_slack`` in
``rtr_allocator.sv`` with ``ARRIVAL_STAMP`` at 0), so a flit that waits
behind others of its own queue loses that time. The testbench's review run
now holds a case that shows it, ``review_arrival_order``, and review 2
checks its burst's grant spacing instead of the old rule.

1 Case
======

The SDRAM and CPU inputs each have incoming ID 1 on guaranteed queue 0,
routed to the DMA output at rate 1.0, burst 12 and relative deadline 200.
The DMA receiver holds its credits. Ten SDRAM flits arrive one a cycle, ten
CPU flits follow 60 cycles later, and about 60 cycles after that the
receiver returns its credits. Each SDRAM flit's arrival plus 200 lies at
least 50 cycles before any CPU flit's, so all ten SDRAM flits must leave
first.

2 Runs before a mend
====================

The case fails on the RTL of every database built from the base and passes
on the revision with deadlines from arrival (run 93, commit 3fc5aa2). The
cycle numbers below are those of each run.

.. table:: Run review with review_arrival_order

   ==============================  ========================  ============================================  ======
   database and simulator          target                    grants on the DMA output                      result
   ==============================  ========================  ============================================  ======
   base, Verilator                 ``bench``                 SDRAM flit of 2404 leaves in 2531, after the  FAIL
                                                             CPU flit of 2463 (2530), last SDRAM flit
                                                             2547
   base, four-state simulator      ``bench-four-state``      SDRAM flit of 2302 leaves in 2429, after the  FAIL
                                                             CPU flit of 2361 (2428)
   first late change               ``eco1-bench``            as the base                                   FAIL
   both late changes               ``eco2-bench``            as the base                                   FAIL
   derivative                      ``c8-bench``              as the base                                   FAIL
   power recovery revision         ``bench``, its define     as the base                                   FAIL
   grade, 6.667 ns                 ``bench``, its period     SDRAM flit of 2586 leaves in 2713, after the  FAIL
                                                             CPU flit of 2645 (2712)
   revision, Verilator             ``ts-bench``              last SDRAM flit 3095, first CPU flit 3096     PASS
   revision, four-state simulator  ``ts-bench-four-state``   last SDRAM flit 2964, first CPU flit 2965     PASS
   ==============================  ========================  ============================================  ======

The base's run printed::

   review 2: the last SDRAM flit (arrived in cycle 2412) left in cycle 2547, the first CPU flit (arrived in cycle 2463) in cycle 2530
   ERROR 19193000 ns cycle 2559: review 2: SDRAM flit 1 (arrived in cycle 2404) left in cycle 2531, after a CPU flit that arrived in cycle 2463 with the same deadline
   BENCH FAIL

Every other run of the bench passed in each database. The revision's
patched bench took 34.9 s for all runs in Verilator and 65.1 s in the
four-state simulator, the latter beside the whole sign-off of run 94, so it
is no measure of the listed 42.7 s.

3 No mend in the base
=====================

A mend needs the arrival time of every queued flit, because any flit
behind a head may become head after an arbitrary wait. The specification,
section 11, gives the count. A plain stamp as wide as the 16-bit deadline
for the 930 flits that can wait behind the 30 heads takes 14,880 bits. The
80-bit SRAM word holds the 78-bit flit, so 2 bits a slot are free and
13,020 flip-flops remain, against 12,403 cells left under the ceiling of
60,000 (47,597 logic cells). A code that packs one queue's sorted stamps
into the fewest bits still needs 414 bits a queue, 10,570 flip-flops in all,
before its coder, write enables, read multiplexers and read-ahead. The
SRAMs are fixed by the function at two 256x32 and one 256x16 macro an
input. The revision keeps the stamps in a fourth SRAM at each input with
its own ceiling of 120,000 cells (74,247 logic cells, run 71), outside both
limits. No RTL was changed, no new layout was made, and the late changes
were not applied again.

4 Listed and not judged
=======================

The review run stands in ``signoff/pending`` for the base, both late
changes, backlog promotion in metal, the derivative, the grade and the power
recovery revision, as a bench item and as the netlist bench's item. Coverage
and mutants need every bench run to pass, so their runs end with an error
in those seven databases and are listed as not judged. They were judged
last in release 1.7 (run 91) on the testbench of that time.

The whole ``make -j2 signoff THREADS=8 SIGNOFF_JOBS=7`` from an empty build
folder (run 94, started at commit 3fc5aa2) rebuilt every database. Its
routed netlists are the released ones (base 8a283f44c56c, eco1
c633be38d747, eco2 4786505d0a57, eco1_metal 0f790274bfa8, c8 24524838af33,
f150 39726ef6f383, lp d256f1a53850, ts 746dd5b5f82a, strip a23e4cee99c2),
so every figure of the recorded sign-offs stands. The grade's sign-off
first failed, because its bench items carry its period
(``run/test=review,period_ns=6.666667``) and its pending rows did not, and
the chain stopped before the power recovery revision. With the rows
corrected, ``make f150-signoff`` and ``make lp-signoff`` finished the run.
The project's checks passed in every database (scan shift, four-state
reset check, ECC flag proof, mask list, TopMetal2 spacing, partner reset,
drop sum), and the strip's flat timing kept its listed ``bridge_rx`` miss
(-60.5 ps at the slow corner).

.. table:: Whole sign-off with the current testbench (run 94)

   =========================  ============  ======  ==========================================
   database                   verdict       passed  open
   =========================  ============  ======  ==========================================
   ``noc_router``             SIGNOFF OPEN  26      bench, gatesim, coverage, mutants
   ``noc_router_eco1``        SIGNOFF OPEN  27      bench, gatesim, coverage, mutants
   ``noc_router_eco2``        SIGNOFF OPEN  27      bench, gatesim, coverage, mutants
   ``noc_router_eco1_metal``  SIGNOFF OPEN  27      bench, gatesim, coverage, mutants
   ``noc_router_c8``          SIGNOFF OPEN  26      bench, gatesim, coverage, mutants
   ``noc_router_f150``        SIGNOFF OPEN  27      bench, gatesim, coverage, mutants
   ``noc_router_lp``          SIGNOFF OPEN  27      bench, gatesim, coverage, mutants
   ``noc_router_ts``          SIGNOFF PASS  30      none
   ``noc_strip``              SIGNOFF OPEN  30      levels, the base's report being open
   =========================  ============  ======  ==========================================

The base's sign-off ended::

   OPEN  bench        15 of 16 items passed, 86 s
   OPEN  gatesim      22 of 24 items passed, 558 s
   SIGNOFF OPEN noc_router (not signed off): 26 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, rebuilt, levels, faults

Continuous integration (``.ci/run`` on a clean clone at commit 220b0de,
with an empty ``HOME``, run 95) passed in 9 minutes. Its bench, coverage and
mutant checks are open in the base, the derivative, the grade and the power
recovery revision, and pass in the revision and the trial top level.

Not run: a layout from mended RTL, the late changes on it, and any pass of
the case in a database other than the revision.
