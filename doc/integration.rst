..
   ----------------------------------------------------------------------------
   integration.rst : rules for the chip that instantiates noc_router
   ----------------------------------------------------------------------------

==========================================
Calvert-RTR integration notes
==========================================

1 Placement in the chip
=======================

``noc_router`` is a hard block with one flat level. Its outline is a 3.5:1
rectangle, and it is meant for the strip between the CPU cluster and the
peripheral subsystem. The CPU and DMA ports are on the north long edge, the
SDRAM, flash and bridge ports on the south long edge, and the clocks, resets,
register port and scan pins on the west edge. No pin is on the east edge.

The block uses Metal1 to Metal5 for signals and Metal5 and TopMetal1 for its
grid. Its supply pins are the TopMetal1 straps (``VDD`` and ``VSS``), which
run north to south over the whole block. The top level owns TopMetal2 and must
join every TopMetal1 strap from TopMetal2 straps. The static drop of 3% a
rail is the block's own share, measured with the feed points listed in the
sign-off configuration. A drop in the top level's TopMetal2 adds to it.

2 Link partners
===============

Every partner of a flit port must follow these rules.

- The partner is reset with the router domain (``rst_n``) and never alone.
  It may leave reset one cycle before or after the router.
- A sender asserts ``P_rx_valid`` only while it holds a credit from the
  router. It starts with no credit.
- A receiver returns one pulse on ``P_tx_credit`` for each free slot of its
  own pool. It starts returning them four cycles after its own reset ends, so
  that the router, whose reset may end a cycle earlier or later, loses no
  pulse.
- Connection IDs are local to a link. Software must give every connection
  that reaches one output an outgoing ID of its own.
- A receiver separates interleaved flits by connection ID. The flit type is
  carried unchanged and never read by the router.

Flit ports are registered at the pins on both sides, with the budgets of the
*Calvert-RTR interface specification*, section 5. The partner of each port
must meet the remaining part of the period in its own logic and wiring.

3 Clocks and resets
===================

``clk`` (133.33 MHz) must be the SDRAM controller's core clock, so that memory
traffic crosses no clock domain. ``cfg_clk`` (50 MHz) is asynchronous to it.
Both enter on the west edge. In scan shift both run at 25 MHz.

``rst_n`` and ``cfg_rst_n`` are asynchronous, active low, and each must stay
low for at least four ``cfg_clk`` periods (80 ns). They may be asserted in any
order and at any time. A register-port reset alone leaves flit traffic
running.

4 Register port
===============

The register port is a four-phase request and acknowledge port on
``cfg_clk``, described in the *Calvert-RTR interface specification*, section
3. Software that changes the output port of a guaranteed queue must first stop
the connection (clear the valid bit of its table entry) and wait until bit 8
of that queue's route register reads 1. A route write made earlier is refused
with ``cfg_error``.

5 Test
======

``scan_mode`` and ``scan_en`` must be held low in function. In test,
``scan_mode`` bypasses both reset synchronisers and forces every clock gate
on. Eight chains are provided: chains 0 to 6 on ``clk`` and chain 7 on
``cfg_clk``. The SRAMs' built-in self-test inputs are tied off inside the
block.
