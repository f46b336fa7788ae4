..
   ----------------------------------------------------------------------------
   strip.rst : the integration trial, noc_strip
   ----------------------------------------------------------------------------

==========================================
Integration trial noc_strip
==========================================

The trial top level holds the released base as a hardened block, read from
its hand-off views, and the pin registers of its partners (specification,
section 15). Runs are those of the run table.

1 Views of the base
===================

The base's whole sign-off was run again on the released files (run 75,
SIGNOFF PASS, 30 checks), because the sign-off folder of the working tree
held an older run whose RTL and GDS hashes no longer matched. Its
parasitics feed the views: each corner's Liberty view is written in a
session of its own from sign-off's SPEF of that corner, and the hand-off
folder carries those SPEFs. The clock pins' clock-tree path tables now give
the mean arrival of the port registers from the pin, rise and fall apart,
at each input transition of the table; at a sharp edge they are 2.415,
1.529 and 1.032 ns on ``clk`` and 0.367, 0.236 and 0.162 ns on ``cfg_clk``
at the slow, typical and fast corners, where the old tables gave the
latest register path (2.516 ns at slow) as maximum and the SRAM taps
(1.403 ns) as minimum. The same sessions give sign-off's insertion delay
(2.438 and 0.436 ns at slow) to 0.5 ps. Against the views from the router's
own extraction, clock-to-output is 45 to 65 ps shorter at the slow corner,
24 to 38 ps at typical and 13 to 22 ps at fast, and setup and hold arcs
move by up to 34 ps. The routed netlist (8a283f44c56c) and DEF
(570a644ff154) are unchanged.

The abstract from the router's own writer already carries antenna areas
(gate area on 446 pins, diffusion area on 474). A check of the views
(``scripts/lef_antenna.py``) sums the cells' areas over each pin's net in the
routed DEF and found all 902 signal pins equal; it fails on a copy with one
gate area taken out and one diffusion area changed.

2 RTL, synthesis and bench
==========================

``noc_strip`` holds ``u_router`` and six partners: 160 registers in each
``strip_link`` and 80 in ``strip_cfg``, plus two synchroniser flops in each.
Synthesis, with the router a black box of its RTL's ports, gave 900 cells,
892 of them flops and one tie cell (``make strip-synth``).

The bench (ten runs, 3 s together in Verilator) passed sign-off's bench,
coverage and mutant checks (run 76): 14 of 14 bench items, 100% of lines
and branches of the partners, 30 of 30 mutants and 19 of 20 control
mutants. The survivor, 101, drops the reset of the register partner's
request level. The router answers no request for two ``cfg_clk`` edges
after its own reset, which ends with the partner's, so the lost reset
cannot be seen at the top's pins. A bench check at the router's own pin
caught it, but sign-off does not allow a bench to reach inside the design,
so the partner reset bench of the project's checks
(``make strip-partner-reset``) tests each valid, credit and handshake
register of the partners at the router's side: it fails on a copy without
that reset and on one without the scan bypass. The workload run gives
8,533.3 Mbit/s and an idle latency of 9 cycles at the top's pins.

3 Floorplan and layout
======================

The die is 4,097.28 by 1,281.42 um (5.25 mm2). The block stands at (69.60,
68.04) um, unmirrored and fixed, with a halo of 7.68 by 7.56 um. The north
and south bands are 49.14 um and the west band 50.40 um; no row lies east
of the halo. The top's pins lie along each band in the order of their
partner registers. Thirteen TopMetal2 straps a net run the whole width, 10
um wide: eleven at the block's feed model (``VDD`` from y = 104.38 um, 25 um
north of the block's core edge, ``VSS`` 50 um north of each) and one pair
in each long band. Each joins every TopMetal1 strap of its net that it
crosses (67 to 69 via arrays a strap over the block) and the bands' own
straps, and is fed at both ends (``signoff/noc_strip.power.toml``).

The partners' ``clk`` tree is balanced to the view's clock-tree path at the
block's pin, one drive-4 buffer at a time, to an aim 44 ps after it on
global routes, set from flat timing: with an aim of 50 ps the partners came
94.2 ps after the port registers flat (run 79), and with 44 ps before they
came 130.6 ps early, with no buffer added inside the earlier tolerance of
50 ps, which is now 30 ps (run 80). Each of the four ``bridge_rx_conn``
inputs of the block, which carry 0.22 to 0.31 pF of the block's own wire,
is driven by a drive-8 buffer beside its pin. The router's own antenna check
misses a long run to a block pin that starts below the pin's layer (ratio
306 on one net in run 77), so the open tool's check runs on the routed top,
and a net that fails it would get a buffer beside the block's pin; none
did in run 81. The whole layout takes 40 s and the GDS merge 30 s.

.. figure:: layout_strip.png
   :width: 100%

   The routed strip (``make runs/layout_strip.png``).

Placed with the top's pins along the bands, the global route at placement
had no overflow, its tightest area in the south window at 76%. With the
pins straight outside the block's pins (``STRIP_PIN_ORDER=straight``), the
same flow left 721 tracks over on 318 edges, 184 overflow markers, 162 of
them at the south window, and a tightest area of 134% (run 82, ``make
strip-compare``).

.. figure:: strip_congestion_partner.png
   :width: 100%

   Congestion at the south window, pins along the bands (run 82).

.. figure:: strip_congestion_straight.png
   :width: 100%

   Congestion at the south window, pins straight outside the block's pins (run 82).

4 Sign-off
==========

The recorded whole run (run 81, ``make strip-signoff SIGNOFF_FLAGS=--record``,
commit f64ac56, 9 min 52 s with the checks and flat timing) ended::

   PASS  levels       1 of 1 items passed, 0 s
   PASS  lvs          10 of 10 items passed, 284 s
           note: black boxes, not checked inside: noc_router (passed in build/signoff/noc_router/report.json)
   PASS  drc          3 of 3 items passed, 542 s
   PASS  macros       7 of 7 items passed, 56 s
   PASS  ir           2 of 2 items passed, 254 s
   PASS  slack        45 of 45 items passed, 28 s
           note: timed by the project's Liberty views as given, not flat: noc_router
   PASS  mutants      3 of 3 items passed, 276 s
           note: survivor 101 (control): strip/rtl/strip_cfg.sv:59: u_cfg.req_q is never reset
   SIGNOFF PASS noc_strip: 30 passed; not applicable: frozen, rebuilt, faults, record

.. table:: Figures of the recorded run (run 81)

   ====================================  ==========================================
   figure                                value
   ====================================  ==========================================
   setup, function, slow / typ / fast    +1.668, +2.486, +2.847 ns
   hold, function, slow / typ / fast     +0.260, +0.144, +0.073 ns
   setup, shift, slow                    +4.281 ns
   cells, synthesized / placed           899 / 4,236 (no fill)
   die, core utilisation                 5.25 mm2, 91.3% with the block
   top's cell area                       92,482 um2
   ``clk`` partner arrival, slow         2.491 ns, port skew 0.061 ns
   workload power, typical               124.05 mW, 113.11 mW of it the block's run
   static drop of the top                5.836 mV, 0.49%
   wire length                           393,947 um, Metal1 to Metal5
   ====================================  ==========================================

The project's checks in the same command: floorplan check 8 of 8 on the
routed DEF; scan shift through all eight chains with the block's routed
netlist, 1,331, 1,331, 1,331, 1,330, 1,331, 1,331, 1,329 and 155 flops, the
partner flops of each traced through both netlists and equal to the chain
report, ``SCAN SHIFT PASS``; the four-state reset check, ``XCHECK PASS`` with
idle fields unknown and zero; equivalence of the synthesized and routed
netlists with the RTL, the block compared at its pins, exit 0 each; the
partner reset bench, ``PARTNER RESET PASS``.

5 Flat timing
=============

``make strip-flat`` times the strip in the sign-off timer, the top's final
netlist linked with the block's routed netlist, each level's sign-off SPEF
(the block's under ``u_router``, read after the top's and with its coupling
capacitance kept), both modes, three corners, the limits' uncertainty and
5% derates, and the block's 10 exceptions of function mode (8 of shift)
carried up under ``u_router``. The same script, with the block as its view,
gives the Liberty side; it reproduces sign-off's top slack on every flit
interface to 0.1 ps. The slow corner of function mode from run 81 follows,
and the second layout's tables (run 90) are in the record *Trial top level,
second layout*:

   ================  ==========  ==========  =======  =========  =========  =======  ======
   interface         setup view  setup flat  diff ps  hold view  hold flat  diff ps  result
   ================  ==========  ==========  =======  =========  =========  =======  ======
   cpu_rx            +4.444      +4.444      +0.0     +1.031     +1.026     +4.2     pass
   cpu_tx            +3.783      +3.783      +0.1     +1.406     +1.406     -0.7     pass
   cpu_rx_credit     +4.029      +4.029      +0.1     +2.332     +2.332     +0.4     pass
   cpu_tx_credit     +5.413      +5.414      -1.8     +1.087     +1.086     +1.5     pass
   dma_rx            +4.780      +4.782      -2.6     +1.000     +0.999     +1.2     pass
   dma_tx            +3.653      +3.653      +0.2     +1.495     +1.495     +0.0     pass
   dma_rx_credit     +4.258      +4.259      -0.6     +2.134     +2.134     +0.0     pass
   dma_tx_credit     +5.188      +5.188      -0.5     +1.172     +1.172     +0.4     pass
   sdram_rx          +4.477      +4.481      -3.9     +1.268     +1.265     +3.1     pass
   sdram_tx          +3.786      +3.787      -0.5     +1.440     +1.439     +0.3     pass
   sdram_rx_credit   +3.901      +3.901      +0.3     +2.400     +2.400     -0.6     pass
   sdram_tx_credit   +4.961      +4.965      -3.2     +1.501     +1.497     +3.8     pass
   flash_rx          +4.303      +4.304      -0.6     +1.380     +1.379     +1.6     pass
   flash_tx          +3.837      +3.838      -0.3     +1.433     +1.433     -0.2     pass
   flash_rx_credit   +3.989      +3.988      +0.5     +2.360     +2.359     +1.0     pass
   flash_tx_credit   +4.925      +4.928      -3.1     +1.475     +1.471     +3.6     pass
   bridge_rx         +4.499      +4.555      -56.1    +1.044     +1.043     +0.3     miss
   bridge_tx         +3.536      +3.537      -0.8     +1.761     +1.762     -0.7     pass
   bridge_rx_credit  +3.865      +3.864      +1.1     +2.377     +2.378     -0.3     pass
   bridge_tx_credit  +5.322      +5.324      -1.5     +1.084     +1.083     +1.1     pass
   cfg_request       +16.808     +16.806     +1.9     +0.875     +0.885     -10.3    pass
   cfg_response      +18.018     +18.021     -2.3     +0.649     +0.647     +2.1     pass
   ================  ==========  ==========  =======  =========  =========  =======  ======

Apart from ``bridge_rx`` setup, every row lies between -3.9 and +1.9 ps in
setup and between -10.3 and +4.2 ps in hold at every corner and in both
modes. ``bridge_rx`` setup lies 56.1 ps below flat at the slow corner,
33.6 ps at typical and 17.7 ps at fast. Its worst path ends on
``bridge_rx_conn[0]``, one of four block inputs that carry 0.22 to 0.31 pF
of the block's own wire ahead of its first buffer (1.2 mm to
``max_length16659``). The view lumps that load at the pin, while flat
timing sees the wire's resistance shield part of it from the top's driver,
whose delay the view reads about 60 ps longer at slow. Hold on those pins
is optimistic by the same cause, up to 55 ps with a drive-2 driver, which
the row does not show because the interface's worst hold pin is another.
Three attempts did not close the slow corner: the views' output arcs
re-tabled on a finer load index (no arc moved by more than 4.2 ps, since the
cause is on the input side), the flat run's coupling on the boundary nets
(which closed 60 to 90 ps on two credit outputs), and a drive-8 buffer at
each of the four pins, which brought typical and fast into the band. The
miss is listed (``signoff/pending``, ``strip-flat:`` row), and the check
ends ``flat timing OPEN: 0 failures, 2 listed misses``.

The first flat run, on views from the router's own extraction (run 78),
found rows outside the band by up to 141 ps in hold and 139 ps in setup.
The check fails on a view with one arc moved by 100 ps and one removed, and
on the block's fast SPEF read at the slow corner.

The clock table of the same run:

   =====  ===============  =======  ========  =====  =========  =====  =======  ======
   mode   corner           clock    partners  mean   port regs  mean   diff ps  result
   =====  ===============  =======  ========  =====  =========  =====  =======  ======
   func   slow_1p08V_125C  clk      810       2.491  808        2.491  -0.1     pass
   func   slow_1p08V_125C  cfg_clk  82        0.525  67         0.534  -8.6     pass
   func   typ_1p20V_25C    clk      810       1.553  808        1.565  -12.3    pass
   func   typ_1p20V_25C    cfg_clk  82        0.325  67         0.334  -9.3     pass
   func   fast_1p32V_m40C  clk      810       1.038  808        1.052  -14.7    pass
   func   fast_1p32V_m40C  cfg_clk  82        0.214  67         0.224  -10.1    pass
   shift  slow_1p08V_125C  clk      810       2.491  808        2.491  -0.1     pass
   shift  slow_1p08V_125C  cfg_clk  82        0.525  67         0.534  -8.6     pass
   shift  typ_1p20V_25C    clk      810       1.553  808        1.565  -12.3    pass
   shift  typ_1p20V_25C    cfg_clk  82        0.325  67         0.334  -9.3     pass
   shift  fast_1p32V_m40C  clk      810       1.038  808        1.052  -14.7    pass
   shift  fast_1p32V_m40C  cfg_clk  82        0.214  67         0.224  -10.1    pass
   =====  ===============  =======  ========  =====  =========  =====  =======  ======

6 Drop
======

``make strip-drop`` adds the block's worst drop in its own whole sign-off
to the top's drop at the block's feed points, for each rail, against 36 mV
and the top's share of 35.3 and 35.2 mV:

.. table:: Drop of both levels (runs 75 and 81)

   ======  ======  =========  =========  =========  =====  =========  ======
   rail    feeds   block mV   top mV     sum mV     limit  top limit  result
   ======  ======  =========  =========  =========  =====  =========  ======
   VDD     745     0.651      5.840      6.491      36.0   35.3       pass
   VSS     738     0.754      5.771      6.525      36.0   35.2       pass
   ======  ======  =========  =========  =========  =====  =========  ======

Sign-off's drop report of the top gives the block as one node (2.505 mV on
``VDD``, 2.907 mV on ``VSS``), not one node a feed point, so the script takes
the rail's worst drop anywhere in the top (at a cell of the bands) for every
feed point. That is an estimate of the top's share, not a figure read at
each point, since sign-off writes no voltage at the block's feed points. The
script fails on a top drop of 35.5 mV, on a block placed 30 um off and on a
missing run.
