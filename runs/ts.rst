..
   ----------------------------------------------------------------------------
   ts.rst : the revision with deadlines from arrival, noc_router_ts
   ----------------------------------------------------------------------------

==========================================
Revision noc_router_ts
==========================================

1 RTL and synthesis
===================

The revision sits behind the define ``RTR_ARRIVAL_STAMP`` (parameter
``ARRIVAL_STAMP``) on top of ``RTR_LOW_POWER`` (specification, section 14).
Its logic is a generate block of each queue manager: the stamp memory, the
stamp counter, five slack registers with formed bits for each guaranteed
queue, the taken counts, read pointers and wrap counts, and the two-stage
pipeline of reads in flight. The regulators drop their head slack register
under the define, and the allocator takes the next head's slack from the
second register. With the define at 0, synthesis in scratch folders gave
the released netlists of the base (f3cc79229413), the derivative
(3a0d70bacdba), the grade (83bf9a7507a7), both late changes (17507028933c
and ff2aa6f9cf4e) and the power recovery revision (94c48bca6af0), at
commits fdc4e04 and b877a98 (run 66).

The first synthesis missed its estimate by 1.16 ns, on 1,665 of its 2,000
worst endpoints, all slack registers: the saturating decrement was mapped
to a ripple of inverters and two-input gates, two stages a bit. Writing each
borrow as its own reduction of the lower bits gave the same chain at the
default goal (-1.42 ns), and so did the high effort (-1.18 and -1.50 ns for
the two forms). The speed goal of synthesis, set for the revision alone
(``SYNTH_GOAL``), built the reductions as trees. The counts below are those
of the frozen RTL, commit b877a98.

.. table:: Synthesis of the power recovery revision and the revision (run 66)

   ==================  ============  ============
   count               lp            ts
   ==================  ============  ============
   logic cells         45,358        74,247
   buffers             1,641         4,638
   flops               8,545         11,885
   clock gates         270           270
   macros              15            20
   all cells           47,016        78,907
   cell area, um2      787,798       1,220,402
   SRAM area, um2      1,250,269     1,537,872
   worst slack, ns     -0.940        -0.046
   ==================  ============  ============

The plan estimated about 60,000 logic cells and 1.0 to 1.15 mm2 of cells.
The revision has 74,247 logic cells and 1.22 mm2, because the speed goal
costs about 4% of area over the default goal and each of the 150 slack
registers of an input carries a decrement, a saturation compare and the
held and granted selects. The cell ceiling is 120,000 and the outline goal
allows 6.2 mm2, so both figures stand, and the die comes out at 6.13 mm2.
Equivalence of the synthesized netlist with the RTL took 11 s (``make
ts-equiv``, exit 0).

2 Model of the read-ahead
=========================

``model/read_ahead.m`` holds one queue of 7 slots with its five registers,
reads of three cycles, free arrivals, offers, grants and stamp counter
wraps, and checks order, reads only of written slots, reservation of
registers in flight, one grant a cycle and the wrap counts of each read
(model README, section 7). It passed at 21,112 states in 1 to 2 s, and its
six variants failed as they must. Two findings of the model corrected
section 14.4 of the specification before the testbench was written: the
wrap counts shift after this cycle's read has taken its flit, and a read
counts the wraps at the edges that end its read cycle and the next one,
not the one that ends its formation cycle. The RTL already did both.

3 Testbench copy
================

``rev/ts_tb.patch`` applies the revision's reference model and cases to a
copy of the locked testbench, within the same twelve runs. The model
follows section 14 cycle by cycle. The new cases are listed below with the
run that holds each.

.. table:: Cases of the revision's testbench copy

   =====================================================  ==========  ===================================
   case                                                   run         base RTL
   =====================================================  ==========  ===================================
   eight-flit burst ordered by its own arrival (S2)       review      flits 2 to 7 leave 9 to 59 cycles
                                                                      past their deadline
   counts 0 to 6 with a write and a grant in one cycle,   r_tests     exact compare fails at cycle 6,003
   every position, bypass beside a read in flight (H2)
   rate 1.0 drained from depths 5, 6, 10 and 24 (H1)      r_tests     passes (no read-ahead); fails with
                                                                      four registers, 7 gaps in 24
   deadline written from 200 to 0 with nine flits         r_tests     fails both formation checks
   queued, read-ahead slack to the cycle (H5)
   receiver blocked 131,372 cycles, two inputs, reads     model       compare fails from cycle 142,233
   at and across both wraps (H3)
   router and register-port resets in mid-traffic, an     resets      compare fails at cycle 22,439
   access in the first cycle after each
   the model's six counterexamples                        model,      as above
                                                          r_tests
   =====================================================  ==========  ===================================

The base's review case 2 asserted the slack from becoming head. In the copy
it checks that a lone burst at rate 1/4 leaves four cycles a flit and leads
to the burst case above. Each new check was seen failing once, on the base
RTL, on an RTL copy with four registers or on a model copy with the age or
a wrap miscounted.

4 Floorplan and the two stamp placements
========================================

The outline, rows, channels and the reset tree are given in specification
section 14.8. Two upright placements of the stamp memories were built from
the same netlist and compared at global route by ``make ts-compare
THREADS=8`` (commit cb18c17, run 67, 2 min 52 s), which gave::

   figure                                centre                 edge
   overflow edges, first global route         1                    1
   setup, all endpoints (ns)             +0.521               +0.559
   grant loop (ns)                       +1.162               +1.243
   stamp read (ns)                       +2.069               +1.948
   stamp formation (ns)                  +1.202               +1.601
   offer into allocator (ns)             +1.297               +1.262
   overflow edges, final global route         0                    5
   route stage                         complete  stopped on overflow

Both placements time with margin, and the edge placement is slightly better
on the grant loop and the formation. It was dropped because its final
global route kept five overflowing edges, four of them at x = 2,549 to
2,765 um and y = 208 to 425 um, in front of the SDRAM input's data macro
beside the south channel's mouth, where the stamp memory against the channel
narrows the band. The centre placement routed with no overflow and no
router violation.

.. figure:: ts_placement_centre.png

   Stamp memories on the band's centre line, placement

.. figure:: ts_placement_edge.png

   Stamp memories against their rows' channels, placement

.. figure:: ts_congestion_centre.png

   Congestion of the centre placement, the open router's global route

.. figure:: ts_congestion_edge.png

   Congestion of the edge placement, the open router's global route

The congestion maps come from the open router's own global route of each
clock-tree database, which found no overflow in either, so they show the
shape of the demand only.
