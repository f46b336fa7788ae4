..
   ----------------------------------------------------------------------------
   bench-c8.rst : testbench runs at eight connections
   ----------------------------------------------------------------------------

==========================================
Testbench at eight connections
==========================================

1 Build
=======

The derivative ``noc_router_c8`` is the router's RTL at ``NUM_CONN`` = 8,
which the top takes from the define ``RTR_NUM_CONN``. The testbench reads
``NUM_CONN`` from the identification register and sizes its reference model
and queue checks from it (guaranteed queues of 24 slots at 8, 32 at 6).

Before commit 674bc88, the sign-off bench passed the define from the
derivative's design file, but the project's own bench targets compiled the
RTL without it, so ``make c8-bench`` ran the router at 6. The bench targets
now compile the RTL with ``RTR_NUM_CONN`` set to the make variable
``NUM_CONN``, in the two-state build (``make bench``), in the file list of
the four-state simulator (``make bench-four-state`` and
``bench-random-start``) and in the benches of both late changes' patched
copies (``eco1-bench``, ``eco2-bench``). Each bench folder keeps its define
in ``bench_defines.txt``, which is rewritten only when it changes, so a
folder reused at another size is rebuilt.

2 Runs at eight connections
===========================

The runs at 8 were made in ``build/noc_router_c8/tb``, last at commit
ebff0e3, by::

   make c8-bench THREADS=4
   make c8-bench-four-state THREADS=4
   make c8-bench-random-start THREADS=4

Every run ended in BENCH PASS in both simulators, and each log opens with
``router with NUM_CONN 8, guaranteed queues of 24``. The cycle counts of
each run, after the case of section 5, are given below.

.. table:: Runs at NUM_CONN = 8

   ====================  ==========  ==========  ======
   run                   two-state   four-state  result
   ====================  ==========  ==========  ======
   ``workload``          16,092      16,116      pass
   ``r_tests``           3,065       2,921       pass
   ``r_resets``          20,745      21,009      pass
   ``review``            21,993      21,781      pass
   ``ecc``               6,325       6,290       pass
   ``regs``              38,321      38,465      pass
   ``resets``            22,142      22,779      pass
   ``reprogram``         4,480       4,537       pass
   ``model``             141,599     141,511     pass
   ``buckets``           100,693     100,245     pass
   ``random``, seed 1    12,907      12,935      pass
   ``random``, seed 2    13,018      12,871      pass
   ====================  ==========  ==========  ======

Before the new case, ``buckets`` took 91,167 and 90,713 cycles. The twelve
two-state runs take 12.5 s together. The random-start reset runs (``resets``
and ``r_resets`` from starts 1, 2 and 3) also passed at 8.

The workload run gives the same figures in both simulators, and equal to
those of the base::

   router with NUM_CONN 8, guaranteed queues of 24
   FIGURE idle_latency_cycles 7
   workload: slowest output 1.0000 flits a cycle, slowest input link 1.0000
   FIGURE output_payload_mbps 8533.1
   FIGURE cycles 16092

The four-state run prints the same lines with ``FIGURE cycles 16116``.

3 Runs at six connections
=========================

The base's runs were repeated with the bench targets of commit 674bc88
(``make bench``, ``make bench-four-state``, and ``make eco1-bench
eco2-bench`` in a folder of its own under ``build/``), and compared with the
same targets at commit 0331288. All 48 logs were equal line for line, apart
from the simulator's closing lines (run time and source path).

After the case of section 5, only the ``buckets`` run changed at 6 (69,841
to 76,202 cycles, 70,012 to 76,301 in the four-state simulator). The base's
bench in sign-off passed 16 of 16 items::

   signoff run signoff/noc_router.toml --only bench --out build/c8_bench_base -j 4

Its figures equal the recorded ones, as the table below shows. The first
three are in ``signoff.csv``, and the other two in the report of the base's
recorded sign-off.

.. table:: Bench figures of the base

   ===============================  ==========  ==============
   figure                           recorded    after the case
   ===============================  ==========  ==============
   ``bench_cycles``                 16,092      16,092
   ``bench_output_payload_mbps``    8,533.1     8,533.1
   ``bench_idle_latency_cycles``    7           7
   ``bench_min_cycles``             3,065       3,065
   ``bench_max_cycles``             141,599     141,599
   ===============================  ==========  ==============

The new case went into ``buckets`` rather than ``model``, the longest run,
to keep the longest gate-level run as it was.

4 Late changes at eight connections
===================================

The RTL and testbench patches of backlog promotion, and of backlog
promotion followed by the credit reserve, were applied to copies under
``build/noc_router_c8/eco1/src`` and ``eco2/src`` and the copies' benches
were run by::

   make c8-eco1-bench THREADS=4
   make c8-eco2-bench THREADS=4

Every patch applied with line offsets only, apart from the credit reserve's
hunk on the list of runs in ``noc_router_tb.sv``, which applied with fuzz 2
and was checked by eye. All twelve runs of each copy passed, before and
after the case of section 5. No hunk or test assumed six connections, so no
test was changed. The cases of both changes size their queues from the
identification register (the full-queue case of backlog promotion fills
``gsize`` flits, 24 at 8), and the credit-reserve case counts the
receiver's 16 credits, which do not depend on ``NUM_CONN``.

.. table:: Patched copies at NUM_CONN = 8

   =====================  ===========  ============  ==========  ============
   copy                   runs passed  workload      idle        ``buckets``
                                       Mb/s          latency     cycles
   =====================  ===========  ============  ==========  ============
   backlog promotion      12 of 12     8,533.1       7           98,933
   both changes           12 of 12     8,533.1       7           98,933
   =====================  ===========  ============  ==========  ============

The workload of both changes takes 16,119 cycles, as at 6.

5 Mutants and coverage
======================

The draws at 8 were made by::

   signoff run signoff/noc_router_c8.toml --only mutants,coverage --out build/c8_bench_mutants -j 4
   signoff run signoff/noc_router_c8.toml --only mutants,coverage --seed 7 --out build/c8_bench_mutants7 -j 4

Coverage passed in both, with 498 of 498 lines and 178 of 180 branches,
the same two branches as the base. The default draw left one survivor::

   survivor 4 (all): rtl/rtr_allocator.sv:249: g_port[3].u_regulator.slack_next[106]
   inverted in 'signed'(slack_next[p][i]) <= signed'(slack_next[p][j])', in the
   logic of u_allocator.g_input[3].before_held (Yosys's $le, pin B, bit 4 of 17)

The mutant inverts bit 4 of the slack of queue 6 (bit 106 of 17-bit fields)
in the compare of queues 0 and 6 of the flash input, which orders the two
heads for the input's next offer while its present offer is not granted.
Queue 6 exists only at 8. An
input offers its eligible guaranteed head with the least slack, ties to the
lower queue (the specification, section 3.4). The only directed case of
this rule compares queues 1 and 3 of the SDRAM input, and the random runs
never brought the two heads near enough in slack for the changed bit to
decide the compare.

A new phase at the end of ``buckets`` checks the order of every pair of
queues in every input. Each input routes all its queues to its own output,
whose receiver holds no credits. Queue *q* gets the deadline 40 + 2\ *q*,
and the head of queue *j* is sent 2(*j* - *i*) + *d* cycles before that of
queue *i*, so the slack of *i* less that of *j* is *d*. After both heads
have waited, the output gets two credits, and the first to leave must be
*i* for *d* = -1 and 0 and *j* for *d* = +1. An inverted bit *k* of either
operand moves it by 2^\ *k*, and one of the three differences always lands
between the true and the moved value, so every single-bit change of the
pairwise compares is caught, whatever the slack values. The reference model
judges every cycle as well. The phase runs 84 cases on the five inputs at
once at 8, 45 at 6, and adds about 9,500 and 6,400 cycles.

The mutant was made by hand in a copy of ``rtl/`` under ``build/``. With
the previous bench all 12 runs passed, and the new phase catches it. The
check's own run of mutant 4 gives the same lines::

   ERROR 734070000 ns cycle 97876: flash_tx flit expected 30cd03005f361333c0eb got 06cc03065f354108f1ed
   ERROR 734175000 ns cycle 97890: head order: input flash queues 0 and 6 at slack difference -1, queue 0 not first
   BENCH FAIL

Both draws were repeated after the change with their own ``--out``
folders. The counts are given below.

.. table:: Mutant draws at NUM_CONN = 8

   =======  ====================  ====================  ====================
   draw     bar                   before the case       after the case
   =======  ====================  ====================  ====================
   default  26 of 30, 14 of 20    29 of 30, 20 of 20    30 of 30, 20 of 20
   seed 7   26 of 30, 14 of 20    30 of 30, 20 of 20    30 of 30, 20 of 20
   =======  ====================  ====================  ====================

In the default draw, mutant 21 (``rtr_regulator.sv:180``, the read response
of input 3's regulators never reset) was proved equivalent, and nine were
set aside by the check's rule and redrawn. In the seed 7 draw, control
mutant 95 (``rtr_regulator.sv:245``, ``fraction_nonzero`` stuck at 1 in a
bucket's ``clip_up``) was proved equivalent. No survivor is left to argue.

6 Not run
=========

- The gate-level runs of sign-off were not repeated with the new phase, which
  lengthens ``buckets`` by about 10% at 8. The derivative's recorded
  sign-off ran the bench before it.
- The base's mutant draws were not repeated. The new phase only adds checks,
  and the base's draws stand in run record *Mutant survivors*.
- The patched copies were run in the two-state build alone, because the
  late changes have no four-state target.
