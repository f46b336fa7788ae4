..
   ----------------------------------------------------------------------------
   plan.rst : specification of the noc_router block
   ----------------------------------------------------------------------------

==========================================
Calvert-RTR guaranteed-service router
==========================================

1 Design
========

``noc_router`` is the guaranteed-service network-on-chip router at the centre
of the safety controller's interconnect. It is built in IHP SG13G2 and runs at
133.33 MHz (7.5 ns). It is hardened as one flat level with top module
``noc_router``. It holds 47,597 logic cells at ``NUM_CONN`` = 6 (synthesis of
the frozen RTL) and 15 two-port SRAMs. The first estimate of about 30,000
standard cells is missed at every accepted size, as section 2 explains.

The router joins five credit-based flit links. A flit is 78 bits: 64 data
bits, 8 SEC-DED check bits, a 4-bit connection ID and a 2-bit flit type. Flits
are scheduled one at a time, so flits of different connections may interleave
on an output, and the receiver separates them by connection ID. The flit type
is carried and never interpreted.

Traffic is of two classes. A guaranteed connection has its own queue, a token
bucket that bounds its rate and burst, and a relative deadline; outputs serve
guaranteed flits earliest deadline first. Best-effort connections of one input
share one queue and are served round-robin only when no guaranteed flit is
eligible at that output.

Port indices are the same everywhere (route fields, register map, arrays).

.. table:: Port indices

   =====  ============  ===========================  =========  ===========
   index  prefix        link partner                 pin edge   port budget
   =====  ============  ===========================  =========  ===========
   0      ``cpu_``      lockstep CPU pair            north      3.0 ns
   1      ``dma_``      DMA and safety island        north      3.0 ns
   2      ``sdram_``    SDRAM controller             south      3.75 ns
   3      ``flash_``    flash controller             south      3.75 ns
   4      ``bridge_``   peripheral bridge            south      3.75 ns
   =====  ============  ===========================  =========  ===========

The pins and registers are specified in the *Calvert-RTR interface
specification*. This document gives the function, the pipeline, the
floorplan and the budgets.

2 Sizing
========

The sizing parameter ``NUM_CONN`` is the number of guaranteed connections per
input, planned 8 and accepted from 6 to 12. Each input has 256 slots, one
80-bit SRAM word each. The best-effort queue holds 64 slots and each
guaranteed queue floor(192 / ``NUM_CONN``) slots.

.. table:: Queue sizes by NUM_CONN

   ==========  =====================  ==================
   NUM_CONN    guaranteed queue size  slots used of 256
   ==========  =====================  ==================
   6           32                     256
   8           24                     256
   10          19                     254
   12          16                     256
   ==========  =====================  ==================

``NUM_CONN`` was set at the first synthesis to the value that comes nearest
the estimate of 30,000 logic cells. Every value from 6 to 12 came out above
it, at about 5,600 logic cells a connection, so ``NUM_CONN`` is 6 (47,061
logic cells, run record *First synthesis and size of noc_router*). The
estimate is missed at every accepted size because each connection needs its
own token bucket, deadline and slack registers and a share of every output's
earliest-deadline comparison, and the crossbar, queues and link stages are
fixed at five ports of 78 bits. The planned size is therefore the measured
one, 47,597 logic cells at the frozen RTL. Each guaranteed queue holds 32
slots. Figures elsewhere in this document that depend on the size are given
for 6. Section 2.1 gives each of them at 6 and at 8.

2.1 Figures that depend on NUM_CONN
-----------------------------------

The derivative ``noc_router_c8`` is the same RTL at ``NUM_CONN`` = 8,
selected by the define ``RTR_NUM_CONN`` (6 when it is not set). The figures
and rules that follow ``NUM_CONN`` are given below at both sizes. The
best-effort queue (64 slots, 192 to 255), the connection table of 16
entries, the flit pipeline, the credit loop of 7 cycles and K = 7 are the
same at either size. The layout figures of this document are the base's,
apart from the derivative's outline in section 7.

The queues and the credit window follow the guaranteed queue size S.

.. table:: Queues and credits by NUM_CONN

   ================================================  ==========================  ======  ======
   figure                                            rule                        at 6    at 8
   ================================================  ==========================  ======  ======
   guaranteed queues of an input                     ``NUM_CONN``                6       8
   queues of an input, with best effort              ``NUM_CONN`` + 1            7       9
   guaranteed queue size S, slots                    floor(192 / ``NUM_CONN``)   32      24
   credits held upstream after reset, queues empty   S (section 4.2)             32      24
   largest burst a sender may shape to, flits        S - K (section 4.2)         25      17
   cycles to fill a queue at rate r without credit   about S / r (section 11)    32 / r  24 / r
   ================================================  ==========================  ======  ======

The registers of the interface specification, section 3.2, that follow
``NUM_CONN`` are given below. Offsets at or above 0x020 + 4 x ``NUM_CONN`` up
to 0x07F are unmapped.

.. table:: Registers by NUM_CONN

   ===========================================  ==============================  ==============================
   register or field                            at 6                            at 8
   ===========================================  ==============================  ==============================
   queue registers of input p, 0x020 + 4q       0x020 to 0x037                  0x020 to 0x03F
   queue index of a guaranteed table entry      0 to 5, 6 to 15 refused         0 to 7, 8 to 15 refused
   0x083, guaranteed queue empty flags          bits 5 to 0, reset 0x1_003F     bits 7 to 0, reset 0x1_00FF
   0xE00, identification                        0x52A1_0506                     0x52A1_0508
   ===========================================  ==============================  ==============================

The logic that follows ``NUM_CONN`` is given below, counted from the RTL.

.. table:: Logic by NUM_CONN

   =================================================  ======================================  ======  ======
   item                                               rule                                    at 6    at 8
   =================================================  ======================================  ======  ======
   token buckets of an input                          ``NUM_CONN``                            6       8
   flops of one guaranteed queue                      85 regulator, 27 + w queue manager,     119     118
                                                      1 allocator (w: occupancy count bits)
   flops of all guaranteed queues                     5 x ``NUM_CONN`` queues                 3,570   4,720
   clock gates in all                                 4 a queue, 1 an input                   125     165
   offer register of an input, bits                   31 + ``NUM_CONN``                       37      39
   slack comparators of an input's offer selection    one a pair of heads                     15      28
   deadline comparators of an input's next offer      one a head                              6       8
   head wires from the regulators to the allocator    38 a head (17 slack, 16 deadline,       1,140   1,520
                                                      3 route, 2 ready)
   =================================================  ======================================  ======  ======

The flops of the guaranteed queues account for the whole difference of 1,150
flops between the two sizes. The other 4,975 flops do not depend on
``NUM_CONN``.

Synthesis of the RTL at commit a6ca0cf gives the counts below. The base's
netlist there is the one of release 1.0. Logic cells include the flops and
clock gates, and cells in all add the buffers, 2 tie cells and the 15 SRAMs.

.. table:: Synthesis by NUM_CONN

   ===============================  ============  ============
   figure                           at 6          at 8
   ===============================  ============  ============
   logic cells                      47,597        58,412
   buffers                          2,091         3,205
   flops                            8,545         9,695
   clock gates                      125           165
   cells in all                     49,705        61,634
   standard-cell area, um2          807,614.9     970,656.7
   ===============================  ============  ============

At 8 the testbench's workload run measures the same output throughput
(8,533.1 Mb/s) and idle latency (7 cycles) as at 6, in sign-off's bench
check of ``noc_router_c8``.

3 Units
=======

Every SRAM, clock gate and synchroniser stands behind a wrapper module
(``rtr_sram_2p``, ``rtr_clock_gate``, ``rtr_sync``, ``rtr_reset_sync``).

.. table:: Units

   =================  =====================  ======  ====================================================
   unit               module                 copies  function
   =================  =====================  ======  ====================================================
   input stage        ``rtr_input_stage``    5       link register, ECC check, connection lookup, status
   queue manager      ``rtr_queue_manager``  5       three SRAMs, queue pointers, full flags, credit return
   regulators         ``rtr_regulator``      5       ``NUM_CONN`` token buckets, head slack, queue routes
   allocator          ``rtr_allocator``      1       per-input offer selection, per-output grant
   crossbar           ``rtr_crossbar``       1       5x5 selection, output registers, credit counters
   configuration      ``rtr_config``         1       register port, clock crossing, register bus
   =================  =====================  ======  ====================================================

3.1 Input stage
---------------

The link register captures the rx pins in every cycle in which the router
domain is out of reset. In the next cycle the ECC check computes the (72,64)
syndrome of the flit and the connection table is read with the incoming
connection ID. The flit is forwarded unchanged, apart from its connection ID,
which the table's outgoing ID replaces. The check bits cover only the data, so
the replacement leaves them valid. The ECC check never corrects data.

The code is an extended Hamming code. Data bit *i* (0 to 63) takes the *i*-th
position, counting from 1, among positions 1 to 71 that are not a power of two
(so data bit 0 sits at position 3 and data bit 63 at position 71). Check bit
*k* (0 to 6) is the XOR of the data bits whose position has bit *k* set.
Check bit 7 is the XOR of all 64 data bits and check bits 0 to 6. The
syndrome is the XOR of the received and recomputed check bits 0 to 6, and the
overall parity is the XOR of all 72 received bits.

.. table:: ECC outcome

   ==========  ===============  ==========================================
   syndrome    overall parity   outcome
   ==========  ===============  ==========================================
   zero        even             clean
   any         odd              single error, counted
   non-zero    even             double error, counted
   ==========  ===============  ==========================================

A flit is dropped when its table entry is invalid. A dropped flit sets the
input's sticky drop flag and advances its saturating drop counter, and its
slot is released, so its credit returns (section 4.2).

3.2 Queue manager
-----------------

Each input owns two ``RM_IHPSG13_2P_256x32_c2_bm_bist`` and one
``RM_IHPSG13_2P_256x16_c2_bm_bist`` macro, which together give 80 bits a
slot. The 78-bit flit fills bits 77 to 0 and bits 79 and 78 are written as
zero. Port A writes and port B reads. A slot is read only while it holds a
flit and written only while it is free, so a write and a read never meet on
one address.

Guaranteed queue *q* holds slots *q* x S to *q* x S + S - 1, with S the queue
size of section 2. The best-effort queue holds slots 192 to 255. Each queue
is a ring with a head pointer, a tail pointer and an occupancy count, and
keeps a registered full flag and a registered non-empty flag. The best-effort
queue keeps each flit's output port, looked up at arrival, in a 64-entry array
of 3-bit fields beside its pointers, so that its head's output is known
without a read.

A flit is written in the cycle after its lookup. If its queue is full the
flit is dropped as in section 3.1. This happens only when the upstream sender
breaks the credit rule, because a credited flit always finds a free slot.

The SRAM is read speculatively: in the cycle in which an input's offer is
presented to the allocator, the offered head's slot is read. The read data is
registered in the following cycle by flops beside the macro pins, with no
logic between pins and flops, and is marked valid when the offer was granted.

3.3 Regulators
--------------

Each guaranteed queue has a token bucket and four programmed registers: rate,
burst, relative deadline and output port.

The token count is held in 8.16 fixed point (24 bits). In every cycle the
count becomes

    tokens' = min(tokens + rate - debit, burst)

where the rate is a fraction of a flit a cycle in steps of 1/65536, from 0 to
1.0, the burst is 1 to 255 flits, and debit is 1.0 in a cycle in which the
queue's head is granted, else 0. The sum is formed before the minimum, so a
burst of 1 still allows the full rate. A debit that would take the count below
zero leaves zero. After a reset the count is zero. A change of rate or burst
applies from the cycle after the register write, and a count above a lowered
burst falls to it on the next update. Because the count is clipped at the
burst, a burst of 1 delivers the full rate only where the rate divides one
flit (rate 0.4 at burst 1 delivers one flit in three cycles). A burst of 2 or
more delivers every rate.

A guaranteed head is eligible while its queue is non-empty, its count holds at
least one whole token (tokens >= 1.0), and its output has a credit available
(section 3.5). A flit without tokens waits even when its output is idle.

Each guaranteed head carries its slack to the deadline, a 17-bit signed count.
The slack is loaded with the programmed relative deadline (16 bits, in
cycles) in the cycle in which the flit becomes the head of its queue, falls by
one each cycle, and saturates at its most negative value, so a head that waits
long for tokens never wraps. When a queue with two or more flits is granted,
its next head is known at once and its slack is loaded with the relative
deadline. The deadline therefore counts from a flit's arrival at the router
only when the flit arrives at an empty queue. A flit that arrives behind
others of its queue loses the time that it waits behind them, which misses
the function's rule of arrival time plus relative deadline (section 11).

3.4 Allocator
-------------

Each input offers at most one head a cycle, held in its offer register:
its eligible guaranteed head with the least slack (ties to the lower queue
index), else its best-effort head if that head's output has a credit
available. Each output grants, among the offers to it, the guaranteed one with
the least slack (ties to the lower input index). It serves best-effort offers
round-robin, starting after the input last served, only when no guaranteed
offer to it is present. An output grants only while its credit counter is
above zero.

The grant, the token debit and the withdrawal of the granted head complete in
one cycle, so no head is offered again on a spent token. To keep this loop in
one cycle, each input computes in the offer cycle both its next offer if
granted and its next offer if not, and the grant selects one of the two. The
two differ only in the offered queue, whose next head replaces the granted
one. That next head has slack equal to the relative deadline and is eligible
if the queue held two or more flits, the debited count still holds a token,
and its output passes the credit rule of section 3.5. A flit written in the
cycle in which its queue's last flit is granted becomes head one cycle later.

Eligibility for the offer register uses the token count that the bucket will
hold in the grant cycle, with this cycle's debit and rate applied, and the
non-empty flag of the selection cycle. Heads are ordered by the slack that
each will have in the grant cycle, which the slack register already holds in
the selection cycle. The offer register holds the slack that its head has in
the grant cycle, and the output compares that slack. The round-robin pointer
of every output starts after input 4, so input 0 is served first after reset.

3.5 Crossbar and credit counters
--------------------------------

Each output has a credit counter of 9 bits, which resets to zero, counts the
receiver's credit pulses and falls by one on each grant. The tx credit pin is
registered beside the pins before it reaches the counter. A pulse and a grant
in one cycle leave the count unchanged.

The crossbar sends every input two registered bits per output: *available*
(count after this cycle's updates above zero) and *several* (count above one).
In the offer cycle, an input treats an output as having a credit available if
*several* is set, or if *available* is set and no offer register presently
targets that output. An output that is being offered to will grant in this
cycle and spend one credit, so this rule never lets an input offer a head
whose output has no credit left in the grant cycle. A stalled receiver
therefore holds up only the heads bound for it, until one of their queues
fills (section 11), and an output whose receiver
returns credits slowly costs the other connections of an input no offer slot.

The granted flit's read data reaches the crossbar two cycles after the grant.
Each output selects the input that holds its flit, and its output register,
placed beside its own tx pins, drives the pins in the next cycle.

3.6 Configuration
-----------------

The register port runs on ``cfg_clk``. An access crosses to ``clk`` by a
four-phase request and acknowledge handshake with two-flop synchronisers; the
address, write data and direction cross as held, qualified words. On the
``clk`` side the access is placed on one registered register bus, which every
unit decodes. Each unit answers a fixed number of cycles later with a hit
flag, an error flag and read data, and the configuration block returns the
answer to ``cfg_clk`` as held, qualified words. Every crossing path is local
to the configuration block at the west end.

4 Pipeline, credits and latency
===============================

4.1 Flit pipeline
-----------------

The latency of a flit on an idle, eligible connection, from the cycle its
valid is on the rx pins to the cycle its valid is on the tx pins, is 7
cycles. The table also follows the credit that the flit spent, from its
return by the router to the partner's next flit on that credit, for a partner
with registers at its pins (section 4.2).

.. table:: Flit pipeline and credit loop

   =====  ================================================  ================================================
   cycle  flit                                              its credit
   =====  ================================================  ================================================
   0      on the rx pins, captured by the link register     held in *R*
   1      ECC syndrome and connection lookup, into the      held in *R*
          lookup register
   2      SRAM write and queue update, head visible from    leaves *R* with the write, headroom flags
          cycle 3                                           registered
   3      regulator eligibility and per-input offer         return decided from the headroom flags into
          selection into the offer register                 the ``rx_credit`` register, counted in *R*
   4      output grant, token debit, withdrawal, SRAM       pulse on ``rx_credit``
          read address of the offered head
   5      SRAM access, read data registered beside the      partner counts the pulse, registered at its
          macro                                             pins
   6      crossbar transfer along the strip, selection      partner selects its next flit into its output
          into the output register                          register
   7      output register, beside its own tx pins, drives   partner's next flit on the rx pins, as in
          them                                              cycle 0
   =====  ================================================  ================================================

One cycle of the bound of 8 remains for a crossbar pipeline register, if the
floorplan needs one.

4.2 Credit return
-----------------

An input's 256 slots are split into queues, so one credit can't promise a slot
in any particular queue. The queue manager keeps the reservation *R*: credits
returned to the upstream sender, less flits that have since been written or
dropped. *R* counts the credits that the sender holds, the flits on their way
into the router up to its lookup register, and the returned credits on their
way to the sender from the ``rx_credit`` register on. The router returns a credit (one pulse on
``rx_credit``, at most one a cycle) only while *R* stays at or below the
smallest free space among the input's queues, counting the return. So a
credited flit never finds its queue full, and a full queue throttles its own
link.

Each queue keeps its headroom, its free space less *R*, in a register, with a
registered flag that is set while the headroom is at least one. A flit in the
lookup register leaves *R* in cycle 2, and a written flit takes a slot of its
own queue, so the write raises the headroom of every other queue by one. A
credit is returned in every cycle in which every flag is set, which is every
cycle that the rule allows, and each return lowers every headroom by one.

The credit loop is the router's cycles 0 to 4 plus the partner's own cycles
from the pulse on its pins to its next flit on the rx pins. A partner with
registers at its pins, as the port budgets assume, takes three (cycles 5 to
7), so the loop is 7 cycles. With empty queues the window is the guaranteed
queue size (32 at ``NUM_CONN`` = 6), which exceeds the loop, so the link
carries one flit a cycle.

One credit wire can't say which class a credit is for, so no rule inside the
router can keep credits for guaranteed flits. Every sender keeps K credits
back from best effort instead (interface specification, section 1). A
best-effort backlog behind a busy output then fills the best-effort queue up
to K free slots and stops there, and the sender keeps K credits for its
guaranteed flits, each returned in cycle 3 after its flit is written. Each of
the K credits carries one flit a loop, so the guaranteed flits get K/7 of the
link. The least K is therefore 7, at which guaranteed rates adding to 1.0 are
carried. With K = 6 the link carries at most 6/7 = 0.857 flits a cycle, so
guaranteed rates adding to more than 0.86 are missed. A partner that takes
*p* cycles from the pulse to its next flit needs K of at least 4 + *p*.

A guaranteed queue that holds more than its size less K flits takes the
window below K. Senders therefore shape each guaranteed connection to its
programmed rate and burst, with the burst at most the queue size less K (25 at
``NUM_CONN`` = 6). A queue can still fill behind a receiver that returns no
credit (section 11).

After the router's synchronised reset ends, the router starts returning
credits four cycles later. Each output's credit counter starts at zero and
counts the receiver's pulses from the end of the router's synchronised reset.
The integration notes require each partner to start returning credits four
cycles after its own reset ends, so that a partner whose reset is released a
cycle earlier or later loses no pulse.

5 Clocks, resets and modes
==========================

5.1 Clocks
----------

.. table:: Clocks

   ===========  ===========  =============  ===============================================
   clock        func         shift          registers
   ===========  ===========  =============  ===============================================
   ``clk``      7.5 ns       40 ns          all flit logic and every configuration register
   ``cfg_clk``  20 ns        40 ns          register-port request and response registers
   ===========  ===========  =============  ===============================================

``clk`` and ``cfg_clk`` are asynchronous.

The power recovery revision (section 13) adds 145 clock gates on ``clk``
with the parameter ``LOW_POWER`` set. They gate registers that only the
register bus or a rare event writes, and the queue tail pointers. The base,
its late changes, the derivative and the grade build none of them. Each
gate is an ``rtr_clock_gate`` (``sg13g2_slgcp_1``) with ``scan_mode`` as its
test enable, and every flop behind it stays in the scan chains. A gated
register loads on every edge of its gated clock and has no enable in its
data path, so a fault of the enable is seen at the ports. The gates are
listed below.

.. table:: Clock gates of the power recovery revision

   ==================================  ================  =====  =================================================
   registers                           gates             flops  enable
   ==================================  ================  =====  =================================================
   lookup entry *e* (13 bits)          16 an input, 80   1,040  ``table_write`` with table offset bits 3 to 0
                                                                equal to *e*
   drop counter and its sticky flag    1 an input, 5     85     ``drops_write`` or ``drop_event`` (lookup of an
                                                                invalid entry, or a write into a full queue)
   single-error counter                1 an input, 5     80     ``single_write`` or ``single_error_q``
   double-error counter                1 an input, 5     80     ``double_write`` or ``double_error_q``
   response registers (34 bits)        3 an input, 15    510    ``bus.valid`` or ``rsp.hit``
   guaranteed queue tail pointers      6 an input, 30    240    ``g_write[q]``, the write of queue *q*
   best-effort queue tail pointer      1 an input, 5     30     ``be_write``
   all                                 145               2,065
   ==================================  ================  =====  =================================================

A lookup entry of an input stage holds the valid, guaranteed, queue,
best-effort port and outgoing ID fields. Each input has response registers
(hit, error and 32-bit read data) in its input stage, queue manager and
regulators. A response register is all zero unless it holds a hit, and it
is clocked on every bus cycle and on the cycle that clears a hit, so it
holds the base's value in every cycle.

Every enable is a register or one decode of registered signals: the
registered bus (valid, port, table offset, write and the check of refused
values on the write data), the lookup registers and each queue's registered
full flag. None comes from the grant loop, because a gate's enable must
settle before the gate's own clock edge, which comes earlier than its
flops'.

5.2 Resets
----------

Each domain has its own reset synchroniser (``rtr_reset_sync``, asynchronous
assertion, release after two clock edges). In ``scan_mode`` the synchronised
resets are bypassed by ``rst_n`` and ``cfg_rst_n``.

A router reset (``rst_n``) alone clears every queue, credit counter, token
count, status counter and configuration register. No flit port accepts a flit
and no credit is returned while the router domain is in reset. The register
port holds ``cfg_ack`` low and answers no request until the router domain is
out of reset. A request that is pending during a router reset, or made in
the first cycle after it, is served once the router domain is out of reset.
``cfg_ack`` and ``cfg_rdata`` are registers of ``cfg_clk`` reset only by
``cfg_rst_n``; the router reset reaches them as a synchronised level, so
``cfg_ack`` falls at a ``cfg_clk`` edge and ``cfg_rdata`` stays whole while
``cfg_ack`` is high. An access cut by a router reset is not acknowledged. An
access whose acknowledge had already entered the ``cfg_clk`` side's
synchroniser when the router reset was asserted may still be acknowledged, at
most two ``cfg_clk`` edges into the reset. It had completed on the ``clk``
side, and its response words on that side have no reset, so the data is
whole. From the third ``cfg_clk`` edge of a router reset until the reset has
ended, ``cfg_ack`` stays low.

A register-port reset (``cfg_rst_n``) alone aborts the access in progress
without writing any configuration register that the access had not already
written, clears ``cfg_ack``, ``cfg_rdata`` and ``cfg_error``, and leaves flit
traffic running. The ``clk`` side sees the aborted request withdrawn within
the minimum reset length, so the port is idle on both sides when the reset
ends.

The first transfer after a reset is given in edges of each clock. K1, K2 and
so on are the rising ``clk`` edges after ``rst_n`` rises, and C1, C2 and so on
the rising ``cfg_clk`` edges after ``cfg_rst_n`` rises. Each synchroniser
releases its domain at its second edge (K2, C2). D1 is the first rising
``cfg_clk`` edge after K2 at which the register-port domain is out of reset
(after C2), so D1 is C3 for a register-port reset alone. A reset that rises
inside the recovery window of its first edge may be released one edge later,
which moves that domain's edges by one.

.. table:: First transfer after a reset

   ==================  ===========================================  ================================================
   port                first transfer                               earlier request
   ==================  ===========================================  ================================================
   ``P_rx`` flits      ``P_rx_valid`` is first sampled at K3. The   a valid at K2 or before is ignored, neither
                       first credit pulse is on ``P_rx_credit``     written nor counted; a valid from K3 without a
                       from K6 to K7. A sender that drives its      credit breaks the credit rule (section 3.2)
                       flit from the edge that samples the pulse
                       (K7) has it sampled at K8, and one with
                       registers at its pins (section 4.2) at K10
   ``P_tx_credit``     the first pulse counted is the one sampled   a pulse sampled at K2 or before is lost
                       at K3
   ``P_tx`` flits      a flit can leave once a pulse has been       none, the queues are empty
                       counted and a flit has passed the pipeline
   register port       a request is first taken at D3, and the      a request raised during either reset, or cut by
                       access then runs as in the interface         a router reset, and held is taken at D3; one
                       specification, section 3.1                   already acknowledged before a router reset is
                                                                    not taken again, but one still held through a
                                                                    register-port reset is
   ==================  ===========================================  ================================================

A router reset also clears every connection table, so a flit taken before
software has written its entry again is dropped and counted like any flit
with an invalid entry (section 3.1). A register-port reset alone leaves the
flit ports running, so only the register port's row applies to it, with D3
equal to C5. With both resets, D1 follows the later of the two releases.

.. table:: Minimum reset lengths

   ==============  =====================  ============================================
   reset           minimum low time       reason
   ==============  =====================  ============================================
   ``rst_n``       4 ``cfg_clk`` periods  the router reset must reach the ``cfg_clk``
                   (80 ns)                side's two-flop synchroniser and clear it
   ``cfg_rst_n``   4 ``cfg_clk`` periods  the withdrawn request must cross to ``clk``
                   (80 ns)                through its synchroniser
   ==============  =====================  ============================================

Both resets may be asserted at any time, together or apart. The flit link
partners are reset with the router domain, never alone. A partner may leave
reset one cycle before or after the router. A partner reset alone leaves the
router's count of that link's credits wrong until the next router reset,
because the router can't tell which credits the partner lost.

5.3 Modes
---------

Two modes are signed off. In ``func``, ``scan_mode`` and ``scan_en`` are 0.
In ``shift`` both are 1, and both clocks run at 25 MHz (40 ns). In
``scan_mode`` clock gates are forced on through their test enable. Scan
chains are kept within one clock domain: chains 0 to 6 on ``clk`` and chain 7
on ``cfg_clk``, balanced at stitching. No chain ends on a synchroniser's first
stage. Until stitching, the RTL ties ``scan_out`` low.

Clock gating (``rtr_clock_gate``) is applied to the queue registers and to the
regulators' programmed registers, each gate enabled by its write.

6 Memories and clocking of the SRAMs
====================================

The BIST inputs are tied inactive, the bit masks tied to write every bit, and
``A_DLY`` and ``B_DLY`` tied to 1. The SRAM clock pins are hung on an earlier
tap of the clock tree than their registers. That one skew serves both the
5.25 ns read path and the hold requirement of the SRAM inputs (up to 1.04 ns
on ``A_DIN`` and 0.97 ns on the address at the slow corner). The advance is
set from the first clock tree, at about 0.9 ns at the slow corner, and
checked against the write setup (``A_WEN`` up to 0.85 ns).

7 Floorplan and power
=====================

The outline is a 3.5:1 rectangle at 46% starting utilisation (macros and
cells over the core), derived from the first synthesis and frozen at RTL
freeze. The macros are arranged by the data flow. The CPU and DMA SRAMs stand
along the north edge, CPU to the west, with their pins facing south. The
flash and SDRAM SRAMs stand along the south edge, flash to the west, mirrored
so that their pins face north. The bridge SRAMs stand upright at the east end
of the central band, pins facing west. Each long edge keeps at least 225 um
free of macros for the pin channels; where the outline leaves less, the
256x16 macros stand upright in the band. The central band holds the logic,
with the allocator and crossbar at its middle. Each port's link and output
registers lie beside its own pins. The configuration block lies at the west
end beside its pins. The clock enters on the west edge and runs as a trunk
along the band to its middle, where a balanced tree starts.

The RTL was frozen at commit de58087. Its synthesized netlist (807,907 um2 of
standard cells and 1,250,269 um2 of SRAM) gives the outline below, at a
starting utilisation of 46.00%. Later RTL changes need a reason from a
report, a review or a failing test.

.. table:: Outline at RTL freeze

   ========  ======================  ================
   outline   width x height um       area um2
   ========  ======================  ================
   die       4,008.48 x 1,145.34     4,591,072
   core      3,985.44 x 1,122.66     4,474,294
   ========  ======================  ================

The derivative ``noc_router_c8`` takes the same rule from its own first
synthesis at ``NUM_CONN`` = 8 (970,998 um2 of cells with the tie cells, and
the same SRAMs). Its outline is frozen as 309 rows of 8,613 sites in its
layout settings and given below. The arrangement, the pin edges, the grid
and its pitch are the base's, scaled to the longer core. The north edge
keeps 442.7 um free for the CPU and DMA pins, and the south edge 295.1 um
for flash and SDRAM and 147.6 um for the bridge pins.

.. table:: Outline of the derivative

   ========  ======================  ================
   outline   width x height um       area um2
   ========  ======================  ================
   die       4,157.28 x 1,190.70     4,950,073
   core      4,134.24 x 1,168.02     4,828,875
   ========  ======================  ================

The grid uses Metal5 and TopMetal1. TopMetal1 straps run north to south over
the block and are its supply pins. Metal5 straps cross the SRAMs to reach
their Metal4 supply pins. The central band keeps Metal5 free for signals,
apart from via stacks. Static IR drop is held to 3% a rail.

8 Budgets
=========

The grant loop's budget at the slow corner is given below.

.. table:: Grant loop budget

   ==========================================  =====
   item                                        ns
   ==========================================  =====
   period                                      7.50
   setup uncertainty                           0.23
   OCV (5% of the path)                        0.35
   clock-to-output and setup of the flops      0.60
   offer wire to the allocator, 1.9 mm         0.70
   output EDF compare, credit check, grant     1.80
   grant wire back, 1.9 mm                     0.70
   next-offer selection, token debit enable    1.20
   margin                                      1.92
   ==========================================  =====

The SRAM read path uses 5.25 ns of clock-to-output, plus derate, setup and
uncertainty, about 6.0 ns, against 7.5 ns and the SRAM clock advance.

9 Late changes
==============

Two ECOs follow the routed base. Backlog promotion makes a guaranteed head
whose queue is full eligible without tokens. A queue counts as full while its
registered full flag is set in the selection cycle, so the next head that
replaces a granted one is not promoted in that cycle. The best-effort credit
reserve lets an output send best-effort flits only while its credit count is
above a programmed 3-bit value (reset value 2). The base keeps the registered
full flags, the debit that stops at zero, spare cells in the allocator,
regulators, crossbar and configuration block, and the reserved register
address of the credit-reserve field, which reads zero in the base.

The best-effort credit reserve leaves each output a reserve of credits for
guaranteed flits. The reserve is the value of register 0xE01 (bits 2 to 0,
reset value 2). In every cycle the crossbar registers, for each output, a
flag that is set when the output's count after this cycle's updates is above
the reserve as the register holds it in this cycle. An output takes a
best-effort offer into its grant only while its flag is set, so it grants a
best-effort flit only while its count is above the reserve of the cycle
before. A best-effort offer to an output whose flag is clear is treated as
absent. It is not granted, does not move the round-robin pointer, and does
not count as targeting that output in the credit rule of section 3.5.
Guaranteed offers are granted down to the last credit as before. The offer
selection does not use the reserve, because an input offers its best-effort
head only when it has no eligible guaranteed head and selects again in every
cycle, so a refused head takes no offer slot that a guaranteed head could
use. With a reserve of 0 the router behaves as without it. A write of the
reserve applies to grants from the second cycle after its register-bus
cycle, which is before ``cfg_ack`` rises.

Backlog promotion was applied to the routed base as a script on its
database. It added 32 cells and used 6 spare gates, moved or resized no
placed cell, and rerouted 171 nets (run record *ECO 1, backlog promotion*).
The credit reserve was then applied to that database. It added 114 cells,
among them 8 spare flops on their existing clock leaves and chains, moved or
resized no placed cell, and rerouted 303 nets. One AND level is added at the
grant, and setup slack at sign-off falls from +0.525 ns to +0.263 ns.

9.1 Backlog promotion in metal
------------------------------

The base is the database to integrate while backlog promotion awaits the
safety-case review. Backlog promotion is also built as a change in metal
alone on the release 1.0 base (``noc_router_eco1_metal``), so that it can
still be taken once the base layers are committed. It keeps every cell of the
base in its place, fill included, and changes wires and vias on Metal1 to
Metal5 only. The RTL and the testbench are those of the placement change.

Each of the base's eight spare regions holds 20 spare gates (4 each of
nand2, nor2, inv, mux2 and a21o, all of drive 2) and 4 spare scan flops
(``sg13g2_sdfrbpq_1``) on the ungated clock and in the chains. They are
placed on a 12 um grid around the centroid of the region's logic, and every
gate input is tied low by a tie cell of its own. The centres of the placed
spares are given below.

.. table:: Spare regions of the base

   ============  ========  ========
   region        x, um     y, um
   ============  ========  ========
   allocator     1,863     563
   regulator 0   882       733
   regulator 1   2,215     709
   regulator 2   1,793     516
   regulator 3   948       414
   regulator 4   2,590     554
   crossbar      2,076     520
   config        333       595
   ============  ========  ========

The change has one patch gate for each of the 30 guaranteed queues. Each
sits at an input of the gate that drives the queue's ready bit or
eligibility term, on the input that carries the token term alone, so that
it is off the late path of the grant loop and every use of the ready bit
sees it. For one queue (input 0, queue 2) synthesis folded the term into
two gates, and the patch gate sits on the net that both of them AND with
the term. The patch ORs the full flag into that input (8 inverted ready bits
and one term), clears the input while the queue is full (20 queues), or ORs
the full and non-empty flags into the OR input of the ready bit's a21o (one
queue). Where a gate needs the inverted full flag, a spare inverter makes
it. The change uses 40 spares (16 a21o, 14 mux2 and 10 inverters), adds,
removes, moves and resizes no cell, and routes 183 nets again. The mask
list is Metal1 to Metal5 and Via1 to Via4. Setup slack at sign-off is +0.643
ns, against +0.635 ns in the base. The clock's cells and wires are the
base's, and the coupling of the new wires puts its mean insertion 3.9 ps
later at the slow corner.

The credit reserve can't be made in metal on this base. It took 112 gates
(106 new cells and 6 spares) and 8 spare flops near the crossbar's credit
counters, the allocator's offer registers and the register port, where the
crossbar and configuration regions hold 40 spare gates and 8 spare flops,
and none of the and2, or2, or4, xor2, xnor2 or buffer kinds that its mapping
used (31 and2, 25 or2, 10 or4, 10 mux2, 5 xor2, 5 xnor2, 3 a21o and 17
buffers of drive 4 and 8, besides 3 mux2 and 3 inverters taken from the
spares). A base revision that is to take it in metal needs, in a region of
its own beside the credit counters and the offer registers, about 130 spare
gates of those kinds (about 35 and2, 30 or2, 12 or4, 15 mux2, 6 each of xor2
and xnor2, 8 a21o and 8 inverters), 20 buffers of drive 4 to 8 for the
flags that cross the allocator, and 12 spare scan flops on the ungated
clock, which leaves a margin of about a sixth on the count that the change
took.

10 Protocol models
==================

The credit link and the grant loop are model-checked in Murphi (``make
model``). The models are described, with their sizes, run times and what they
leave out, in ``model/README.rst``. Both pass at the rules stated above.

.. table:: Models and what they check

   ================  ======================================================  ====================================
   model             scope                                                   properties
   ================  ======================================================  ====================================
   ``credit_link``   one sender, the input's credit return with *R*, one     credits conserved, no flit without
                     output counter and its receiver, link registers,        a credit or to a full queue, order,
                     resets of the router domain with its partners           no deadlock
   ``grant_loop``    two inputs, two outputs, two guaranteed queues and      no debit below one token, no offer
                     best effort per input, tokens in quarter flits, the     or grant without credit, no loss or
                     offer registers, options A and B, credit rule, EDF      duplication, order, bounded wait
                     and round robin, cycle by cycle                         with prompt receivers
   ================  ======================================================  ====================================

The models leave out ECC, table contents and outgoing IDs, the SRAM data
path, register writes, resets in the grant loop, and the full sizes (five
ports, ``NUM_CONN`` queues, 8.16 tokens and 17-bit slack). The bounded wait
is checked with receivers that return credits at once. With stalling
receivers only the safety properties are checked. Each counterexample of a
deliberately broken rule, and each finding below, is a bench case
(``tests/cases/model_counterexamples.rst``, run ``test=model``).

.. table:: Findings of the models

   ==================================================  =================================================
   finding                                             outcome
   ==================================================  =================================================
   the next head after a grant must pass the credit    stated in section 3.4, and in the RTL from the
   rule, or it is offered to an output whose last      first version
   credit the grant has just spent
   a partner reset alone breaks the credit count of    stated in section 5.2 and the integration notes
   its link until the next router reset
   saturated slack makes the tie rule a fixed          listed in section 11
   priority
   a best-effort head without credit holds up every    listed in section 11
   best-effort flit of its input
   ==================================================  =================================================

11 Known limitations
====================

These cases are open and are listed in the design review table.

- With senders that follow the link rules (interface specification, section
  1), a best-effort backlog takes an input's credit window down to K and no
  lower, so the guaranteed connections of that input keep K credits. A sender
  that breaks the rules can still fill the best-effort queue and close the
  window, but only its own input's, because each input's window depends on
  its own queues alone.
- A guaranteed queue that fills still closes its input's window. It fills when
  its receiver returns no credit for longer than the queue takes to fill
  (about 32 / *r* cycles at a rate of *r* flits a cycle, once the output's
  credits are spent), or when its sender breaks its shaping. The other
  connections of that input then stall too, so the rule of section 3.5 that a
  stalled receiver holds up only the heads bound for it holds only until that
  queue fills. Keeping them running needs a credit for each queue, which is a
  change of the link protocol.
- The router's own outputs do not meet the sender rule towards another
  ``noc_router``. Against such a receiver an output's loop is 10 cycles. The
  receiver's pulse in cycle 4 is counted in cycle 5, and the next flit passes
  the stages of cycles 3 to 7 of section 4.1 in cycles 6 to 10. The credit
  reserve of the second late change is a 3-bit field of at most 7 (reset
  value 2), and the base has none. Guaranteed flits through that output
  therefore get at most 7/10 of the link (2/10 at the reset value) while the
  receiver's best-effort queue is blocked. Cascaded routers would need a
  wider field.
- The base misses the function's rule that each guaranteed head carries its
  arrival time plus the relative deadline, because its slack counts from the
  cycle in which the flit becomes head (section 3.3). Flits of two inputs
  with one deadline are therefore not ordered by arrival. In the testbench's
  case ``review_arrival_order``, ten SDRAM flits that arrive 60 cycles ahead
  of ten CPU flits alternate with them on the DMA output once its receiver
  returns credits. The bench run ``review`` fails on the base, both late
  changes, backlog promotion in metal, the derivative, the grade and the
  power recovery revision, and the pending list holds it for each. Their coverage and mutant checks,
  which need every run to pass, are not judged while it fails.
- Counting from arrival needs the arrival time of every queued flit. A queue
  of 32 holds 31 flits behind its head, and each needs a stamp as wide as the
  16-bit relative deadline to give its exact slack when it becomes head,
  2,976 bits an input. The 78-bit flit leaves 2 bits of the 80-bit SRAM word
  free, so 14 bits of each of the 930 queued flits would stand in flip-flops
  (13,020 of them), more than the 12,403 cells left under the ceiling of
  60,000 before any write enable, read multiplexer or read-ahead. Even a
  code that packs the sorted stamps of one queue into the fewest bits needs
  414 bits for 31 arrivals spread over the slack's range of 131,072 cycles,
  so 10,570 flip-flops beyond the spare SRAM bits, which leaves 1,833 cells
  for its coder and every read and write. The base therefore keeps this
  miss. The revision with deadlines from arrival
  (section 14) meets the rule with a fourth SRAM at each input and a ceiling
  of its own.
- Slack saturates at -65,536. Two heads that both wait that long for one
  output are ordered by the tie rule, so the lower input wins every credit
  until its queue drains. This needs a receiver that returns no credit for
  more than 65,536 cycles.
- The best-effort queue of an input is one FIFO. A best-effort head whose
  output has no credit holds up every best-effort flit of that input. The
  rule that a stalled receiver holds up only the heads bound for it holds for
  guaranteed queues until one fills.

12 Speed grade at 150 MHz
=========================

``noc_router_f150`` is the router for the faster part of the controller,
whose SDRAM controller core and router run at 150 MHz (6.667 ns), so that
memory traffic still crosses no clock domain. It drops into the base's slot
in the chip: the RTL at ``NUM_CONN`` = 6, the 15 SRAMs and their places, the
ports with their pin places, layers and order, the outline of 4,008.48 by
1,145.34 um, the grid and the layers are the base's, and its sign-off holds
the ports, pins, pin order, outline and the TopMetal1 straps to the base's
routed database. Its synthesis, placement, clock tree and routing are its
own, at its own period.

The targets that differ from the base's, or that the period changes, are
given below. Every other target is the base's.

.. table:: Targets of the speed grade

   ===============================================  ==================================
   target                                           value
   ===============================================  ==================================
   ``clk`` period                                   6.667 ns (150 MHz)
   setup and hold uncertainty of ``clk``            0.225 ns and 0.05 ns, as the base
   ``cfg_clk`` and scan shift                       20 ns with 0.6 ns, 40 ns, as the base
   port budgets, absolute                           3.0 ns CPU and DMA, 3.75 ns SDRAM,
                                                    flash and bridge, 9 ns register
                                                    port, as the base
   crossings and asynchronous resets                at most 6.667 ns, both modes
   output payload                                   one flit a cycle, 9,600 Mb/s; the
                                                    goal is at least 9,562 Mb/s
   idle latency                                     at most 8 cycles
   cells                                            at most 60,000
   static drop                                      at most 3% a rail, at the base's
                                                    feed points
   ===============================================  ==================================

The port budgets are the neighbours' absolute delays, so the router's share
of each port path shrinks by the whole 0.833 ns. The testbench is the
base's, run with the router clock at 20/3 ns so that three router periods
make one ``cfg_clk`` period. Its workload figure counts flits a cycle and is
printed at 133.33 MHz, so the grade's goal scales it by 7.5 ns over the
signed-off period.

12.1 Budgets
------------

The grant loop's budget at the slow corner is given below beside the
base's. Its items are those of section 8, and the wire along the strip keeps
its budget, so the margin takes the whole 0.833 ns.

.. table:: Grant loop budget of the grade

   ==========================================  ======  ======
   item                                        base    grade
   ==========================================  ======  ======
   period                                      7.50    6.67
   setup uncertainty                           0.23    0.23
   OCV (5% of the path)                        0.35    0.35
   clock-to-output and setup of the flops      0.60    0.60
   offer wire to the allocator, 1.9 mm         0.70    0.70
   output EDF compare, credit check, grant     1.80    1.80
   grant wire back, 1.9 mm                     0.70    0.70
   next-offer selection, token debit enable    1.20    1.20
   margin                                      1.92    1.09
   ==========================================  ======  ======

The SRAM read path uses 5.25 ns of clock-to-output, plus derate, setup and
uncertainty, about 6.0 ns, against 6.667 ns and the SRAM clock advance of
about 0.9 ns at the slow corner, which the grade's tree keeps.

12.2 Implementation
-------------------

The RTL is the frozen RTL, and no part of the grade needs a change of it.
Synthesis runs at the grade's period and builds the 17-bit token sums of the
regulators for speed, where the base's are built small. The layout settings
(``flow/noc_router_f150.tcl``) add to the base's the following:

- the cell Liberty that sign-off reads and the technology LEF's via
  resistance in every stage;
- a setup margin of 0.10 ns in every repair, because sign-off extracts about
  12% more capacitance at the slow corner than the stages estimate, and a
  second repair to that margin on the final global routes, which can
  lengthen late nets that the first repair sized;
- drive 4 for buffers and inverters behind tie cells whose nets span more
  than 400 um, because the timer gives constant nets no slew;
- two sites of padding beside the crossbar and allocator fields' AND-OR
  cells, and a Metal3 adjustment of 0.40 in place of 0.45, against single
  overflowed Metal3 edges at the middle and in the south pin channel;
- the base's rows and sites, and the base's pin places read from its
  floorplan.

The register bus leaves the register port at the west end, and its wire to
the regulators of the far inputs takes 0.7 to 0.85 ns at the slow corner. A
register stage beside each input, behind a define, was built and tried. It
raised the bus paths but not the worst slack, which the repair on the final
routes reached without it, so the grade keeps the base's register port
timing (run record *Speed grade noc_router_f150*, section 4).

The grade takes neither late change, and keeps no margin for a patch of its
routed database. A change approved for the grade enters its RTL and a new
layout. The figures of the grade against the base's are in the integration
notes, section 10.

13 Power recovery revision
==========================

``noc_router_lp`` is the router for a chip that keeps the base's slot,
clocks and function but gives the block a smaller power budget. It is the
base's RTL at ``NUM_CONN`` = 6 with the define ``RTR_LOW_POWER`` set to 1,
which sets the parameter ``LOW_POWER`` of ``noc_router`` (0 by default) and
passes it to the input stages, queue managers and regulators. It drops into
the base's slot in the chip. The outline of 4,008.48 by 1,145.34 um, the 15
SRAMs and their places, the ports with their pin places and order, the grid
and the layers are the base's, and its sign-off holds the ports, pins, pin
order, outline and TopMetal1 straps to the base's routed database of
release 1.0. Its synthesis, placement, clock tree and routing are its own.

Every timing target is the base's, and the revision is timed with the
base's constraints (``constraints/func.sdc`` and ``constraints/shift.sdc``).
The targets below are the new power target and those that hold the
revision to the base's slot.

.. table:: Targets of the power recovery revision

   ===============================================  ==========================================
   target                                           value
   ===============================================  ==========================================
   workload power, typical corner                   at most 101.8 mW, 10% below the base's
                                                    113.1 mW, by sign-off's power check on
                                                    the workload run of the base's testbench
   cells                                            at most 60,000, as the base
   static drop                                      at most 3% a rail, at the base's feed
                                                    points
   held to the base's routed database               ports, pins, pin order, outline and
                                                    TopMetal1
   ===============================================  ==========================================

13.1 Where the base's power goes
--------------------------------

Sign-off's power check of the base in the release 1.3 clean rebuild (run
48, workload run, typical corner) gives 113.1 mW. It is split below by cell
class and, for the flops, by the register that each flop holds (run record
*Power recovery revision noc_router_lp*, section 1).

.. table:: Workload power of the base by group (release 1.3, typical)

   ================================================  =======  ======
   group                                             count    mW
   ================================================  =======  ======
   SRAMs                                                  15   47.85
   clock tree buffers and inverters                    1,579   16.09
   clock gates                                           125    0.27
   other logic                                        49,012    8.52
   flops, lookup entries                               1,040    5.82
   flops, response registers                             510    2.93
   flops, error and drop counters                        245    1.40
   flops, queue tail pointers                            270    1.47
   flops, head pointers and counts                       590    3.28
   flops, headroom counts                                280    1.51
   flops, token counts                                   720    4.25
   flops, slacks                                         510    2.75
   flops, data path                                    1,560   12.21
   flops, spare                                           32    0.19
   flops, rest (``cfg_clk`` side included)               540    2.99
   flops behind gates, programmed fields               1,320    0.05
   flops behind gates, best-effort port array            960    1.54
   fill, antenna and tie cells                       167,644    0.00
   all                                               226,952  113.11
   ================================================  =======  ======

Nearly all of a flop's power is the internal power of its clock pin. A flop
clocked on every cycle takes about 6.2 uW, and one behind a closed gate
about 0.04 uW. The lookup entries, response
registers and error and drop counters (1,795 flops, 10.15 mW) are written
only by the register bus or by a rare event, and the workload makes all its
register accesses before its first flit. The queue tail pointers (270
flops, 1.47 mW) change only when their queue is written.

13.2 Clock gates
----------------

The revision adds the 145 clock gates of section 5.1 on 2,065 flops, which
take 11.62 mW in the base. The block then has 270 clock gates. Head
pointers, counts, headroom counts, token counts and slacks stay
free-running. They change on grants and arrivals, so a gate could only
cover them with an enable that holds in every cycle in which the register
could change, and each such enable would need a proof or an assertion. These
gates and the revision's own clock tree reached the target (section 13.3),
so no covering enable was built and none needs a proof or an assertion.

With the define at its default of 0 the synthesized netlists are the
released ones: base f3cc79229413, derivative 3a0d70bacdba, grade
83bf9a7507a7 and the two late changes 17507028933c and ff2aa6f9cf4e
(synthesis at commit 752caed). The base's testbench passes unchanged on the
revision, 12 of 12 runs in each simulator (``make lp-bench`` and ``make
lp-bench-four-state``), because the gates change no port behaviour.

13.3 Power of the revision
--------------------------

Sign-off's power of the revision by group is given below beside the base's,
from its power check on the same workload run at the typical corner.

.. table:: Workload power of the base and the revision by class (typical)

   =============================  ==========  =======  ==============  ===========  =============
   class                          base count  base mW  revision count  revision mW  difference mW
   =============================  ==========  =======  ==============  ===========  =============
   SRAMs                                  15    47.85              15        47.83          -0.02
   flops behind clock gates            2,280     1.59           4,345         1.85          +0.26
   free-running flops on clk           6,224    38.64           4,159        26.98         -11.66
   free-running flops on cfg_clk          73     0.15              73         0.15          -0.00
   clock tree, free-running            1,086    15.54           1,038        10.67          -4.88
   clock tree behind gates               493     0.55             901         0.65          +0.10
   clock gates                           125     0.27             270         0.60          +0.33
   other logic                        49,012     8.52          47,615         8.51          -0.00
   fill, antenna and tie cells       167,644     0.00         165,273         0.00          +0.00
   total                             226,952   113.11         223,689        97.25         -15.86
   =============================  ==========  =======  ==============  ===========  =============

The revision takes 97.25 mW (run 63), 15.86 mW below the base and 4.55 mW
below its target. The four gated register groups fell from 11.62 to
0.27 mW, and the free-running clock tree from 15.54 to 10.67 mW, because it
drives 2,065 fewer registers and its leaves aim at a slower slew. The 145
new gates and the tree behind all gates take 0.43 mW more. The split by
register group is in the run record *Power recovery revision
noc_router_lp*, section 5.

13.4 Power of the SRAMs
-----------------------

Sign-off's SRAM figure is not the access count times the kit's energies.
The macros' Liberty puts the access energy on the clock pins, in tables
that hold when a port's enables are high (33.45 pJ a write and 26.01 pJ a
read for the 256x32 macro, 18.46 and 14.19 pJ for the 256x16). Each SRAM
port's enables are one net, ``A_MEN`` with ``A_WEN`` on the write port and
``B_MEN`` with ``B_REN`` on the read port, high on 66.3% and 69.7% of the
workload's cycles in the base's release sign-off (run 48). The timer takes
the two enables of a port as independent and multiplies their
probabilities, so sign-off reports 47.85 mW for the 15 macros, where the
access count at the kit's energies gives 68.49 mW
(``scripts/sram_access.py``, which reproduces sign-off's figure from the
same tables with the duties multiplied). A read saved lowers the read
port's probability in both factors, so it is worth 36.12 pJ in sign-off's
figure for the 256x32 macro, against 26.01 pJ in the Liberty. A wrapper
that drove a port's two enables from different nets would change the figure
and not the power, so each port's enables stay one net.

The revision changes no SRAM access, so its SRAM figure is the base's. Its
workload run gives the same duties, and 68.49 mW by the access count
against sign-off's 47.83 mW (run 63).

13.5 Implementation
-------------------

The layout settings (``flow/noc_router_lp.tcl``) add to the base's the
following.

- The cell Liberty that sign-off reads and the technology LEF's via
  resistance in every stage.
- The base's rows and sites (297 rows of 8,303 sites), and the base's pin
  places read from its floorplan.
- A setup margin of 0.10 ns at the slow corner in every repair, as in the
  grade.
- A tie cell beside each of its loads (``tie_beside_loads``), described
  below.
- A slew of 0.13 ns at the clock tree's leaves at the slow corner, in
  place of the library's pace of 0.084 ns, which lets the tree drive its
  sinks with smaller buffers. Sign-off limits the slew at clock pins to
  150 ps at the typical corner, and the revision reaches 93 ps.
- At most eight loads on a clock port (``clock_port_fanout``). At the
  slower aim the tree drove the 11 leaf buffers of ``cfg_clk`` from its
  port, so they are split under two buffers.

Synthesis drives every constant (the reset pins of the 1,234 flops without
a reset, constant D pins and the SRAMs' tie pins) from one tie cell of each
kind. In the flows of the released layouts the timing-driven repair of
global placement buffers those two nets across the die, and
``repair_tie_fanout`` then gives a tie cell only to the first buffers of
each tree. The timer gives a
constant net no slew, so no repair sizes these buffers. The revision holds
the tie nets by ``dont_touch`` through global placement, so that no tree is
built, and ``repair_tie_fanout`` gives each load its own tie cell. The
buffers and inverters behind tie cells on each routed database are given
below. The floorplan check (item ``tie buffers``) counts them, and allows
the released count for a released layout and none for any other.

.. table:: Buffers and inverters behind tie cells

   ====================================  =====  ============================
   database                              count  run
   ====================================  =====  ============================
   base and its late changes             526    released layout, run 48
   derivative                            501    released layout, run 48
   grade, sized up (section 12.2)        539    released layout, run 48
   revision                              0      run 63
   ====================================  =====  ============================

Sizing recovery on paths with slack was budgeted at 0.2 mW, because most of
the power of the cells above drive 1 is the switching of their own nets,
which a smaller cell does not lower. It saved 0.19 mW, but left a driver
over its capacitance limit and two SRAM address pins over their slew limit
at sign-off, and repairing them with a margin overflowed the global route,
so the revision has none.

Idle power is not measured. The testbench's 12 runs all send flits, so no
run without traffic exists, and gating the data path registers by their
valid bit, which only idle cycles would show, waits for a revision that
adds such a run.

The revision takes neither late change. Their patches still apply to its
RTL with line offsets, and both patched testbenches pass with the define
set, 24 of 24 runs (``make lp-eco-benches``).

14 Revision with deadlines from arrival
=======================================

``noc_router_ts`` orders guaranteed flits by their arrival plus the
relative deadline, as the function asks, where the base counts a flit's
slack from the cycle in which it becomes head (review row S2). It is the
power recovery revision of section 13 at ``NUM_CONN`` = 6 with a second
define, ``RTR_ARRIVAL_STAMP`` = 1, which sets the parameter
``ARRIVAL_STAMP`` of ``noc_router`` (0 by default) and passes it to the
queue managers, regulators and allocator. With the define at 0 every
released netlist is unchanged. The revision is its own flat block with its
own outline (section 14.8), and takes neither late change.

The targets are the base's, with those below in place of the base's size
and outline. There is no power target, and the revision's workload power is
recorded beside the power recovery revision's.

.. table:: Targets of the revision

   =========================================  ==========================================
   target                                     value
   =========================================  ==========================================
   clocks, budgets, crossings, resets         the base's, in modes ``func`` and ``shift``
   cells                                      at most 120,000, twice the estimate of
                                              about 60,000 logic cells
   die area                                   5.0 to 6.2 mm2
   output payload, workload run               at least 8,500 Mbit/s
   idle latency of an eligible connection     at most 8 cycles
   static drop                                at most 3% a rail
   =========================================  ==========================================

14.1 Slack rule
---------------

A guaranteed flit's write cycle *w* is the cycle in which it is written
into its queue, which is the cycle after its lookup. Its slack in cycle
*t* > *w* is

    slack(t) = max(D - (t - w - 1), -65536)

where *D* is the relative deadline of its queue in force in the flit's
formation cycle, defined in section 14.2. The slack is a 17-bit signed
count, as in the base, and saturates at its most negative value. A flit
written into an empty queue, or into a queue whose last flit is granted in
the same cycle, is formed in its write cycle and has slack *D* in cycle
*w* + 1, its first cycle as head, exactly as in the base. Flits behind
others of their own queue now age from their own write cycle, so the
workload's figures change only where queues hold two or more flits.

A deadline write changes the slack only of flits formed after it. A flit
already formed keeps counting down from the deadline in force at its
formation. Best-effort flits carry no slack.

14.2 Slack registers and their formation
----------------------------------------

Each guaranteed queue keeps five slack registers, one for each of the
positions 0 (the head) to 4 behind it. Register *k* holds the slack that
the flit at position *k* will have in the following cycle, as the base's
head register does, counts down by one a cycle with saturation, and has a
formed bit. A register is taken while it is formed or while the read of its
flit's stamp is in flight. Taken registers are always positions 0 to
*n* - 1 for some taken count *n*, and a flit at a position of 5 or more, or
one whose stamp has not yet been read, is unread.

A grant of the queue moves every register down one position, and each
flit's read in flight follows its flit. A slack is formed in one of two
ways, and in each case it goes into the register of its own flit's position
after the cycle's grant.

.. table:: Formation of a slack register

   ===========  ===========================================  ==================  ===================================
   formation    condition in the write or read cycle         formation cycle     value at the end of that cycle
   ===========  ===========================================  ==================  ===================================
   bypass       a flit is written, the queue holds no        write cycle *w*     *D* - 1
                unread flit after this cycle's read, and
                its position after the grant is below 5
   read-ahead   the queue is offered by its input, has an    *c* + 2, for a      *D* - 1 - (*c* + 2 - *w*),
                unread flit and a taken count below 5        read in cycle *c*   saturated at -65,536
   ===========  ===========================================  ==================  ===================================

In both cases *D* is the deadline register's value in the formation cycle.
Every guaranteed flit has its 16-bit arrival stamp, the stamp counter's
value in its write cycle, written into the stamp memory at its slot in that
cycle, whether it is bypassed or not. The read-ahead reads the stamp of the queue's first
unread flit in cycle *c*, registers it beside the macro's pins at the end of
*c* + 1, and forms the slack from it during *c* + 2.

14.3 Read-ahead and bypass
--------------------------

Each input makes at most one stamp read a cycle, for the queue that its
offer register offers, before the grant is known. The read is made only
when that queue holds an unread flit and fewer than five registers are
taken, and it is addressed to the queue's first unread flit, the slot
behind every taken register. Its register counts as taken from the read
cycle on. A slot is therefore read only while it holds a flit that was
written in an earlier cycle, and never while it is being written, because
the slot written in a cycle is the queue's tail. A register that the read
will fill stays reserved when grants move its flit down, so a bypass and a
read never meet on one register.

A grant implies an offer, and so a read whenever one is allowed. The taken
count is therefore always at least the smaller of the queue's count and 4,
positions 0 to 3 are never unread, and every read is made at position 4
with exactly four registers taken. The head's register is formed whenever
the queue holds a flit, so the read-ahead never holds a head back. One grant a cycle is
sustained: a flit read in cycle *c* at position 4 is formed at the end of
*c* + 2, when it has reached position 1 after three grants, which is where
the next offer if granted needs it in cycle *c* + 3. With four registers a
read would have to be made into a register that might never come free, so
the revision keeps five.

14.4 Stamp counter and wraps
----------------------------

Each input has a 16-bit stamp counter that counts every ``clk`` cycle and
is cleared by the router reset, so the five counters are equal. The counter
wraps every 65,536 cycles, and a flit can wait behind a receiver that
returns no credit for longer than that before its slack saturates, which
happens at an age of *D* + 65,537 cycles, at most 131,072. Each queue
therefore counts its unread flits that have seen at least one, two and
three counter wraps since their write cycle. A wrap is the clock edge at
which the counter steps from 65,535 to 0, and a wrap at the edge that ends
a flit's write cycle counts for that flit. A read takes the queue's oldest
unread flit from every non-zero count, and at a wrap the three counts then
become the queue's unread count after the edge, the first count and the
second count, each taken after this cycle's read. The read's wrap count, 0
to 3, is the number of non-zero counts in its read cycle, and grows by one,
up to 3, at a wrap at the edge that ends its read cycle and at one at the
edge that ends the next cycle. A wrap at the edge that ends its formation
cycle is not counted, because the age is formed from the counter's value in
that cycle. The flit's age in its formation cycle is

    age = 65536 x wraps + counter - stamp

which is exact up to three wraps, and beyond every age at which the slack
is saturated. The slack of section 14.2 is then exact for every age.

14.5 Offers and the grant loop
------------------------------

A guaranteed queue is eligible as held only while its position 0 register
is formed, and as the offered queue's next offer if granted only while its
position 1 register is formed, beside the base's conditions of sections 3.3
and 3.4. The next offer if granted takes the next head's slack from the
position 1 register, in place of the deadline register, so the loop keeps
the base's depth. The subtractions of the read-ahead (counter less stamp,
deadline less age) lie between the stamp's pin register and the slack
registers, outside the loop.

14.6 Resets
-----------

A router reset clears the stamp counters, every slack register and formed
bit, the taken counts, the wrap counts and the reads in flight, together
with the queues of section 5.2. The stamp memories are not cleared, but
every slot is then free and none is read before it is written again. The
first flit written after the reset finds its queue empty and is formed by
bypass in its write cycle. A register-port reset touches none of these.

14.7 Memories
-------------

Each input gets a fourth macro, an ``RM_IHPSG13_2P_256x16_c2_bm_bist``
stamp memory behind the ``rtr_sram_2p`` wrapper, with its test and mask
pins tied as the others'. Port A writes the stamp at the flit's slot in its
write cycle, and port B makes the read-ahead. Only the 192 guaranteed slots
are used. The block has 20 macros, 1,537,872 um2 of them.

Every new register but the stamp's pin register has a reset, and all are
on the scan chains, which hold
11,917 flops in the revision. No clock gate is added. The slack registers
count down in every cycle, and the read-ahead state, wrap counts and stamp
counters stay on the free-running clock too, which costs 6.6 mW in the
workload (section 14.9).

14.8 Floorplan
--------------

The outline follows the base's rule (section 7) on the revision's own
synthesis: 1,220,828 um2 of cells and 1,537,872 um2 of SRAM at a starting
utilisation of 46.00%. The RTL was frozen at commit b877a98, and the
outline is frozen as 344 rows of 9,608 sites in the revision's layout
settings. The die takes 6.13 mm2 of the 5.0 to 6.2 mm2 allowed. Its cells
exceed the plan's estimate of 1.0 to 1.15 mm2, because synthesis builds for
speed (about 4% more area than the default goal, which left the slack
decrements as ripple chains 1.2 to 1.5 ns over the period) and the five
slack registers of every queue count down in every cycle.

.. table:: Outline of the revision at RTL freeze

   ========  ======================  ================
   outline   width x height um       area um2
   ========  ======================  ================
   die       4,634.88 x 1,323.00     6,131,946
   core      4,611.84 x 1,300.32     5,996,868
   ========  ======================  ================

The rows along the long edges, the bridge column, the pin edges, the grid
and the layers are the base's, scaled to the longer core. Each input's two
256x32 macros and its data 256x16 macro keep their places in the rows,
which leaves 920 um of the north edge and 614 um of the south edge for the
pin channels. The stamp memories cannot join the rows, so each stands
upright in the band near the middle of its own input's row, pins toward the
band's middle (west inputs rotated by 90 degrees, east inputs by 270), and
the bridge's stands 60 um west of the bridge column. Where two would share
an x range, the later one moves toward the middle of the band, so that at
least 180 um is left between their halos for the regulators of one of
them. No stamp memory lies against a row (review row H4). The rows' pin
edges keep a channel of 71.8 um in front of them, sized for the 93 row pins
over a stamp memory's width and halos on the share of Metal3 that global
routing leaves, and the stamp memories stay out of the pin channels'
mouths.

Two upright placements were compared at global route: stamp memories on
the band's centre line, and stamp memories against their own row's
channel. Both started with one overflowing edge. The centre line was kept,
because the placement against the channels still overflowed five edges
after repair, in front of the SDRAM input's data macro beside the south
channel's mouth, while the centre line routed clean. Their figures are in
the revision's run record.

.. figure:: ../runs/ts_placement_centre.png

   Placement of the revision, stamp memories on the centre line

The router reset is distributed as a planned tree, because repair had
chained 30 buffers on it in the power recovery revision, which took 6.18 ns
of its 7.5 ns bound in shift mode. After global placement the reset
synchroniser and its scan bypass are moved to the west end of the band, and
a trunk of drive-16 buffers every 400 um along the band's centre line feeds
branches of at most eight loads, drive 8 above the leaves and drive 2 at
them. The tree's cells and nets are held from repair. It has 11 trunk and
1,518 branch buffers for 10,528 loads.

14.9 Results
------------

The revision gave SIGNOFF PASS in its recorded whole run (run 71, commit
0cea33e), with every timing target of the base at 7.5 ns. Its figures are
given below. The run record *Revision noc_router_ts* compares them with
the base's and the power recovery revision's.

.. table:: Results of the revision

   =======================================  ====================================
   figure                                   value
   =======================================  ====================================
   setup, function, slow / typ / fast       +0.981, +2.399, +2.837 ns
   hold, function, slow / typ / fast        +0.235, +0.151, +0.072 ns
   setup, shift, slow                       +4.034 ns, the asynchronous reset
   cells, synthesized / placed              78,887 / 96,896
   die and utilisation                      6.13 mm2, 51.4%
   ``clk`` insertion, slow / typ / fast     2.591, 1.630, 1.089 ns
   SRAM clock advance, slow / fast          0.935 to 1.069 ns / 0.414 to 0.516 ns
   static drop, ``VDD`` / ``VSS``           0.066%, 0.082%
   workload power, typical                  131.2 mW (power recovery revision
                                            97.3 mW)
   output payload, idle latency             8,533 Mb/s, 7 cycles
   =======================================  ====================================

The stamps cost 33.9 mW on the workload against the power recovery
revision: 15.9 mW in the slack registers, which count down in every cycle,
6.6 mW in the read-ahead state, wrap counts and stamp counters, 8.2 mW in
the larger clock tree and 1.5 mW in the stamp memories by sign-off's
figure. The workload's queues never hold more than five flits, so it makes
no stamp read. A revision that gates the slack registers of empty
positions, or keeps positions 2 to 4 as due times instead of counting
them down, would recover part of this, at the cost of a subtraction when a
flit moves to position 1.

15 Integration trial in a top level
===================================

``noc_strip`` is a trial top level that reads the base's hand-off views as a
chip team would. It stands for the strip between the CPU cluster and the
peripheral subsystem: the released base ``noc_router`` as a hardened block,
and beside each of its ports the partner's own pin registers, which stand
for the partners. It is not the chip. It changes nothing in the block: the
base's routed netlist, DEF and GDS stay as released, and a fault that the
trial finds in a view or in the integration notes is mended in the view's
generator or in the notes, with a review row (review rows I1 to I4).

.. table:: Targets of the trial

   =========================================  ==========================================
   target                                     value
   =========================================  ==========================================
   clocks, budgets, crossing bound            the base's, in modes ``func`` and
                                              ``shift``, at the top's pins
   signal layers / supply layers              Metal1 to Metal5 / up to TopMetal2
   cells of the top                           at most 2,000, twice the estimate of
                                              about 900 at synthesis
   die area                                   at most 5.6 mm2
   output payload at the top's pins           at least 8,500 Mbit/s
   idle latency at the top's pins             at most 10 cycles
   static drop of the top                     at most 3% a rail
   block drop plus top drop at the block's    at most 36 mV a rail (3%)
   feed points
   views against flat timing                  every interface's Liberty slack at most
                                              10 ps above and 50 ps below its flat
                                              slack, every corner and mode
   partner against port-register clock        within 100 ps at every corner, on ``clk``
                                              and ``cfg_clk``
   =========================================  ==========================================

The block keeps its own limits and its own whole sign-off, which must pass
on the same GDS and RTL before the top's.

15.1 Design and partners
------------------------

The top module ``noc_strip`` has the router's pins with their names and
directions unchanged (``cpu_``, ``dma_``, ``sdram_``, ``flash_``,
``bridge_``, ``cfg_``, ``clk``, ``rst_n``, ``cfg_clk``, ``cfg_rst_n``,
``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``), so the base's port
budgets read the same at both levels. It holds ``u_router``, an instance of
``noc_router`` with no parameter override, and six partner instances.

- ``strip_link``, one a flit port (``u_link_cpu``, ``u_link_dma``,
  ``u_link_sdram``, ``u_link_flash``, ``u_link_bridge``): a register on
  valid and on each of the 78 flit bits (data, check bits, ID, type) from
  the top's pins to the router's rx pins, one on valid and each flit bit
  from the router's tx pins to the top's pins, and one on each credit wire
  (``P_rx_credit`` out, ``P_tx_credit`` in). Each direction gains one
  cycle. 160 registers a link.
- ``strip_cfg`` on ``cfg_clk``: a register on each request pin (``cfg_req``,
  ``cfg_write``, ``cfg_addr``, ``cfg_wdata``, 46) and on each response pin
  (``cfg_ack``, ``cfg_rdata``, ``cfg_error``, 34). The four-phase handshake
  of the interface specification, section 3, holds through the registers,
  since each level only moves one cycle later.
- Valid, credit and handshake registers (``P_rx_valid``, ``P_tx_valid``,
  both credits, ``cfg_req``, ``cfg_ack``) are reset to 0 through a two-flop
  reset synchroniser of the partner's own, from ``rst_n`` in each link and
  from ``cfg_rst_n`` in ``strip_cfg``. A partner so leaves reset within a
  cycle of the router, as the integration notes require (section 3). Data
  registers take no reset. The synchroniser stands behind the strip's own
  wrapper module, ``strip_reset_sync`` (instance ``u_rst_sync``, stages
  ``stage1_q`` and ``stage2_q``), as the router's stand behind
  ``rtr_reset_sync``.
- In ``scan_mode`` each partner synchroniser's output is its reset pin, as
  in the router's own synchronisers (review row I3): its two flops are on
  the chains, and would otherwise clear the partner registers in mid-shift
  whenever a 0 reached the second stage.

The top has 810 flops in the links and 82 in ``strip_cfg``, about 890 in
all, and about 900 cells of its own at synthesis. Tie cells, port buffers,
clock, reset and scan-enable buffers and antenna diodes take it to about
3,800 placed cells.

15.2 Credit loop and latency at the top's pins
----------------------------------------------

Each direction gains one register, so the credit loop seen from the top's
pins is two cycles longer than the router's. A flit on the top's rx pins in
cycle 0 reaches the router's pins in cycle 1; the router's credit pulse
(its cycle 4 from its pins, cycle 5 here) reaches the top's pins in cycle 6.
A sender at the top's pins with registers at its own pins counts it in
cycle 7, selects in cycle 8 and drives in cycle 9. It therefore keeps
K = 9 credits back from best effort (4 plus the 5 cycles from the router's
credit pulse to the next flit on its pins) and shapes guaranteed bursts to
at most 23 flits (the guaranteed queue of 32 less K). The router still sees
a sender that keeps 7 credits back.

An idle, eligible flit takes the router's cycles plus 2, so the idle latency
at the top's pins is at most 10 cycles (the router's 8 and one partner
register each way). The output payload is the router's, since the partner
registers add no bubble.

15.3 Clocks
-----------

The top's ``clk`` tree drives the router's ``clk`` pin and every link
register; its ``cfg_clk`` tree drives the router's ``cfg_clk`` pin and
``strip_cfg``. Partner registers must take their clock when the router's
port registers do (review row I2). The target is the mean arrival of the
router's port registers, the 808 flit-port registers on ``clk`` and the
67 register-port registers on ``cfg_clk``, measured from the router's
clock pins at each corner in a flat session of the routed block. It is not
the integration notes' insertion delay, which is sign-off's mean over all
registers counted from the input of the driver that the block's
constraints put on the clock pin.

The views carry the target as the clock-tree path attributes of the
block's clock pins (the maximum and minimum clock-tree path of each pin, by
input transition), so that the tree builder, which ignores a latency set on
a pin and takes the mean of a macro pin's maximum rise and fall paths,
balances the partners to it. The top's trees are built so that the mean
arrival of the partner registers lies within 100 ps of the port registers'
at every corner on both clocks, from a flat report. Shift mode uses the
same trees at 25 MHz.

15.4 Scan
---------

Every partner flop is a scan flop. The partner registers join the router's
chains at the top, ahead of each chain's first router flop: the links'
registers on chains 0 to 6, split by place, and ``strip_cfg``'s on chain 7.
The top's ``scan_in[c]`` feeds the chain's first partner flop and the last
feeds the router's ``scan_in[c]``; the router's ``scan_out[c]`` is the top's
``scan_out[c]``. The tester still sees eight chains. No chain ends on a
synchroniser's first stage.

15.5 Floorplan
--------------

The router is placed whole, unmirrored, with a halo in which the top
places nothing. Bands of rows around it hold the partners:

- north: the CPU and DMA links, beside their router pins;
- south: the SDRAM, flash and bridge links, the bridge at the east end;
- west: ``strip_cfg``, the reset synchronisers and the roots of both clock
  trees.

No band lies east of the halo. Each band is only as tall as its partners
need at about 50% row use, about 50 um, so the outline is about 4,110 by
1,270 um, 5.2 mm2. The router's SDRAM and flash pins share a window of
about 196 um between its south macros, and their 320 partner registers fill
about 800 um of the south band. The top's pins therefore lie along each
band in the order of their partner registers, on the router's side of the
strip, and not straight outside the router's pins, so that only the
router-side nets converge on each window (review row I1). The register
port, clocks, resets and scan pins are on the west edge, and no signal pin
is on the east edge. Signals use Metal1 to Metal5 in the bands, since the
block's abstract blocks Metal1 to TopMetal1 over it.

The block's abstract carries no antenna areas of its own. The top places
an antenna diode beside each of the block's inputs and beside each gate
that the block drives, before global routing.

15.6 Power
----------

TopMetal2 straps run east to west over the whole strip at the feed model
of the integration notes (section 2): one strap a net every 100 um, the
first ``VDD`` strap at y = 36.34 um from the router's origin (25 um north
of its core's south edge) and ``VSS`` 50 um north of each ``VDD`` strap.
The layout takes the router's outline and supply pins from its abstract
and the row height from the site, and reads nothing else of the block.
Each strap is joined by a via array to every router TopMetal1 strap of its
net that it crosses and to the bands' own grid. They are the top's supply
pins, fed at both ends in the trial's power file, which stands for the
chip's grid, so supply pins reach the east edge. TopMetal2 lines keep the
kit's TM2.bR (5 um beside a line over 5 um wide over a run of more than
50 um), which the project measures on the final GDS, since sign-off's deck
does not report it.

The drop is split between the levels. The top's own drop stays within 3%
a rail at its sign-off, and at the router's feed points at most 35.3 mV on
``VDD`` and 35.2 mV on ``VSS``, so that the block's own drop (0.651 and
0.754 mV in the base's whole sign-off, runs/signoff.csv) and the top's add to at most 36 mV. A script
reads both runs and adds them at each feed point.

15.7 Views and flat timing
--------------------------

Sign-off times the top with the block's Liberty views by corner. The
base's views are made from sign-off's own extraction of the base, its
parasitics by corner, because the router's own extractor finds 4.7% more
wire capacitance, which lengthens the views' clock-to-output by about
0.14 ns at the slow corner and makes them optimistic for hold at the
partners (review row I4).

A script of the project times the strip flat in the sign-off timer: the
top's final netlist linked with the block's routed netlist, each level's
SPEF from its own sign-off extraction at each corner (the block's under
``u_router``), modes ``func`` and ``shift``, corners slow, typical and fast,
the limits' uncertainty and 5% on-chip variation, and the block's own
exceptions carried up under ``u_router``. For every interface (each flit
port's rx, tx and credit paths between partner and router, and the
register port in both directions) it gives the worst setup and hold slack
of the Liberty run and of the flat run side by side. The views are
accepted when no interface's Liberty slack lies more than 10 ps above its
flat slack or more than 50 ps below it, at every corner and in both modes.
A difference outside that band is a finding with its cause, and the views'
generator is corrected.

15.8 Results
------------

The recorded whole sign-off of the strip passed (run 81, run record
*Integration trial noc_strip*), after the base's own whole run on the same
GDS and RTL (run 75), and again on the second layout with the partner
synchronisers behind their wrapper (run 90, run record *Trial top level,
second layout*). The figures below come from run 90 and the flat run of
the same command.

.. table:: Results of the trial

   =========================================  ==========================================
   figure                                     value
   =========================================  ==========================================
   die                                        4,097.28 x 1,281.42 um, 5.25 mm2
   bands north / south / west                 49.14 / 49.14 / 50.40 um
   cells, synthesized / placed                899 / 4,773
   setup, function, slow / typ / fast         +1.709, +2.466, +2.836 ns
   hold, function, slow / typ / fast          +0.237, +0.131, +0.065 ns
   output payload, idle latency               8,533 Mbit/s, 9 cycles
   workload power, typical                    124.31 mW with the block's 113.11 mW
   drop, top / top and block, ``VDD``         5.88 / 6.54 mV
   drop, top / top and block, ``VSS``         5.88 / 6.63 mV
   ``clk`` partners less port registers,      +29.8, +11.6, +5.8 ps
   slow / typ / fast, flat
   ``cfg_clk`` partners less port registers   -3.1, -4.2, -6.8 ps
   views against flat, every interface        within the band but ``bridge_rx`` setup
                                              at slow, -60.5 ps (listed)
   TopMetal2 spacing, smallest gap            15 um, no place under 5 um
   =========================================  ==========================================

The views' band holds on every interface but one. The four
``bridge_rx_conn`` inputs of the block reach its first buffer over 1.2 mm
of wire, whose load the view lumps at the pin, so at the slow corner the
view's setup slack lies 11 ps past the band's 50 ps; the miss stands listed
with its cause, and the integration notes (section 13) give the rule for
those pins. A revision of the block that buffers them at the pin would
close it.
