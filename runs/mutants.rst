..
   ----------------------------------------------------------------------------
   mutants.rst : survivors of the mutant draws and their tests
   ----------------------------------------------------------------------------

==========================================
Mutant survivors
==========================================

1 Draws
=======

The sign-off mutants check changes one bit of the RTL at a time and reruns
every bench run. A mutant is caught when a run fails. Two draws were
recorded, the default one and a second one with ``--seed 7``, each of 30
mutants over all modules and 20 in control logic. Their survivors are
listed below, with one mutant that survived only once the testbench's
senders followed the link rules (section 5).

.. table:: Survivors of the recorded draws

   =======  ======  ==================================================  ================================
   draw     mutant  change                                              answer
   =======  ======  ==================================================  ================================
   default  19      ``rtr_regulator.sv:241``, input 4, bucket 2:        bench ``buckets``, burst 254 on
                    ``whole[6]`` stuck at 1 in ``whole_at_one``         every bucket
   default  106     ``rtr_regulator.sv:223``, input 0, bucket 0:        none, not visible at the pins
                    ``offer_valid`` stuck at 1 in the debit             (section 3)
   seed 7   20      ``rtr_queue_manager.sv:174``, input 3:              bench ``ecc``, flits without
                    ``be_grant`` stuck at 0 for ``be_full``, so the     credits around a grant from a
                    full flag stays set one cycle after a grant         full best-effort queue
   seed 7   9       ``rtr_reset_sync.sv:15``, register-port reset       the cases of the first access
                    synchroniser, ``stage1_q`` stuck at 1               after each reset, not this record
   seed 7   110     ``rtr_allocator.sv:131``, DMA output: one           bench ``model``, each pair of
                    ``~be_request`` term of the round-robin pick        inputs offering best effort
                    stuck at 1                                          together
   =======  ======  ==================================================  ================================

Mutants 19, 106 and 20 were made by hand in a copy of ``rtl/`` under
``build/``, the bench was built on the copy with the Verilator command of
``tb/tb.mk``, and every run was repeated on it. The change was confined to
the drawn instance with a ``PORT_INDEX`` and bucket condition. ``rtl/`` was
not changed. Mutant 110 was judged by the check itself.

2 Token count clipped at a debit (default draw, 19)
===================================================

The token count follows tokens' = min(tokens + rate - debit, burst) (the
specification, section 3.3). The mutated term tells the bucket that the sum
less a debit still exceeds the burst. With bit 6 of the whole count forced,
it fires when the burst plus one has bit 6 set and the whole count is that
value less 64. A debit there, without a carry from the fraction and with a
fraction left, sets the count to the burst instead of lowering it by one.
The bucket gains up to 63 tokens, and a backlog leaves faster than its rate.

The draw was made with an earlier bench, whose ``buckets`` run ended after
41,897 cycles and never took this bucket down through that count under
back-to-back grants. The present refill phase of the run empties input 4's
queue 2 from a burst of 254 and catches it. Only the buckets whose refill
burst plus one has bit 6 set are reached that way, so a phase was added that
follows the rule for every bucket: a burst of 254 (254 + 1 has every bit
set) on all 30 buckets, each emptied from full at rate 1/16, so that the
count falls through every whole value with a fraction left. The same change
on input 3's bucket 0, which the older phases never reach, shows the new
phase alone catching it.

.. code-block:: text

   mutant 19, test=buckets:
   ERROR 130170000 ns cycle 17356: bridge_rx_credit expected 0 got 1
   BENCH FAIL
   same change on input 3, bucket 0, test=buckets:
   ERROR 500873000 ns cycle 66783: flash_rx_credit expected 0 got 1
   BENCH FAIL
   same change on input 3, bucket 0, bench before the change: BENCH PASS

The new phase adds about 12,000 cycles to the run, which takes 1.6 s.

3 Debit without a valid offer (default draw, 106)
=================================================

The debit is 1.0 in a cycle in which the queue's head is granted (the
specification, section 3.3), and an output grants only among the offers
made to it (section 3.4). The mutant drops the offer's valid bit from the
debit of input 0's bucket 0, so it differs only in a cycle with a grant,
a guaranteed offer of queue 0 and no valid offer. That cycle can't occur.
The debit also needs ``offer_guar``, and the allocator builds every value of
its offer register with ``build_offer``, which sets ``valid`` whenever it
sets ``guar``. Reset clears both. A grant likewise needs the offer's target
bits, which are zero unless ``valid`` is set. The mutated debit therefore
equals the original in every reachable state, and no run can tell them
apart.

The check's proof starts from zeros and did not decide this mutant within
its time limit, because it needs the invariant above. A k-induction proof
of ``rtr_allocator`` alone with free inputs (smtbmc with z3, depth 4) shows
that ``offer_guar`` implies ``offer_valid`` and that ``grant`` implies
``offer_valid`` for every input. With the first property reversed (valid
implies guaranteed) it fails at its base case, because a best-effort offer
is valid without being guaranteed. The proof was a one-off in the build
folder and is not kept in the project. The hand-made mutant passes every
run.

.. code-block:: text

   proof:           successful proof by k-induction   DONE (PASS, rc=0)
   reversed:        returned FAIL for basecase         DONE (FAIL, rc=2)
   mutant 106:      all 12 runs BENCH PASS

The mutant is listed as a weakness that no bench run can remove.

4 Best-effort full flag held after a grant (seed 7, 20)
=======================================================

A flit is written in the cycle after its lookup and is dropped only if its
queue is full (the specification, section 3.2). A flit that arrives at a
full queue is dropped and counted, and its slot is released (the interface
specification, section 4). A grant in cycle *g* withdraws the head (section
4.1, cycle 4), so the queue has a free slot from cycle *g* + 1. With the
mutant, input 3's best-effort queue still reads full in cycle *g* + 1, so
the flit written then is dropped and the next one is stored instead.

The bench has no compliant sender that can reach this case, because a full
queue returns no credit. The new case in the ``ecc`` run breaks the credit
rule on purpose. On each input in turn, the best-effort queue is filled to
64 behind an output without credits, the output is given one credit, and the
input sends a flit without a credit in each of 16 cycles around the grant.
The grant cycle is taken from the departure (3 cycles later), and the flit
on the pins in *g* - 1, written in *g* + 1, must be stored and leave last,
while the other 15 are dropped and counted. The reference model judges every
cycle as well. A flit written in cycle *g* itself is dropped, as in the
reference model, because the queue is still full in that cycle.

.. code-block:: text

   real RTL, test=ecc:
   overrun: flash flits on the pins from 3 cycles before to 12 after the grant, 15 dropped, the one 1 cycle before it stored
   BENCH PASS
   mutant 20, test=ecc:
   ERROR 42863000 ns cycle 5715: cpu_tx flit expected 3450030401f61fb0df73 got 1453030401f7008b408e
   BENCH FAIL
   mutant 20, bench before the change: all 12 runs BENCH PASS

The register-port reset survivor of the same draw (9) is answered with the
cases of the first access after each reset.

5 Round-robin pick lost with the senders' rules (seed 7, 110)
=============================================================

With the testbench's senders following the link rules, the ``--seed 7``
draw was repeated, and one mutant that the recorded draw had caught
survived. It ties one ``~be_request`` term of the round-robin pick to one
(``rtr_allocator.sv:131``), at the DMA output with input 3 served last. Two
inputs offering best effort there in one cycle are then both picked. The
recorded draw caught it in the ``workload`` run, by the chance meeting of two
best-effort flits in its mixed traffic, and the shaped senders no longer
meet that way.

The rule is that several best-effort offers to one output are served
round-robin, starting after the input served last (the interface
specification, section 4). A case was added to the ``model`` run: at every
output, after each input has been served alone, each pair of inputs offers
in one cycle, and the reference model judges every grant. It adds 6,300
cycles, and the run takes 2.9 s.

.. code-block:: text

   mutant 110, test=model (the check's own run):
   ERROR 1034010000 ns cycle 137868: dma_tx flit expected 380100090170c1850221 got 3a6f02090171f3cf173b
   real RTL, test=model:
   model: round-robin at every output after every input, with each pair of inputs offering together
   BENCH PASS

6 Caught counts
===============

The counts of both draws, before and after the new cases, are given below.

.. table:: Caught mutants

   =======  ====================  ====================  ====================================
   draw     bar                   recorded              after the new cases
   =======  ====================  ====================  ====================================
   default  26 of 30, 14 of 20    29 of 30, 19 of 20    30 of 30, 19 of 20 (106 survives)
   seed 7   26 of 30, 14 of 20    28 of 30, 20 of 20    30 of 30, 20 of 20
   =======  ====================  ====================  ====================================

The default draw was counted by the recorded whole sign-off of the base at
commit f21767c, and the draw with ``--seed 7`` by
``signoff run signoff/noc_router.toml --only mutants --seed 7`` on the same
tree. In the default draw mutant 19 is caught by ``buckets``. In the second
draw mutant 9 is caught by ``resets`` (the first access after each reset),
20 by ``ecc`` and 110 by ``model``, and one control mutant (95) was proved
equivalent by the check.

7 Open
======

Mutant 106 stays a survivor of the default draw unless the check's proof
closes it. The hand-made mutants stand for the drawn ones, which are applied
by the check to its own netlist of the RTL, so the counts above are the
check's word on them.

8 Derivative at eight connections
=================================

The derivative's draws differ from the base's, because its RTL elaborates
with eight queues an input. The default draw of its recorded sign-off left
one survivor, mutant 4, an inverted slack bit in the offer selection's
compare of queues 0 and 6 of the flash input. The head-order case added to
``buckets`` catches it, and both draws then caught 30 of 30 and 20 of 20
(run record *Testbench at eight connections*, section 5). The release 1.1
run repeated the default draw with the same result, and its base draw still
leaves mutant 106 as above.
