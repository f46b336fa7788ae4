..
   ----------------------------------------------------------------------------
   eco2.rst : best-effort credit reserve on the routed database
   ----------------------------------------------------------------------------

==========================================
Second late change on the routed database
==========================================

1 Change
========

The best-effort credit reserve was made on the routed database of backlog
promotion (``build/noc_router/eco1/6_final.odb``) by ``eco/eco2.tcl``, run
as ``make eco2 THREADS=8``. The logic is the RTL
patch ``eco/eco2_credit_reserve.patch`` mapped by hand, because no tool
computes a functional patch and the grant logic reaches nearly every
register, so cones copied from a new synthesis would not fit the limit.

The script finds its patch points by register name: the target and class
bits of the five offer registers, the D pins of the credit counters, the
address match at the D pin of ``u_crossbar.reserve_hit`` and the register
bus flops. The OR of the units' read data, which synthesis built without the
crossbar, is the first net whose fan-in is exactly the fifteen read-data
registers of that bit. Spare gates within 100 um of their loads are used,
and new cells elsewhere. The eight spare scan flops nearest the credit
counters become the reserve and flag registers and take their names. They
keep their clock leaves and chain positions, and their resets come from the
nearest crossbar or allocator flop whose reset net has room under the
fanout limit of 8.

Only the new cells are legalised, with every other cell locked. The fill
cells that no new cell replaces go back with their own names and places.
The 210 nets whose pins changed lose their wires and are routed again in an
incremental global and detailed route.

2 Timing
========

The first mapping placed each gate at the middle of its inputs and
compared the count with the next value of the reserve, as the first RTL
patch did. Extracted setup then missed by 1.73 ns. The register bus reached
the compares across the strip through weak gates with slews above 1 ns, and
all eight new flops shared one reset buffer (fanout 16). Four changes
brought it back:

- The RTL compares the next count with the reserve register itself, which
  takes the register bus off the path. A grant therefore sees the reserve of
  the cycle before.
- Each gate is placed among the loads that it drives, and the compares
  beside their counters.
- The bus bits, the flags and the offer class bits are buffered, and the
  flag buffers sit beside their flops. With the buffer among the masks the
  sign-off check read -0.086 ns from ``above_reserve[2]`` to
  ``u_allocator.offer[47]``.
- Each new flop takes its reset from a nearby net.

The worst path at sign-off still runs from a flag through its buffer, which
drives 0.42 pF across the allocator, and the mask into the next offer::

   u_crossbar.above_reserve[2]$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)   0.3993    3.0304
   eco2_above_reserve_2/X (sg13g2_buf_8)                        0.2685    3.2989
   eco2_live_enable_0_2/X (sg13g2_or2_2)                        0.6250    3.9238
   eco2_live_target_0_2/X (sg13g2_and2_2)                       0.1715    4.0953

The sign-off figures of both databases are given below.

.. table:: Sign-off timing of the first change and of both

   ==========================  ==========  ==========
   figure                      first       both
   ==========================  ==========  ==========
   setup slack ns              0.525       0.205
   hold slack ns               0.099       0.103
   router violations           0           0
   antenna nets                0           0
   ==========================  ==========  ==========

3 Cells and checks
==================

The frozen check against the first change's DEF gives the figures below.

.. table:: Change against its start

   ======================  =====  =====
   figure                  value  limit
   ======================  =====  =====
   cells added             114    150
   cells removed           36
   cells moved             0
   cells resized           0      1,260
   nets rerouted           303
   ======================  =====  =====

The added cells are 106 new gates and the eight spare flops under their new
names. The removed cells are 28 tie cells of the used spares and the eight
spare flops under their old names. Fourteen spares were used: the eight
flops, three muxes and three inverters.

The routed netlist is equivalent to the RTL with both patches (``make
eco2-equiv``, exit 0 in 5 s). The same netlist
against the RTL without the credit reserve gives exit 1, which shows that
the check sees the change.

The partial sign-off (``make eco2-signoff-partial``, with
``lock,design,bench,equiv,frozen,slack``) is recorded in the table below.

.. table:: Partial sign-off of both changes

   =======  ======  =========================================================
   check    result  note
   =======  ======  =========================================================
   lock     pass
   design   pass    design description ``eco/eco2_design.json``
   bench    pass    twelve runs, 8,533.1 Mb/s on the slowest output
   equiv    pass    scan held off, scan outputs not compared
   frozen   pass    the exceptions cover the renamed spares and their ties
   slack    pass    0.205 ns setup and 0.103 ns hold, worst over modes and
                    corners
   =======  ======  =========================================================

The verdict is SIGNOFF PARTIAL with all six checks passed. An earlier run
failed bench, on sources copied before backlog promotion had a testbench
patch, and slack, before the flag buffers moved beside their flops.

4 Whole sign-off
================

With no other whole run on the machine, the whole sign-off was run on this
database (``make eco2-signoff``, 25 min at 4 threads), and again with ``--record`` (21 min), which wrote this configuration's rows into
``runs/signoff.csv``. The outcome of the first run is given below.

.. table:: Whole sign-off of both changes

   ========================  ======  ====================================================
   check                     result  note
   ========================  ======  ====================================================
   29 checks                 pass    among them gatesim, coverage, mutants, crossings,
                                     ir, drc, lvs, slack and goals (114 cells added,
                                     none moved or resized)
   sdc                       fail    the eight items of the base's pending rows
                                     ``noc_router:sdc:*``, which have no rows under this
                                     configuration's name
   record                    error   ``runs/signoff.csv`` had no rows for
                                     ``noc_router_eco2``
   rebuilt, levels, faults   n/a     nothing of theirs is listed
   ========================  ======  ====================================================

The constraints are the base's, so the sdc items were the base's, open
against the limits as they then stood; the limits were later corrected and
the rows removed (run record *Sign-off at every level*). The second run
passed the same 29 checks and recorded the figures, and its verdict was
SIGNOFF FAIL (not signed off) on sdc alone, since the pending list had no
rows for this configuration then. The power figure is 112.87 mW.

5 Open items
============

- The eight ``sdc`` items, open when this record was written, were closed by
  the corrected limits (run record *Sign-off at every level*).
- The testbench patch applies on top of backlog promotion's testbench
  patch, and must be made again if that patch changes.
- The start database is backlog promotion's as it stood when this change
  was made. A new start needs ``make eco2`` and its checks again.

6 Made again
============

The project's scan check later found that this database broke scan chains 1
and 5, because two shared buffers moved behind the new AND gates with the
functional loads. The script was corrected and the database made again
(commit a54139a). The figures above are those of the first database. Those
of the present one, with 114 cells added, none moved or resized, 309 nets
routed again and +0.263 ns of setup slack, are in the run record *Sign-off
at every level*.
