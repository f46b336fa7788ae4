..
   ----------------------------------------------------------------------------
   eco2-trial.rst : trial cell count of the best-effort credit reserve
   ----------------------------------------------------------------------------

==========================================
Trial of the second late change
==========================================

1 Change
========

The best-effort credit reserve keeps a programmed number of each output's
credits for guaranteed flits. The patch (``eco/eco2_credit_reserve.patch``)
applies on top of backlog promotion and changes three places:

- The crossbar answers the reserved address 0xE01 with a 3-bit register
  ``be_reserve`` (reset value 2), and registers one flag an output,
  ``above_reserve``, from the next credit count and the reserve register.
- The allocator hides a best-effort offer from the grant while the flag of
  its output is clear, by masking the offer's one-hot target bits. A hidden
  offer is not granted, does not move the round-robin pointer and does not
  count as targeting the output in the inputs' credit rule.
- The top connects the flags from the crossbar to the allocator.

The offer selection is not changed, and no new logic lies on the next-offer
path. The grant gains one AND level on the target bits, which start from
flops.

2 Synthesis
===========

Both patches were applied to a copy of the RTL and synthesized with the same
script and constraints as the base, at ``NUM_CONN`` = 6::

   make eco2-trial

The reference is the trial netlist of backlog promotion alone, which is the
design that the change patches. The counts of both netlists are given below.

.. table:: Synthesis with the first change and with both

   ===============  ==========  ==========  ==========
   figure           first       both        difference
   ===============  ==========  ==========  ==========
   logic cells      47,653      47,658      +5
   buffers          2,128       2,083       -45
   flops            8,545       8,553       +8
   all cells        49,798      49,758      -40
   std area um2     808,752     808,382     -370
   ===============  ==========  ==========  ==========

The eight new flops are the three reserve bits and the five flags. The rest
of the difference is the noise of a new synthesis run of the grant logic, so
the whole-netlist figure says little about the patch. The patch as mapped by
hand on the routed database is counted in the table below. The flops come
from the spare scan flops, which already sit on clock leaves and in the scan
chains.

.. table:: Cells of the patch on the database

   ==========================================  =====
   group                                       cells
   ==========================================  =====
   reserve register, write enable and muxes    7
   buffers of the register-bus bits            4
   compare of count and reserve, 7 an output   35
   buffers of the flags and offer class bits   10
   target masks, 2 for each input and output   50
   read data, buffer and AND-OR a bit          6
   total gates                                 112
   flops from spares                           8
   ==========================================  =====

Of the 112 gates, spare gates near their loads cover some of the muxes and
inverters, and the rest are new cells, which stays under the limit of 150
added cells. The figures of the database change itself are in the run
record *Second late change on the routed database*.

3 Testbench
===========

The testbench patch (``eco/eco2_tb.patch``) adds the reserve to the
reference model, which hides a best-effort offer whose output's count is not
above the reserve, and a directed test that runs inside the ``regs`` run, so
that the bench keeps twelve runs. The test checks the reset value of 2 after
a router reset and reads back every value from 0 to 7 with the upper write
bits set. With one best-effort and one guaranteed connection into the SDRAM
output, whose receiver holds 16 credits and returns none, it then checks for
each reserve value R:

- best effort stops after 16 - R flits,
- each single returned credit lets exactly one more best-effort flit go,
- guaranteed flits still spend the R credits left while best effort waits.

The reference model compares every tx pin cycle by cycle in all runs, which
now run at the reset value of 2. Cases that count a partner's whole pool or
run on one or two credits (design review row R8 and three protocol-model
cases) write the reserve to 0 after their resets.

The runs on the RTL with both changes, and the testbench patches of both,
are listed below.

.. table:: Testbench runs with both changes

   ===================  ==========  ==========================================
   run                  result      note
   ===================  ==========  ==========================================
   workload             pass        8,533.1 Mb/s on the slowest output
   regs                 pass        includes the reserve test
   other ten runs       pass
   ===================  ==========  ==========================================

The full-rate workload runs at the reserve's reset value of 2 and keeps one
flit a cycle on every output (8,533.1 Mb/s against the target of 8,500),
because its receivers' 16 credits keep each count well above the reserve.
The same twelve runs also pass on the RTL with the credit reserve alone.

A mutant that compares the count with ``>=`` in place of ``>`` fails the
reserve test on its first value, on both the flit counts and the cycle-exact
compare with the model.
