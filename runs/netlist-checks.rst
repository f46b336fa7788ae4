..
   ----------------------------------------------------------------------------
   netlist-checks.rst : scan shift and reset X checks of the routed netlist
   ----------------------------------------------------------------------------

==========================================
Scan shift and reset checks of noc_router
==========================================

1 Run
=====

Both checks ran on the routed netlist ``6_final.v`` that ``make final`` wrote
at 05:26 UTC with commit 6091a33 checked out (``NUM_CONN`` = 6, SHA-256
8a283f44c56c...). The checks themselves are those of commit 54e2ab2. The
netlist was simulated from an unknown start in the four-state simulator with
the kit's cell and SRAM models, zero delay and timing checks off, on 4
threads::

   make scan-shift xcheck GATE_DIR=build/netlist_checks/run

The run times below are wall-clock times on the shared machine.

.. table:: Run times

   ==================================  ==========  ================
   step                                wall s      simulated time
   ==================================  ==========  ================
   chain trace of the netlist          0.9         ..
   scan shift, 3,742 cycles of 40 ns   1.6         149.6 us
   reset check, fields unknown         0.2         570 ns
   reset check, fields zero            0.2         570 ns
   ==================================  ==========  ================

2 Scan shift
============

Each chain was traced from ``scan_out`` back through buffers and scan data
pins to ``scan_in``, and its flop count was compared with the layout's chain
report. Every one of the 8,577 scan flops lies on exactly one chain, each
chain starts at its own ``scan_in`` pin and none inverts. The bench then held
``scan_mode`` and ``scan_en`` at 1 and both resets high, ran both clocks at
40 ns and shifted 1,231 zeros, a marker bit and 1,279 bits of a PRBS-31
sequence seeded apart for each chain. The results are given below.

.. table:: Scan chains of the routed netlist

   =====  =======  ======  ======  ========  ===========  =======  =====
   chain  clock    traced  report  measured  first known  unknown  wrong
   =====  =======  ======  ======  ========  ===========  =======  =====
   0      clk      1215    1215    1215      1215         0        0
   1      clk      1215    1215    1215      1215         0        0
   2      clk      1215    1215    1215      1215         0        0
   3      clk      1215    1215    1215      1215         0        0
   4      clk      1215    1215    1215      1215         0        0
   5      clk      1215    1215    1215      1215         0        0
   6      clk      1214    1214    1214      1214         0        0
   7      cfg_clk  73      73      73        73           0        0
   =====  =======  ======  ======  ========  ===========  =======  =====

The first known bit leaves each chain exactly one chain length after the
start, which shows that the flops started unknown and that no bit overtook
another behind the clock tree.

3 Outputs after reset
=====================

From unknown state and unknown resets, both resets were asserted at 12 ns for
80 ns with ``clk`` at 7.5 ns and ``cfg_clk`` at 20 ns running, then released.
``scan_mode`` and ``scan_en`` were 0 and every valid, credit and request input
was 0. The fields that are don't-care while valid or ``cfg_req`` is low were
driven unknown in one run and zero in the other. Every control output was
sampled at each falling edge of its clock for 64 ``clk`` cycles after the
release. The results were the same in both runs, apart from ``scan_out``.

.. table:: Outputs after reset

   ==============================  ==========================================
   outputs                         result
   ==============================  ==========================================
   ``*_rx_credit``                 never unknown, 32 pulses on each port
   ``*_tx_valid``                  never unknown, low throughout
   ``cfg_ack``, ``cfg_error``      never unknown, low throughout
   ``*_tx_data``, ``_ecc``,        no unknown bit at the end of the run
   ``_conn``, ``_type``
   ``cfg_rdata``                   no unknown bit at the end of the run
   ``scan_out``                    6 of 8 bits unknown with unknown fields,
                                   1 of 8 with zero fields
   ==============================  ==========================================

The 32 credits match the guaranteed queue size at ``NUM_CONN`` = 6.
``scan_out`` is not a control output in function. It shows the last flop of
each chain, and several of those are data registers without reset (for
example ``lk_flit`` of an input and ``held_wdata_q`` of the register port).

4 Deliberate failures
=====================

Each check was run on broken copies of the netlist, made by a script in the
work folder. The outcomes are given below.

.. table:: Runs on broken netlists

   ================================================  ======  =================================================
   change to the netlist                             result  report
   ================================================  ======  =================================================
   scan data pins swapped between flop 100 of        fail    trace: chain 2 starts at ``scan_in[5]``, 2015
   chain 2 and flop 900 of chain 5                           flops against 1215 in the report; shift: 1064
                                                             wrong bits on chains 2 and 5
   the same netlist, lengths of the chain report     fail    length 2015 and 415 measured, 1215 expected
   scan data pin of flop 100 of chain 2 tied to 0    fail    trace: 100 flops on no chain; shift: no marker
                                                             on chain 2 within 3,742 cycles (time-out)
   reset pin of ``u_crossbar.tx_valid[0]`` tied      fail    64 unknown samples of ``cpu_tx_valid``
   high, its D pin joined to its Q
   reset pin of ``u_crossbar.tx_valid[0]`` tied      pass    the flop loads 0 in the first ``clk`` cycle of
   high alone                                                reset, from flops that are already reset
   reset pin of ``u_config.cfg_ack`` tied high       pass    the same, on ``cfg_clk``
   netlist missing                                   fail    no netlist, run ``make final`` first
   ================================================  ======  =================================================

A lost reset is therefore seen only where the flop also holds its value while
the clocks run in reset. The reset check finds unknown control outputs, not
missing reset connections.

5 Not checked
=============

Cells ran without delay, so neither shift timing nor hold on the chains was
simulated. Capture cycles, the SRAM self-test inputs and the clock gates'
function outside shift were not exercised. The reset check covers idle inputs
and 64 cycles only, and no traffic or register access followed the reset.
