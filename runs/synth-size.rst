..
   ----------------------------------------------------------------------------
   synth-size.rst : first synthesis and the choice of NUM_CONN
   ----------------------------------------------------------------------------

==========================================
First synthesis and size of noc_router
==========================================

1 Runs
======

The router was synthesized flat at the slow corner (1.08 V, 125 C) with the
functional constraints, for ``NUM_CONN`` of 6, 8, 10 and 12. Every run used
the RTL of commit 9c663c6, the constraints of commit 220716e and the
synthesis script of commit f9d8a60, and was started as::

   make synth NUM_CONN=N BUILD=build/synth_trial/nN

The run at 8 was repeated with the default ``BUILD`` and gave the same
netlist, byte for byte. Logic cells are all standard cells apart from buffers,
delay cells and tie cells. They include the flip-flops and the clock gates.

2 Cell counts
=============

The counts and areas of the four runs are given below. Standard-cell area
excludes the 15 SRAM macros, which take 1,250,269 um2 at every size and are
counted in all cells. Slack is the worst setup slack reported by synthesis
with ideal clocks and wires by fan-out. The estimate column is the slack by
the synthesis tool's own layout estimate, which adds wire lengths, the clock
tree and port buffers.

.. table:: Synthesis results by NUM_CONN

   ========  ===========  =======  ====  =========  =========  =============  ========  ===========
   NUM_CONN  logic cells  buffers  ties  flops      all cells  std area um2   slack ns  estimate ns
   ========  ===========  =======  ====  =========  =========  =============  ========  ===========
   6         47,061       1,195    2     8,545      48,273     795,198        -1.00     +0.12
   8         57,890       2,359    2     9,695      60,266     955,770        -1.19     +0.05
   10        69,849       2,851    2     10,875     72,717     1,123,081      -0.96     +0.11
   12        80,722       3,050    2     12,055     83,789     1,281,645      -1.27     +0.16
   ========  ===========  =======  ====  =========  =========  =============  ========  ===========

Each connection adds about 5,600 logic cells, so no value in the range comes
near the planned 30,000. ``NUM_CONN`` = 6 is nearest, at 47,061 logic cells
(1.57 times the plan), and is the value that the sizing rule selects. At the
planned 8 the block holds 57,890 logic cells and 0.96 mm2 of standard
cells.

The split by unit, from a run at 8 that kept the hierarchy (61,770 cells
with buffers), shows where the cells go.

.. table:: Cells by unit at NUM_CONN = 8

   ======================  ======  ===========
   unit                    copies  cells, all
   ======================  ======  ===========
   ``rtr_regulator``       5       21,673
   ``rtr_queue_manager``   5       14,432
   ``rtr_allocator``       1       10,913
   ``rtr_input_stage``     5       9,399
   ``rtr_crossbar``        1       2,676
   top-level logic         1       1,475
   ``rtr_config``          1       501
   ======================  ======  ===========

3 Timing
========

The worst setup paths at ``NUM_CONN`` = 8, grouped by the units at their
ends, are listed below. All but the register-port path lie on ``clk``. The
layout estimate meets the 7.5 ns clock by 0.05 ns, and its latest path
runs from a queue's ``g_nonempty`` flag to the allocator's offer register
(arrival 7.00 ns, needed 7.06 ns). The first six figures below come from
synthesis. The SRAM and register-port figures come from static timing of the
netlist with ideal clocks and no wire load, and the two flit-port figures
from the layout estimate.

.. table:: Worst setup paths at NUM_CONN = 8

   =======  ====================================================================
   slack    path
   =======  ====================================================================
   -1.19    regulator ``rate_value`` to its own ``tokens`` (token update)
   -0.92    regulator ``rate_value`` to ``u_allocator.offer`` (eligibility)
   -0.75    input stage ``lk_queue`` to queue ``be_nonempty`` (queue write)
   -0.72    queue ``g_nonempty`` to ``u_allocator.offer`` (offer selection)
   -0.02    ``u_allocator.offer`` to queue ``headroom_q`` (credit return)
   +0.05    ``u_allocator.offer`` to regulator ``slack_ahead`` (debit)
   +1.55    SRAM ``B_DOUT`` to ``read_data_q``, with 5.52 ns of macro delay
   +1.95    output register to ``flash_tx_ecc[0]`` (3.75 ns budget)
   +4.08    ``bridge_rx_data[0]`` to the link register (3.75 ns budget)
   +9.24    ``cfg_addr[2]`` to ``held_addr_q[2]`` on ``cfg_clk``
   =======  ====================================================================

In the offer path, the pairwise compare of two 17-bit slacks in the
allocator is built as a ripple of 15 ``a221oi`` gates, which takes 2.7 ns of
the 7.0 ns. The token update and the eligibility path start at the 17-bit
rate and run through the 25-bit sum and its limits. At 6 the same paths
lead, with the token update at -1.00 ns.

4 Equivalence
=============

The netlists at 8 and at 6 were proved equal to the RTL at the same
``NUM_CONN`` (``make equiv``), with both clocks listed and ``scan_en`` held
at 0. The check was seen to fail once on a netlist at 8 in which one
``sg13g2_xor2_1`` of the input stage was replaced by ``sg13g2_xnor2_1``.

.. table:: Equivalence runs

   ==============================  =========  ========
   netlist                         exit code  run time
   ==============================  =========  ========
   ``NUM_CONN`` = 8                0          10 s
   ``NUM_CONN`` = 6                0          7 s
   ``NUM_CONN`` = 8, one gate off  1          35 s
   ==============================  =========  ========

5 Open items
============

- Slack from synthesis and from the layout estimate differ by about 1.2 ns.
  Only layout can settle the grant and token paths, which have no margin
  left by either figure.
- Timing of the netlist alone shows the reset net (``rst_sync_n``, 8,418
  loads) and 34 wide data nets unbuffered, because their buffers are left to
  layout. The recovery and reset-bound groups can't be judged before then.
- Hold into the SRAM data pins misses by 0.79 ns with ideal clocks, which the
  early SRAM clock tap is meant to cover.
- A check that pairs registers one to one stopped with no answer, because
  28 register bits that nothing reads have no flip-flop (14 bits of the
  register bus and the 14 held write-data bits behind them). The check in
  which registers may merge passed.
- The early sign-off run passes the constrained and exceptions checks. Its
  sdc check fails only where the limits give no port entry: drivers of the
  clock and reset pins, and every port but the scan ports in shift mode.
- The scan chains are not stitched. The scan ports then drive nothing, so
  their budgets and the shift-mode crossings were not timed.
