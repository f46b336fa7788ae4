..
   ----------------------------------------------------------------------------
   flag-proof.rst : proof of the ten ECC flag points
   ----------------------------------------------------------------------------

==========================================
Proof of the ECC flag points
==========================================

Each input stage holds two ECC error flags, ``single_error_q`` and
``double_error_q`` of ``g_port[N].u_input``, ten registers in all. Sign-off's
``rtl`` check leaves their next states on random runs in every database,
and its ``equiv`` check carries the synthesized netlist to the routed one
register by register. The missing step was a proof of the synthesized
netlist against the RTL with the registers paired. Runs are those of the
run table.

1 Method
========

The equivalence tool's runs of the flow (``mode: replace``) leave registers
free and compare outputs and SRAM inputs. With registers paired across the
whole netlist the tool gave no answer, so the proof (``make flag-proof``)
cuts both designs at the registers that feed the five input stages, which
then become inputs paired by name, and proves the stages alone. The
attempts on the base's netlist are given in the following table (run 87).

.. table:: Attempts on the base's synthesized netlist

   ========================================  =========  ==========================================
   attempt                                   exit       result
   ========================================  =========  ==========================================
   whole netlist, registers paired           2          3,675 compare points unmatched, 28 unread
                                                        RTL bus bits without a partner
   whole netlist, either polarity, plain     3          refused: the resets pass through the scan
   controls                                             bypass multiplexer
   input stages alone, cut at their border   0          2,300 register pairs, ten flags among them
   ========================================  =========  ==========================================

Synthesis keeps registers that reset to 1 as their complement, and every
difference the tool showed across the whole netlist lay behind one, which
is why the whole-netlist attempts stay undecided. The cut leaves the
stages' own logic and registers whole. It takes the border registers (67
on the stages' side) as free inputs on both sides, so the proof covers the
stages for any value of those registers. A second job proves the ten flags
alone, and the target passes only when both jobs exit 0 and the tool's
report pairs all ten. ``scan_mode`` is held at 0 and glitches on clocks and
resets are not looked for.

2 Results
=========

Every database passed, as the following table gives (run 87, 4 threads,
one run at a time). The late changes prove the netlist of their patched
RTL, which backlog promotion in metal shares with the first change.

.. table:: Flag proof by database

   ================  ==========================  ===========  ==========  ====
   database          netlist                     pairs        flags       s
   ================  ==========================  ===========  ==========  ====
   base              ``noc_router/synth``        2,300        10 / 10     10
   first change      ``eco1/synth``              2,300        10 / 10     10
   second change     ``eco2/synth``              2,300        10 / 10     10
   metal change      ``eco1/synth``              2,300        10 / 10     9
   derivative        ``noc_router_c8/synth``     2,300        10 / 10     11
   grade             ``noc_router_f150/synth``   2,300        10 / 10     10
   power recovery    ``noc_router_lp/synth``     2,400        10 / 10     10
   deadlines         ``noc_router_ts/synth``     2,400        10 / 10     15
   ================  ==========================  ===========  ==========  ====

The two revisions count the input stages' 100 clock gates as pairs too.
``make flag-proof-fault`` takes a copy of the base's netlist in which port
0's single-error flag takes the double-error flag's next state. Both jobs
exit 1 with that flag as the difference, and the target reports the fault
as seen. A second copy with one gate of port 3's parity tree rewired failed
both flags of port 3. Log excerpts are in ``tools/flag_proof_log.txt``.

3 What the flow's equivalence runs prove
========================================

The runs with ``mode: replace`` (synthesized, placed and routed netlists,
and the late changes) compare the netlist with the RTL at every output (442
ports, 434 with ``scan_out`` taken off) and at the 3,980 input pins of the 15
SRAMs, in every cycle and for every input sequence, registers free and scan
held off. The ten flags reach no output and no SRAM pin. Each feeds only its
own 16-bit error counter, at the counter's data input in the base, its
changes, the derivative and the grade, and at the enable of its clock gate
in both revisions. The counter is seen only as read data on ``cfg_rdata``.
So these runs prove that every read of an error counter returns the RTL's
count, which rules out any flag fault that changes a count, and they prove
nothing of the flags at the macro inputs. A flag whose next state is wrong
only where it cannot change the count (the count at 0xFFFF, or the register
port writing the counter in that cycle) lies outside them. Two trials on
copies of the netlist (run 87) bear this out: a flag masked while its
counter reads 0xFFFF failed at ``cfg_rdata[0]`` (exit 1), and a flag masked
while the counter's next value is 0xFFFF gave no answer (exit 2), not a pass.

4 Open
======

- Sign-off's ``rtl`` check still lists the ten next states as left on random
  runs, since it does not read the project's proof.
- The proof covers the synthesized netlists. The routed netlists rest on
  sign-off's ``equiv`` check, which pairs every register with the
  synthesized netlist.
- The whole netlist with registers paired stays undecided (attempts 1 and 2).
