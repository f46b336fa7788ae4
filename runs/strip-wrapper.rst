..
   ----------------------------------------------------------------------------
   strip-wrapper.rst : the trial top level's synchronisers and strap places
   ----------------------------------------------------------------------------

==========================================
Trial top level, second layout
==========================================

Two faults of the trial top level ``noc_strip`` were fixed at their cause,
and the strip was laid out and signed off again. Runs are those of the run
table.

1 Reset synchronisers behind a wrapper
======================================

``strip_link`` and ``strip_cfg`` each wrote their reset synchroniser and its
``scan_mode`` bypass inline, where the block keeps its synchronisers behind
``rtr_reset_sync``. The strip now has its own wrapper, ``strip_reset_sync``
in ``strip/rtl/strip_reset_sync.sv``, instantiated as ``u_rst_sync`` by each
partner, with stages ``stage1_q`` and ``stage2_q``. The behaviour is
unchanged: the reset is asserted asynchronously, released on the second
clock edge, and taken from the pin in scan mode. The crossings of the
configuration, the scan stitch, the chain check and the floorplan check
follow the new names, and the floorplan check gained a fault item
(``stages``) that moves a first stage away from its second, which fails as
it must. Synthesis gives the same netlist apart from the names.

The mutant draw changed with the new module, as the following table gives
(run 76 before, run 90 after).

.. table:: Bench, coverage and mutants

   ==============================  ================  ================
   figure                          run 76            run 90
   ==============================  ================  ================
   bench runs                      14 / 14           14 / 14
   lines, branches of partners     100%, 100%        100% (35), 100% (8)
   mutants, all                    30 / 30           30 / 30
   mutants, control                19 / 20           18 / 20
   survivors                       101               95, 104
   ==============================  ================  ================

Survivor 104 is the old 101 under a new number: the register partner's
request level without its reset. Survivor 95 is new: the register partner's
synchroniser bypass held on, so that partner leaves reset two ``cfg_clk``
edges early. Both are hidden at the top's pins for the same reason, since
the router ignores register requests for two ``cfg_clk`` edges after its
own reset. The partner reset bench of the project's checks
(``make strip-partner-reset``) reads the partner at its own pins and fails
on both mutants, at edges 1 and 2 after release and in reset (run 89). Both
survivors are listed.

2 Strap places from the views
=============================

``strip/flow/pdn.tcl`` found the TopMetal2 strap places from the rows of the
block's own DEF, which a chip does not receive, and wrote the row height as
a literal. It now takes the block's outline and supply pins from the
hand-off abstract and the places from the feed model of the integration
notes (first ``VDD`` strap 36.34 um north of the block's origin, 100 um
pitch, ``VSS`` 50 um north of each ``VDD`` strap), and the row height from
the rows' site, and it fails if no strap crosses the block. The layout
rules no longer pass or stamp the block's DEF. The straps came out
unchanged: the power stage gives a floorplan DEF byte-identical to the
released one from the released inputs (run 89), and the whole
``SPECIALNETS`` section of the new final DEF, rails, straps and vias, is
byte-identical to that of release 1.6 (9,687 lines, run 90), with 13 straps
a net from y = 29.38 to 1,229.38 um (``VDD``) and 54.38 to 1,254.38 um
(``VSS``).

3 Layout
========

The new instance names moved the placement. The clock balance then
alternated between the two branches for 40 rounds and left the block's
clock pin 2.4 ns late with 1,645 hold buffers, because one balance buffer
with its wire moves the partners' mean by 120 to 135 ps at the slow
corner, so a tolerance of 30 ps could not always be met. The tolerance is
now 70 ps, a little over half a buffer, and the tree stage stops with an
error when the gap still misses it. One Metal3 edge at the south window
then stayed a track over, and Metal5's routing adjustment went from 0.15 to
0.10. A build of the unchanged commit with the same command reproduced the
released DEF byte for byte, so the move came from the rename, not from the
tools.

The new layout against release 1.6 is given in the following table (flow
reports, run 90, and the recorded sign-off).

.. table:: Layout figures

   ============================================  ================  ================
   figure                                        release 1.6       run 90
   ============================================  ================  ================
   placed cells without fill                     4,236             4,773
   setup, func, slow / typ / fast (ns)           1.291 / 2.457 /   1.331 / 2.422 /
                                                 2.809             2.794
   setup, shift, slow (ns)                       4.379             2.037
   overflow, router violations, antenna nets     0, 0, 0           0, 0, 0
   sign-off setup / hold (ns)                    +1.668 / +0.073   +1.709 / +0.065
   power (mW)                                    124.05            124.31
   wire (um)                                     393,947           398,741
   routed netlist                                6f14441dcc99      a23e4cee99c2
   DEF                                           f92b9ca42e12      9d19e52c72ed
   ============================================  ================  ================

Shift setup fell because the ``rst_n`` path to the bridge partner's
registers grew when that synchroniser was placed about 570 um further west.
The added cells are mostly hold and repair buffers.

4 Sign-off, flat timing and drop
================================

The recorded whole run (``make strip-signoff SIGNOFF_FLAGS=--record``, run
90, 14 min 33 s with the checks, flat timing and drop sum) gave::

   PASS  drc          3 of 3 items passed, 762 s
   PASS  mutants      3 of 3 items passed, 715 s
   SIGNOFF PASS noc_strip: 30 passed; not applicable: frozen, rebuilt, faults, record

The project's checks passed: floorplan 8 of 8, scan shift through the
eight chains with 116/116/116/115/116/116/115/82 partner flops ahead of the
block, both four-state reset checks, equivalence of the synthesized and
routed netlists, the partner reset bench, and the TopMetal2 spacing with
its made layouts (record *TopMetal2 spacing of noc_strip*). The flat
figures that moved are given in the following table, flat against the
views as before.

.. table:: Flat timing and drop, run 81 against run 90

   ============================================  ======================  ======================
   figure (slow / typical / fast)                run 81                  run 90
   ============================================  ======================  ======================
   ``clk`` partners less port registers (ps)     -0.1 / -12.3 / -14.7    +29.8 / +11.6 / +5.8
   ``cfg_clk`` partners less port registers      -8.6 / -9.3 / -10.1     -3.1 / -4.2 / -6.8
   ``bridge_rx`` setup, view less flat (ps)      -56.1 / -33.6 / -17.7   -60.5 / -38.9 / -21.9
   drop ``VDD``, block + top (mV)                0.651 + 5.840           0.651 + 5.884
   drop ``VSS``, block + top (mV)                0.754 + 5.771           0.754 + 5.880
   ============================================  ======================  ======================

The slow corner of function mode from run 90, Liberty view against flat:

   ================  ==========  ==========  =======  =========  =========  =======  ======
   interface         setup view  setup flat  diff ps  hold view  hold flat  diff ps  result
   ================  ==========  ==========  =======  =========  =========  =======  ======
   cpu_rx            +4.369      +4.369      +0.0     +1.088     +1.083     +5.2     pass
   cpu_tx            +3.610      +3.610      +0.2     +1.993     +1.994     -0.7     pass
   cpu_rx_credit     +3.983      +3.983      +0.0     +2.349     +2.348     +0.7     pass
   cpu_tx_credit     +5.316      +5.317      -1.8     +1.175     +1.173     +1.6     pass
   dma_rx            +4.670      +4.673      -2.7     +1.059     +1.054     +5.0     pass
   dma_tx            +3.817      +3.817      +0.3     +2.027     +2.028     -0.3     pass
   dma_rx_credit     +4.332      +4.332      -0.6     +2.058     +2.058     +0.1     pass
   dma_tx_credit     +5.119      +5.120      -0.4     +1.232     +1.232     +0.3     pass
   sdram_rx          +4.526      +4.529      -3.4     +1.246     +1.240     +5.5     pass
   sdram_tx          +3.432      +3.434      -1.6     +2.171     +2.172     -1.3     pass
   sdram_rx_credit   +3.933      +3.933      +0.4     +2.374     +2.375     -0.6     pass
   sdram_tx_credit   +4.983      +4.989      -5.7     +1.482     +1.476     +5.1     pass
   flash_rx          +4.364      +4.364      -0.6     +1.386     +1.383     +2.9     pass
   flash_tx          +3.562      +3.562      +0.1     +2.203     +2.204     -0.9     pass
   flash_rx_credit   +4.069      +4.070      -1.2     +2.290     +2.290     +0.3     pass
   flash_tx_credit   +4.874      +4.877      -2.5     +1.511     +1.509     +2.3     pass
   bridge_rx         +4.509      +4.569      -60.5    +1.047     +1.047     +0.3     miss
   bridge_tx         +3.280      +3.279      +1.0     +2.378     +2.380     -1.8     pass
   bridge_rx_credit  +3.736      +3.735      +1.0     +2.514     +2.514     -0.5     pass
   bridge_tx_credit  +5.213      +5.214      -1.1     +1.175     +1.175     +0.2     pass
   cfg_request       +16.799     +16.797     +1.6     +0.892     +0.902     -9.7     pass
   cfg_response      +18.049     +18.051     -2.0     +0.665     +0.663     +1.7     pass
   ================  ==========  ==========  =======  =========  =========  =======  ======

The clock table of the same run:

   =====  ===============  =======  ========  =====  =========  =====  =======  ======
   mode   corner           clock    partners  mean   port regs  mean   diff ps  result
   =====  ===============  =======  ========  =====  =========  =====  =======  ======
   func   slow_1p08V_125C  clk      810       2.522  808        2.492  +29.8    pass
   func   slow_1p08V_125C  cfg_clk  82        0.554  67         0.557  -3.1     pass
   func   typ_1p20V_25C    clk      810       1.577  808        1.566  +11.6    pass
   func   typ_1p20V_25C    cfg_clk  82        0.344  67         0.348  -4.2     pass
   func   fast_1p32V_m40C  clk      810       1.058  808        1.052  +5.8     pass
   func   fast_1p32V_m40C  cfg_clk  82        0.227  67         0.234  -6.8     pass
   shift  slow_1p08V_125C  clk      810       2.522  808        2.492  +29.8    pass
   shift  slow_1p08V_125C  cfg_clk  82        0.554  67         0.557  -3.1     pass
   shift  typ_1p20V_25C    clk      810       1.577  808        1.566  +11.6    pass
   shift  typ_1p20V_25C    cfg_clk  82        0.344  67         0.348  -4.2     pass
   shift  fast_1p32V_m40C  clk      810       1.058  808        1.052  +5.8     pass
   shift  fast_1p32V_m40C  cfg_clk  82        0.227  67         0.234  -6.8     pass
   =====  ===============  =======  ========  =====  =========  =====  =======  ======

The drop of both levels (runs 75 and 90):

   ======  ======  =========  =========  =========  =====  =========  ======
   rail    feeds   block mV   top mV     sum mV     limit  top limit  result
   ======  ======  =========  =========  =========  =====  =========  ======
   VDD     745     0.651      5.884      6.535      36.0   35.3       pass
   VSS     738     0.754      5.880      6.634      36.0   35.2       pass
   ======  ======  =========  =========  =========  =====  =========  ======

Every other interface stays within the band of -50 to +10 ps at every
corner and in both modes. ``bridge_rx`` setup at the slow corner stays
outside it, by the cause given in the record *Integration trial noc_strip*,
and is the listed miss of ``signoff/pending``, so the flat check ends OPEN
with two listed misses (func and shift). Both clocks' partners stay within
the limit of 100 ps. The drop sums are 6.535 and 6.634 mV against 36 mV.

5 Open
======

- Control mutants 95 and 104 survive sign-off's bench, caught only by the
  partner reset bench.
- ``bridge_rx`` setup at the slow corner, -60.5 ps view against flat, listed.
- The flow's own clock figures read the ``clk`` partners 37 ps early at the
  slow corner on its extraction, where flat timing on sign-off's extraction
  reads them 29.8 ps late, both within the limit.
