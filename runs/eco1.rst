..
   ----------------------------------------------------------------------------
   eco1.rst : backlog promotion on the routed block
   ----------------------------------------------------------------------------

==========================================
ECO 1, backlog promotion
==========================================

1 Change
========

Backlog promotion makes a guaranteed head whose queue is full eligible
without tokens. In the RTL it is one term per queue, ``g_full[q]`` ORed
into ``ready_b[q]`` of the regulator (``eco/eco1_backlog_promotion.patch``).
The full flags and the debit that stops at zero are already in the base, so
the change was made on the routed database of the RTL of commit de58087
(``build/noc_router/flow/6_final.odb``) and written to a new folder::

   make eco1-gds eco1-equiv eco1-bench THREADS=8

The routed base is read, the database is changed and routed again, and
the outputs are written to ``build/noc_router/eco1/`` (``6_final.odb``,
``.def``, ``.v``, ``.gds``). The layout step takes under a minute.

2 Patch points
==============

The ready bits have no names in the netlist. ``eco/eco1_nets.py`` simulates
the routed netlist over random register states, with each token bucket
drawn around the eligibility edge, and looks for the nets that equal a
queue's eligibility term (``step | ~whole_zero``) or its ready bit, in
either polarity. A match driven by another match of the same queue (a
buffered copy) is left out, which leaves one net for each of the 30 queues.
A first trial patch of these nets was not equivalent to the patched RTL.
The equivalence check pointed at the CPU input's offer register and at
the ``a21oi`` gate ``_065483_``, in which synthesis had built the granted
candidate's copy of queue 2's term from the same two nets as the term gate.
For such a queue the script now patches one input of the term gate, for
that gate and every gate that reads the same inputs (``_024458_`` to
``_066190_`` and ``_065483_``). Before the layout is touched, the script
simulates the patched netlist against the synthesized patched RTL at every
register, SRAM and output pin, over 6 rounds of 4,096 states, and stops on
any difference.

The patch points by kind are given below.

.. table:: Patch points

   ==============================  ======  =========================================
   kind of net                     queues  patch
   ==============================  ======  =========================================
   ready bit                       17      ``a21o`` (A1 non-empty, A2 full), or a
                                           ``mux2`` selecting non-empty when full
   ready bit, inverted             8       ``mux2`` selecting the inverted
                                           non-empty flag when full
   eligibility term                4       ``or2`` or ``a21o`` with the full flag
   term input, folded copy         1       ``mux2`` clearing the inverted step
                                           input of the term gate when full
   ==============================  ======  =========================================

3 Cells and wires
=================

A spare gate serves a patch point within 100 um of the centre of its pins.
Farther away a new cell is placed in the nearest run of fill cells wide
enough for it, so that no placed cell moves. A first trial that used every
spare within 150 um left only 0.10 ns of setup slack, because the spares of
a region sit at its centre and the nets lie on the grant loop. The fill in
each used run is replaced around the new cell.

The changes are given below, with the figures of the sign-off frozen check.

.. table:: Changes to the routed base

   ================================  ======================================
   figure                            value
   ================================  ======================================
   cells added                       32 (14 a21o, 8 mux2, 7 inv, 3 or2)
   spares used                       6 (3 a21o, 2 mux2, 1 inv)
   cells removed, moved, resized     0, 0, 0
   fill cells replaced               41
   nets rerouted                     171
   router violations, antenna nets   0, 0
   ================================  ======================================

The limits are 150 added cells and 1,260 moved or resized cells (2% of
63,022 placed instances). Only the touched nets lose their wires, and the
detailed router took 5 s. No antenna violation was found after it, so the
antenna repair step did not run.

4 Results
=========

Timing before and after the change is given below. The flow's figures come
from an extraction with the platform's rules, and the sign-off figures from
the whole runs of the base and the ECO.

.. table:: Timing before and after

   ================================  ===========  ===========
   figure                            base         ECO 1
   ================================  ===========  ===========
   setup WNS, flow, slow             +0.528 ns    +0.319 ns
   hold WNS, flow, slow and fast     +0.079 ns    +0.079 ns
   setup slack, func, slow           +0.635 ns    +0.525 ns
   hold slack, func, fast            +0.099 ns    +0.099 ns
   setup slack, shift, slow          +2.521 ns    +2.521 ns
   ================================  ===========  ===========

The worst path after the change runs, as before, from a regulator's rate
register through the token sum and a new ``a21o`` to an offer register.

The equivalence check proves the ECO netlist, with scan outputs taken off,
equal to the patched RTL in 6 s (``make eco1-equiv``), and the sign-off
equivalence check agrees. The patched testbench passes all twelve runs on
the patched RTL (``make eco1-bench``). Row R7 gives::

   R7: full queue at zero tokens promoted once, bucket at 0 after it, then left at 0.333 flits a cycle

At rate 0.40 and burst 1 a full queue never holds less than a token,
because the bucket refills in three cycles and the queue only about six
cycles after a grant. R7 therefore sets the rate to zero after the bucket's
token is spent, refills the queue and expects exactly one promoted grant,
an empty bucket after it and no further grant until the rate returns.

5 Sign-off
==========

The whole sign-off ran twice on 8 cores. The first run, with ``--record``,
wrote the ECO's rows of ``signoff.csv`` and failed only in ``sdc``, on the
eight limit rows that the base then listed in ``signoff/pending``. Those rows
were then listed under the ECO's name, and the second run took 15 minutes.
The limits were later corrected and every such row removed (run record
*Sign-off at every level*)::

   signoff run signoff/noc_router_eco1.toml -j 8

   OPEN  sdc          15 of 23 items passed, 381 s
   PASS  drc          3 of 3 items passed, 903 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF OPEN noc_router_eco1 (not signed off): 30 passed; open: sdc; not applicable: rebuilt, levels, faults

The main sign-off figures of the base and the ECO are given below.

.. table:: Sign-off figures

   ==================================  ====================  ====================
   figure                              base                  ECO 1
   ==================================  ====================  ====================
   setup slack, func, slow             +0.635 ns             +0.525 ns
   hold slack, func, fast              +0.099 ns             +0.099 ns
   clock latency, skew, slow           2.438 ns, 0.195 ns    2.440 ns, 0.201 ns
   port skew                           0.071 ns              0.074 ns
   static IR drop                      0.063% (0.755 mV)     0.063% (0.755 mV)
   power, workload                     113.1 mW              113.1 mW
   DRC, LVS                            0, clean              0, clean
   mutants, all and control            96.7%, 95%            100%, 95%
   utilisation                         51.4%                 51.4%
   ==================================  ====================  ====================

6 Checks that failed or did not run
===================================

The project's own netlist checks pass on the ECO netlist. All eight scan
chains shift their full length (8,577 flops) with no unknown or wrong bit,
and no control output is unknown after reset::

   make scan-shift xcheck GATE_NETLIST=build/noc_router/eco1/6_final.v GATE_DIR=build/noc_router/eco1/netlist_checks

Two checks were seen to fail on a bad input. The patch point script, given
the unpatched synthesis as its reference, stops with 180 differing
endpoints (``u_allocator.offer[0]`` and on). The patched testbench, run on
the unpatched RTL, fails in ``r_tests`` from cycle 1,082 on, where the
model grants a full queue that the unpatched RTL holds back.

The frozen check keeps ports, pins, pin order, outline, clock tree and
placement. Logic and netlist were tried and left out, because the change
itself alters the 180 offer register cones and 53 rewired loads. The spares
whose inputs were moved keep their tie cells, which now drive nothing. The
clock report of the flow was not run on the ECO database, because the tree
is frozen and the sign-off clock figures above cover it.
