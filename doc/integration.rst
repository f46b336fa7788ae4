..
   ----------------------------------------------------------------------------
   integration.rst : rules for the chip that instantiates noc_router
   ----------------------------------------------------------------------------

==========================================
Calvert-RTR integration notes
==========================================

1 Placement in the chip
=======================

``noc_router`` is a hard block with one flat level, 4,008.48 by 1,145.34 um.
It is meant for the strip between the CPU cluster and the peripheral
subsystem. The CPU and DMA ports are on the north long edge, the SDRAM, flash
and bridge ports on the south long edge, and the clocks, resets, register
port and scan pins on the west edge. No pin is on the east edge.

The block uses Metal1 to Metal5 for signals and Metal5 and TopMetal1 for its
grid. TopMetal2 belongs to the top level, and the block has no shape on it.

2 Power
=======

The block's supply pins are its TopMetal1 straps, 4 um wide, which run north
to south over the whole block. The straps of each net lie 60 um apart,
``VDD`` from x = 31.52 um and ``VSS`` from x = 61.52 um, and a few shorter
ones are added near the east end. The top level must join them from
TopMetal2 straps that run east to west.

The static drop was measured with the feed model below, which
``scripts/power_sources.tcl`` writes from the routed database into
``signoff/noc_router.power.toml``.

- Each net has one TopMetal2 strap every 100 um. The first ``VDD`` strap lies
  25 um north of the core's south edge (y = 36.34 um), and each ``VSS`` strap
  half a pitch (50 um) north of a ``VDD`` strap, so each net has 11 straps.
- A feed point lies at each crossing of a TopMetal2 strap with a TopMetal1
  strap of its net, 745 for ``VDD`` and 738 for ``VSS``. A crossing where the
  macros cut a TopMetal1 strap short gets none.
- Each feed point is an ideal source at 1.20 V or 0 V.

The drop of each database, at its own workload power of about 113 mW, is
given below.

.. table:: Static drop of the block

   ======================  ==================  ==================  ==============================================
   database                ``VDD``             ``VSS``             run
   ======================  ==================  ==================  ==============================================
   base                    0.054% (0.651 mV)   0.063% (0.754 mV)   whole sign-off of noc_router, runs/signoff.csv
   backlog promotion       0.054% (0.651 mV)   0.063% (0.754 mV)   whole sign-off of noc_router_eco1,
                                                                   runs/signoff.csv
   both late changes       0.054% (0.650 mV)   0.063% (0.753 mV)   whole sign-off of noc_router_eco2,
                                                                   runs/signoff.csv
   ======================  ==================  ==================  ==============================================

The limit of 3% a rail (36 mV at 1.20 V) covers the whole path from the
supply to the cells, and the drops of the two levels add. The top level's
TopMetal2 and everything above it may therefore drop at most 35.3 mV on
``VDD`` and 35.2 mV on ``VSS`` (2.95% and 2.94%), measured at every feed
point of the model. A top-level grid with a wider pitch, or with straps at
other places, changes the block's own drop, which must then be measured again
with the top level's points. The pitch and offset are set at the head of the
script.

3 Link partners
===============

Every partner of a flit port must follow the rules below. The rules for a
sender are given in full in the *Calvert-RTR interface specification*,
section 1.

- The partner is reset with the router domain (``rst_n``) and never alone.
  It may leave reset one cycle before or after the router.
- A sender asserts ``P_rx_valid`` only while it holds a credit from the
  router. It starts with no credit.
- A sender keeps K = 4 + *p* credits back from best effort, with *p* its
  cycles from a pulse on its pins to its next flit there (K = 7 for a
  partner with registers at its pins). It sends a best-effort flit only while
  it holds more than K credits, and guaranteed flits down to its last
  credit.
- A guaranteed flit never waits behind a best-effort flit at the sender.
- A sender classes each flit by the router's connection table entry for its
  ID. Software programs the router's table and the sender's classes from one
  table (section 5).
- A sender shapes each guaranteed connection to the rate and burst programmed
  in the router, and software keeps that burst at or below the guaranteed
  queue of 32 less K (25 flits for K = 7).
- A receiver returns one pulse on ``P_tx_credit`` for each free slot of its
  own pool. It starts returning them four cycles after its own reset ends, so
  that the router, whose reset may end a cycle earlier or later, loses no
  pulse.
- Connection IDs are local to a link. Software must give every connection
  that reaches one output an outgoing ID of its own.
- A receiver separates interleaved flits by connection ID. The flit type is
  carried unchanged and never read by the router.

K covers the credit loop. The router returns the credit of a flit that is on
its rx pins in cycle 0 as a pulse on ``P_rx_credit`` in cycle 4. A partner
with registers at its pins counts the pulse in cycle 5, selects its next flit
in cycle 6 and drives it onto the pins in cycle 7, so each credit carries one
flit every 7 cycles (the specification, section 4.2).

With these rules a best-effort backlog takes an input's credit window down to
K and no lower, so the guaranteed connections of that input keep their rates.
A sender that breaks the rules stalls only its own input. Two limits stay
open (the specification, section 11):

- A guaranteed queue fills when its receiver returns no credit for longer
  than the queue takes to fill, and then the window of its input closes and
  the input's other connections stall too.
- The router's own outputs do not meet the sender rule towards another
  ``noc_router``, because that loop is 10 cycles and the credit reserve of
  the second late change is at most 7. A chip that cascades two routers needs
  a wider reserve.

Flit ports are registered at the pins on both sides, with the budgets of the
interface specification, section 5. The partner of each port must meet the
remaining part of the period in its own logic and wiring.

4 Clocks and resets
===================

``clk`` (133.33 MHz) must be the SDRAM controller's core clock, so that memory
traffic crosses no clock domain. ``cfg_clk`` (50 MHz) is asynchronous to it.
Both enter on the west edge. In scan shift both run at 25 MHz.

The top level balances the clock of each partner's port registers against
the mean arrival of the block's port registers, measured from the block's
clock pin: the 808 registers on the paths of the ``clk`` ports with a
budget (the flit ports and the scan ports of chains 0 to 6) and the 67 of the
register port on ``cfg_clk``. The hand-off views carry that arrival as the
clock-tree path tables of their ``clk`` and ``cfg_clk`` pins, by input
transition, so the top's tree builder balances to it (section 13). The
target is given below for a sharp edge at the pin, beside sign-off's
insertion delay, which is the mean over all registers counted from the input
of the driver that the block's constraints put on the clock pin, and which
is no target for the partners.

.. table:: Port-register arrival from the clock pin, base, in ns

   ================  ==============  ==============  ==============  ==============
   corner            ``clk`` port    ``clk``         ``cfg_clk``     ``cfg_clk``
                     registers,      insertion,      port            insertion,
                     from the pin    sign-off        registers       sign-off
   ================  ==============  ==============  ==============  ==============
   slow              2.415           2.438           0.367           0.436
   typical           1.529           1.532           0.236           0.272
   fast              1.032           1.029           0.162           0.182
   ================  ==============  ==============  ==============  ==============

The port-register figures come from the views of the base, each corner in a
session of its own on sign-off's parasitics of run 75
(``build/noc_router/views/noc_router_CORNER.clocks``); the insertion delay is
sign-off's (runs/signoff.csv), which those sessions reproduce to 0.5 ps.

The port skew is the spread of the port registers' arrival. Insertion and
skew are given below for each corner, from the whole sign-off of each
database (runs/signoff.csv). Shift mode uses the same tree and has the same
figures.

.. table:: Clock insertion delay and port skew in ns

   ================  ======================  ======================  ============================
   corner            ``clk`` insertion       ``clk`` port skew       ``cfg_clk`` insertion and
                     (base, ECO 1, both)     (base, ECO 1, both)     port skew (every database)
   ================  ======================  ======================  ============================
   slow, 1.08 V,     2.438, 2.440, 2.451     0.071, 0.074, 0.074     0.436, 0.002
   125 C
   typical, 1.20 V,  1.532, 1.533, 1.539     0.054, 0.056, 0.056     0.272, 0.001
   25 C
   fast, 1.32 V,     1.029, 1.030, 1.034     0.046, 0.047, 0.047     0.182, 0.001
   -40 C
   ================  ======================  ======================  ============================

The register skew of ``clk`` at sign-off is 0.195 ns at the slow corner in
the base, and 0.201 ns in both late-change databases.

The SRAM clock pins hang on earlier taps of the tree than their registers.
They lead the mean register arrival by 0.923 to 1.034 ns (mean 0.959 ns) at
the slow corner and by 0.398 to 0.447 ns at the fast corner, from the flow's
clock report on wires extracted with nominal rules (run record *First routed
layout of noc_router*). This advance covers the SRAM read path and the hold
of the SRAM inputs, so the block's tree must be kept as built. A top level
that times the block flat uses the hand-off netlist and parasitics and never
rebuilds the block's tree. The late changes left the tree as it was.

``rst_n`` and ``cfg_rst_n`` are asynchronous, active low, and each must stay
low for at least four ``cfg_clk`` periods (80 ns). They may be asserted in any
order and at any time. A register-port reset alone leaves flit traffic
running.

5 Register port
===============

The register port is a four-phase request and acknowledge port on
``cfg_clk``, described in the interface specification, section 3.

A route or class change follows the steps below, because flits of the
connection that are still queued would otherwise leave by the old route or
class, out of order, or be sent by a sender whose class disagrees with the
router's.

1. Stop the sender's flits of that connection. A flit sent after the next step
   is dropped and counted.
2. Stop the connection in the router by clearing the valid bit of its table
   entry.
3. Wait until its queue is empty. For a guaranteed queue, bit 8 of the
   queue's route register reads 1 (queue and input pipeline empty). For the
   best-effort queue, bit 16 of register 0x083 reads 1, which also waits for
   the other best-effort connections of that input.
4. Write the new entry or route into the router and the new class into the
   sender, both from one table, and restart the connection.

A route write made before the queue is empty is refused with ``cfg_error``.
A write that changes the class of a table entry is never refused for queued
flits, so the steps above are the only protection for a class change.

6 Test
======

``scan_mode`` and ``scan_en`` must be held low in function. In test,
``scan_mode`` bypasses both reset synchronisers and forces every clock gate
on. Eight chains are provided: chains 0 to 6 on ``clk`` and chain 7 on
``cfg_clk``. The SRAMs' built-in self-test inputs are tied off inside the
block.

7 Hand-off files
================

``make handoff`` builds the views of six databases, each in a folder of its
own. ``build/noc_router/handoff/noc_router`` holds the base,
``build/noc_router/handoff/noc_router_eco1_metal`` backlog promotion in metal
(section 8), ``build/noc_router/handoff/noc_router_eco2`` the database with
both late changes, ``build/noc_router_c8/handoff/noc_router`` the
eight-connection derivative (section 9),
``build/noc_router_f150/handoff/noc_router`` the 150 MHz grade (section 10)
and ``build/noc_router_lp/handoff/noc_router`` the power recovery revision
(section 11). Each database's views are written from its own whole
sign-off's extraction, the SPEF of each corner, with the cell Liberty that
sign-off reads, one corner in a session of its own and from the functional
constraints without their driving cells. The make rule refuses a sign-off
run that did not read the database's routed DEF. Each folder holds the files
below.

.. table:: Hand-off files of one database

   ========================================  ==================================================
   file                                      content
   ========================================  ==================================================
   ``noc_router.gds``                        layout, with the SRAM layouts merged
   ``noc_router.lef``                        abstract, with outline, pins, obstructions and
                                             the pins' antenna areas
   ``noc_router_slow_1p08V_125C.lib``        timing view at the slow corner
   ``noc_router_typ_1p20V_25C.lib``          timing view at the typical corner
   ``noc_router_fast_1p32V_m40C.lib``        timing view at the fast corner
   ``noc_router.v``                          routed netlist
   ``noc_router_CORNER.spef``                sign-off's parasitics at the corner's RC, one
                                             file for each of the three corners above
   ``sha256sums.txt``                        checksums of the files above
   ``func.sdc``, ``shift.sdc``               constraints of the functional and scan-shift modes
   ========================================  ==================================================

Each corner's timing view is written from the SPEF beside it, which is
sign-off's own extraction at that corner's RC, so a top that times the block
flat reads the parasitics that the views were written from. The clock pins'
clock-tree path tables give the port registers' mean arrival (section 4).
The abstract's pins carry the gate and diffusion antenna areas of their nets
inside the block, which a check of the views compares with the routed nets.
Sign-off timed setup and hold at all three corners, which are given below.

.. table:: Corners of the hand-off views

   ========  =======  ===========  ============
   corner    supply   temperature  RC
   ========  =======  ===========  ============
   slow      1.08 V   125 C        maximum
   typical   1.20 V   25 C         nominal
   fast      1.32 V   -40 C        minimum
   ========  =======  ===========  ============

The database of backlog promotion alone is kept as GDS, netlist and SPEF only
(``build/noc_router/eco1``, files ``6_final.gds``, ``6_final.v`` and
``6_final.spef``). Its SPEF comes from the layout flow, extracted with nominal
rules, and no timing view of it is built.

8 Late changes
==============

Two late changes were applied to the routed base as scripts on its database,
and each database went through the whole sign-off with its own
configuration. Backlog
promotion makes a guaranteed head whose queue is full eligible without
tokens. The best-effort credit reserve lets an output send best-effort flits
only while its credit count is above a programmed value (register 0xE01,
reset value 2). The reserve was applied to the database of backlog
promotion, so no database holds the reserve alone.

Neither change is approved yet. Backlog promotion awaits the customer's
safety-case review. The credit reserve awaits the SDRAM controller's owner,
whose input buffer shrank. Backlog promotion also exists as a change in
metal alone on the base (``noc_router_eco1_metal``, specification section
9.1), which keeps the base's cells and fill in place and can therefore be
taken after the base layers are committed. The database to integrate
depends on the approvals and on their time as follows, with the setup slack
of each at sign-off (runs/signoff.csv).

.. table:: Database to integrate

   ===============================  ============================  ===================================================  ===========
   approved                         database                      files                                                setup slack
   ===============================  ============================  ===================================================  ===========
   neither                          base                          ``build/noc_router/handoff/noc_router``              +0.635 ns
   backlog promotion, at any time   backlog promotion in metal    ``build/noc_router/handoff/noc_router_eco1_metal``   +0.643 ns
   both, before the base layers     both changes (ECO 2)          ``build/noc_router/handoff/noc_router_eco2``         +0.263 ns
   are committed
   ===============================  ============================  ===================================================  ===========

The placement change of backlog promotion (``build/noc_router/eco1``, GDS,
netlist and SPEF only, +0.525 ns) is the start of the database with both
changes, and is not meant for integration alone, since the metal change
gives the same function with more slack and without new cells. If the
credit reserve alone is approved, the base is integrated until a database
with the reserve alone exists. The credit reserve adds cells, so it can't
be taken after the base layers are committed (specification section 9.1).

The metal change's mask list, from a layer-by-layer comparison of its GDS
with the base's (``make eco1-metal-masks``), is given below. Every other
layer, TopVia1 and TopMetal1 included, is the base's.

.. table:: Masks of the metal-only change

   ==============  ===========  ==========================================
   layer           GDS layer    shapes and vias that differ from the base
   ==============  ===========  ==========================================
   Metal1          8/0          385 shapes, 586 vias
   Via1            19/0         586 vias
   Metal2          10/0         1,416 shapes, 1,434 vias
   Via2            29/0         848 vias
   Metal3          30/0         1,262 shapes, 1,593 vias
   Via3            49/0         745 vias
   Metal4          50/0         1,127 shapes, 1,625 vias
   Via4            66/0         880 vias
   Metal5          67/0         573 shapes, 880 vias
   ==============  ===========  ==========================================

The pins, outline, grid and clock tree are the same in every database, so
the choice changes nothing in the top level's floorplan, power grid or clock
tree. The metal change's clock insertion is 3.9 ps later than the base's at
the slow corner (2.442 against 2.438 ns) and 1.4 ps at the fast one, from
the coupling of its new wires. Software sees the difference between the
databases at global register 0xE01, which holds the reserve with the second
change and reads zero without it (interface specification, section 3.2).

9 Eight-connection derivative
=============================

``noc_router_c8`` is the same design at ``NUM_CONN`` = 8, with eight
guaranteed queues of 24 slots an input. Its ports, their order along each
edge, its layers, grid pitch, clocks, modes and timing budgets are the
base's. It is a separate hard block with its own outline, so a top level
takes one or the other. Its hand-off files are in
``build/noc_router_c8/handoff/noc_router`` and keep the base's file names,
because the top module is ``noc_router`` in both.

The figures that differ from the base are given below. Clock figures and
drop come from the derivative's whole sign-off, recorded in
runs/signoff.csv, and the SRAM advance from the flow's clock report of its
routed database (run record *Layout of noc_router_c8*).

.. table:: Figures of the derivative that differ from the base

   ======================================  ======================  ======================
   figure                                  base                    derivative
   ======================================  ======================  ======================
   outline                                 4,008.48 x 1,145.34 um  4,157.28 x 1,190.70 um
   north pin channel, x from the core      1,857.07 to 2,150.88    1,857.07 to 2,299.68
   south pin channel, x from the core      1,857.07 to 2,052.96    1,857.07 to 2,152.32
   bridge pin zone, x from the core        3,898.67 to 3,996.96    3,998.03 to 4,145.76
   ``clk`` insertion, slow / typ / fast    2.438, 1.532, 1.029 ns  2.520, 1.597, 1.085 ns
   ``clk`` port skew, slow / typ / fast    0.071, 0.054, 0.046 ns  0.094, 0.057, 0.041 ns
   ``cfg_clk`` insertion, slow / typ / f.  0.436, 0.272, 0.182 ns  0.373, 0.235, 0.155 ns
   ``cfg_clk`` port skew, slow             0.002 ns                0.003 ns
   ``clk`` register skew, slow             0.195 ns                0.221 ns
   SRAM advance, slow                      0.923 to 1.034 ns       0.921 to 1.088 ns
   SRAM advance, fast                      0.398 to 0.447 ns       0.457 to 0.510 ns
   workload power, typical                 113.1 mW                121.3 mW
   TopMetal1 straps, ``VDD`` / ``VSS``     ..                      71 / 70
   feed points, ``VDD`` / ``VSS``          745 / 738               840 / 766
   static drop, ``VDD``                    0.054% (0.651 mV)       0.077% (0.919 mV)
   static drop, ``VSS``                    0.063% (0.754 mV)       0.056% (0.668 mV)
   setup slack at sign-off, slow           +0.635 ns               +0.658 ns
   hold slack at sign-off, fast            +0.099 ns               +0.091 ns
   ======================================  ======================  ======================

The feed model is the base's, with TopMetal2 straps every 100 um a net from
y = 36.34 um, 12 for each net on the taller outline
(``signoff/noc_router_c8.power.toml``). The top level may drop at most
35.1 mV on ``VDD`` and 35.3 mV on ``VSS`` above the derivative's own drop.
The sender rules of section 3 hold with K = 7, and the largest burst that a
sender may shape a guaranteed connection to is 17 flits (24 slots less K),
against 25 in the base. Neither late change is applied to the derivative.

10 Speed grade at 150 MHz
=========================

``noc_router_f150`` runs ``clk`` at 6.667 ns and drops into the base's slot.
Its outline, pin places, pin layers, pin order, grid and TopMetal1 straps are
the base's, and its sign-off holds them to the base's routed DEF, so a top
level changes nothing in its floorplan, pin channels or grid to take it. Its
hand-off files are in ``build/noc_router_f150/handoff/noc_router`` under the
base's file names, with its own ``func.sdc`` at 6.667 ns. The port budgets are
the base's absolute delays, so the neighbours' constraints stay as they are.

What a top level changes is the clock. The grade's tree is its own, so the
insertion delay, port skew and SRAM advance below replace the base's in the
top's clock plan. The register port's timing is the base's. The figures come
from the grade's recorded whole sign-off in runs/signoff.csv (commit
15fd8ec) and the SRAM advance from the flow's clock report of its routed
database (run record *Speed grade noc_router_f150*).

.. table:: Figures of the grade that differ from the base

   ======================================  ======================  ======================
   figure                                  base                    grade
   ======================================  ======================  ======================
   ``clk`` period                          7.5 ns                  6.667 ns
   ``clk`` insertion, slow / typ / fast    2.438, 1.532, 1.029 ns  2.465, 1.565, 1.064 ns
   ``clk`` port skew, slow / typ / fast    0.071, 0.054, 0.046 ns  0.081, 0.045, 0.024 ns
   ``cfg_clk`` insertion, slow / typ / f.  0.436, 0.272, 0.182 ns  0.567, 0.355, 0.235 ns
   ``cfg_clk`` port skew, slow             0.002 ns                0.004 ns
   ``clk`` register skew, slow             0.195 ns                0.154 ns
   SRAM advance, slow                      0.923 to 1.034 ns       0.855 to 1.025 ns
   SRAM advance, fast                      0.398 to 0.447 ns       0.426 to 0.491 ns
   workload power, typical                 113.1 mW                123.8 mW
   static drop, ``VDD``                    0.054% (0.651 mV)       0.058% (0.697 mV)
   static drop, ``VSS``                    0.063% (0.754 mV)       0.080% (0.958 mV)
   setup slack at sign-off, slow           +0.635 ns               +0.308 ns
   hold slack at sign-off, fast            +0.099 ns               +0.063 ns
   ======================================  ======================  ======================

The feed points are the base's (``signoff/noc_router.power.toml``), so the
top level's TopMetal2 straps and their vias serve both. The grade's views
were written as the base's, one corner a session and from constraints
without the driving cells. Neither late change is applied to the grade, and
a change approved for it enters its RTL and a new layout rather than a patch
of its routed database.

11 Power recovery revision
==========================

``noc_router_lp`` is the base with 145 more clock gates, which lower its
workload power (specification, section 13). Its function, registers, clocks
and port budgets are the base's, and it is timed with the base's
``func.sdc`` and ``shift.sdc``. Its outline, pin places, pin layers, pin
order, grid and TopMetal1 straps are the base's, and its sign-off holds them
to the base's routed DEF, so a top level changes nothing in its floorplan,
pin channels or grid to take it in place of the base. Its hand-off files
are in ``build/noc_router_lp/handoff/noc_router`` under the base's file
names, built by ``make handoff``.

What a top level changes is its clock plan and its power budget. The
revision's clock tree is its own, so the insertion delay, port skew and
SRAM advance below replace the base's in the top's clock plan. The figures
come from the revision's recorded whole sign-off in runs/signoff.csv
(commit 8bd1075, run 63) and the SRAM advance from the flow's clock report
of its routed database (run record *Power recovery revision
noc_router_lp*).

.. table:: Figures of the revision that differ from the base

   ======================================  ======================  ======================
   figure                                  base                    revision
   ======================================  ======================  ======================
   ``clk`` insertion, slow / typ / fast    2.438, 1.532, 1.029 ns  2.567, 1.596, 1.055 ns
   ``clk`` port skew, slow / typ / fast    0.071, 0.054, 0.046 ns  0.125, 0.055, 0.029 ns
   ``cfg_clk`` insertion, slow / typ / f.  0.436, 0.272, 0.182 ns  0.437, 0.268, 0.174 ns
   ``cfg_clk`` port skew, slow             0.002 ns                0.011 ns
   ``clk`` register skew, slow             0.195 ns                0.246 ns
   SRAM advance, slow                      0.923 to 1.034 ns       0.977 to 1.027 ns
   SRAM advance, fast                      0.398 to 0.447 ns       0.405 to 0.454 ns
   workload power, typical                 113.1 mW                97.3 mW
   static drop, ``VDD``                    0.054% (0.651 mV)       0.051% (0.616 mV)
   static drop, ``VSS``                    0.063% (0.754 mV)       0.057% (0.682 mV)
   setup slack at sign-off, slow           +0.635 ns               +0.639 ns
   hold slack at sign-off, fast            +0.099 ns               +0.062 ns
   ======================================  ======================  ======================

The revision's workload power at the typical corner is 97.25 mW (run 63),
against the base's 113.1 mW (release 1.3 rebuild, run 48), and the top
level's power budget for the block takes that figure. Like the base's, it
counts the SRAMs as sign-off's timer does, 47.83 mW, where the access count
gives 68.49 mW (specification, section 13.4). The feed points are
the base's (``signoff/noc_router.power.toml``), so the top level's
TopMetal2 straps and their vias serve both. Neither late change is applied
to the revision.

12 Revision with deadlines from arrival
=======================================

``noc_router_ts`` is the power recovery revision with each guaranteed
flit's deadline counted from its arrival (specification, section 14, and
interface specification, section 6). Its ports, port budgets, clocks,
modes and constraints (``func.sdc`` and ``shift.sdc``) are the base's, and
its register map is unchanged. It has 20 SRAMs and an outline of its own,
so a top level that takes it in place of the base gives it a larger slot,
moves its pin channels and extends its grid. The pins keep their edges and
order, and their places on the longer edges are those of the revision's
LEF. Its hand-off files are in ``build/noc_router_ts/handoff/noc_router``
under the base's file names, built by ``make handoff``.

The figures that differ from the base are given below. Clock figures,
drop and slack come from the revision's recorded whole sign-off (run 71,
commit 0cea33e, runs/signoff.csv), and the SRAM advance from the flow's
clock report of its routed database (run record *Revision noc_router_ts*).

.. table:: Figures of the revision with deadlines from arrival that differ from the base

   ======================================  ======================  ======================
   figure                                  base                    revision
   ======================================  ======================  ======================
   outline                                 4,008.48 x 1,145.34 um  4,634.88 x 1,323.00 um
   north pin channel, x from the core      1,857.07 to 2,150.88    1,857.07 to 2,777.28
   south pin channel, x from the core      1,857.07 to 2,052.96    1,857.07 to 2,470.56
   bridge pin zone, x from the core        3,898.67 to 3,996.96    4,316.27 to 4,623.36
   ``clk`` insertion, slow / typ / fast    2.438, 1.532, 1.029 ns  2.591, 1.630, 1.089 ns
   ``clk`` port skew, slow / typ / fast    0.071, 0.054, 0.046 ns  0.070, 0.044, 0.031 ns
   ``cfg_clk`` insertion, slow / typ / f.  0.436, 0.272, 0.182 ns  0.621, 0.390, 0.257 ns
   ``clk`` register skew, slow             0.195 ns                0.184 ns
   SRAM advance, slow                      0.923 to 1.034 ns       0.935 to 1.069 ns
   SRAM advance, fast                      0.398 to 0.447 ns       0.414 to 0.516 ns
   workload power, typical                 113.1 mW                131.2 mW
   TopMetal1 straps, ``VDD`` / ``VSS``     ..                      79 / 79
   feed points, ``VDD`` / ``VSS``          745 / 738               1,014 / 1,014
   static drop, ``VDD``                    0.054% (0.651 mV)       0.066% (0.79 mV)
   static drop, ``VSS``                    0.063% (0.754 mV)       0.082% (0.979 mV)
   setup slack at sign-off, slow           +0.635 ns               +0.981 ns
   hold slack at sign-off, fast            +0.099 ns               +0.072 ns
   ======================================  ======================  ======================

The top level's TopMetal2 straps keep the base's pitch of 100 um a net,
and the revision's feed points are where they cross its TopMetal1 straps
(``signoff/noc_router_ts.power.toml``). The power budget takes 131.2 mW,
33.9 mW above the power recovery revision's, with the SRAMs counted as
sign-off's timer does (49.21 mW, against 72.44 mW by access count). The
top level's clock plan takes the insertion and skew above. The block's
timing views were written one corner a session, and no top-level session
has read them. Neither late change is applied to the revision. It is the
only database that grants guaranteed flits by arrival plus relative
deadline, as the function asks. The base, its late changes and the other
databases count each slack from the cycle in which the flit becomes head
(specification, section 11).

13 Integration trial
====================

``noc_strip`` is a trial top level that reads the base's hand-off views as
a chip would (specification, section 15). It holds the released base as a
hardened block and the pin registers of its partners, one register on each
flit bit, valid and credit wire and each register-port pin, in bands of
about 50 um north, south and west of the block: 4,097.28 by 1,281.42 um,
5.25 mm2. Its recorded whole sign-off passed with the block's Liberty views
(runs 81 and 90, runs/signoff.csv), and a flat run of the strip with the
block's routed netlist compared the views with flat timing (run records
*Integration trial noc_strip* and *Trial top level, second layout*). The
rules below are what the trial did and what a chip must do.

- **Partner registers and their resets.** A partner with registers at the
  top's pins adds a cycle each way, so a sender there keeps K = 9 credits
  back from best effort and shapes guaranteed bursts to at most 23 flits
  (section 3: 4 plus its own cycles). The idle latency at such pins is
  the block's plus 2 cycles (9 in the workload). Valid, credit and
  handshake registers reset through a synchroniser of the partner's own,
  which ``scan_mode`` must bypass with its reset pin, as the block's are:
  otherwise the synchroniser's flops, which are on the chains, clear the
  partner registers in mid-shift. The trial keeps it behind a wrapper
  module of its own (``strip_reset_sync``), as the block keeps its own
  behind ``rtr_reset_sync``, so that crossings, scan order and checks name
  one pair of stages in every partner.
- **Clock.** Balance the partners to the clock-tree path tables of the
  views' clock pins, the port registers' mean arrival from the pin
  (section 4), not to the insertion delay, and check the result flat: the
  trial's flat run put the ``clk`` partners +29.8, +11.6 and +5.8 ps and
  the ``cfg_clk`` partner -3.1, -4.2 and -6.8 ps from the port registers
  at the slow, typical and fast corners (run 90). On global routes the
  partners read 44 ps later against the port registers than on sign-off's
  extraction, so the trial's tree was aimed 44 ps late there. One balance
  buffer with its wire moves the partners' mean by 120 to 135 ps at the
  slow corner, so a balance tolerance under about 65 ps cannot always be
  met.
- **Pins.** Put the top's pins along each partner band in the order of the
  partner registers, on the block's side, so that only the block-side nets
  converge on each pin window. The SDRAM and flash pins share a window of
  about 196 um between the south SRAMs; with the top's pins straight
  outside the block's pins the trial's global route overflowed there (162
  markers, 134% at the tightest), and along the bands it had none (76%).
  No signal pin needs the east edge.
- **Grid.** The trial's TopMetal2 straps run the whole width at the feed
  model of section 2, one a net every 100 um, the first ``VDD`` strap at
  y = 36.34 um from the block's origin and ``VSS`` 50 um north of each,
  each joined by a via array to every TopMetal1 strap of its net that it
  crosses, plus a pair in each long band and the bands' own straps, fed at
  both ends. The places come from the abstract's outline and supply pins
  and this feed model, and the row height from the site, so the top reads
  nothing of the block but its views. The top's drop was 5.88 mV on both
  rails, which with the block's 0.65 and 0.75 mV is 6.5 and 6.6 mV against
  36 mV (run 90).
- **TopMetal2 spacing.** Keep 5 um between TopMetal2 lines where one is
  wider than 5 um and they run side by side for more than 50 um (the
  kit's TM2.bR), straps and rings included. Sign-off's deck does not report
  it, so the trial measures it on its final GDS (``make strip-tm2``). The
  smallest gap is 15 um, between each band's pair of straps.
- **Antenna.** The abstract's pins carry the gate and diffusion areas of
  their nets inside the block, so a top's antenna check sees them. The
  router's own check starts a block pin's antenna at the pin's layer and
  missed a long Metal3 run to a block input that sign-off's check failed
  (ratio 306): check the routed top by sign-off's reading and buffer a
  failing net beside the block's pin.
- **Heavily loaded inputs.** ``bridge_rx_conn[0]`` to ``[3]`` carry 0.22 to
  0.31 pF, most of it 1.2 mm of the block's own wire before its first
  buffer. The views lump that at the pin, so the top's driver reads about
  60 ps slower by the view than flat at the slow corner: setup by the view
  is pessimistic by up to 61 ps and hold on those pins optimistic by up to
  55 ps with a drive-2 driver. Drive them with a drive-8 buffer beside the
  pin (typical and fast then agree within 39 ps), keep 60 ps of hold margin
  on them or time them flat. A later revision of the block would buffer
  them at the pin.
- **Scan.** The trial put its partner flops on the block's chains, ahead
  of each chain's first block flop, links on chains 0 to 6 and the
  register partner on chain 7, so a tester sees eight chains of 1,329 to
  1,331 flops and one of 155.
- **Flat timing.** A top that times the block flat reads the hand-off
  netlist and SPEFs, the block's under its instance path and after the
  top's own, with the block's coupling capacitance kept: without it the
  trial's boundary net of ``dma_rx_credit`` lost 0.015 pF of its 0.053 pF
  inside the block, and weakly driven block outputs read 60 to 90 ps
  early. The block's exceptions go under its instance path.

The trial corrected these notes: the clock target of section 4 (the port
registers' arrival from the pin, which the views now carry), the views and
SPEFs of section 7 (now from sign-off's extraction), the antenna areas of
the abstract, and the rules for heavily loaded inputs above.
