..
   ----------------------------------------------------------------------------
   interface.rst : pins and registers of the noc_router block
   ----------------------------------------------------------------------------

==========================================
Calvert-RTR interface specification
==========================================

1 Flit ports
============

Each of the five ports has the signals below, with ``P`` one of ``cpu``,
``dma``, ``sdram``, ``flash`` and ``bridge``. ``rx`` is the direction into the
router and ``tx`` the direction out of it. Every signal is synchronous to
``clk``, launched and captured on its rising edge.

.. table:: Signals of one flit port

   ==================  ====  =====  ========================================================
   signal              dir   width  meaning
   ==================  ====  =====  ========================================================
   ``P_rx_valid``      in    1      a flit is present in this cycle
   ``P_rx_data``       in    64     payload
   ``P_rx_ecc``        in    8      SEC-DED check bits of the payload
   ``P_rx_conn``       in    4      incoming connection ID
   ``P_rx_type``       in    2      flit type, carried unchanged
   ``P_rx_credit``     out   1      a one-cycle pulse returns one slot of the router's input pool
   ``P_tx_valid``      out   1      a flit is present in this cycle
   ``P_tx_data``       out   64     payload, unchanged
   ``P_tx_ecc``        out   8      check bits, unchanged
   ``P_tx_conn``       out   4      outgoing connection ID from the input's connection table
   ``P_tx_type``       out   2      flit type, unchanged
   ``P_tx_credit``     in    1      a one-cycle pulse returns one slot of the receiver's pool
   ==================  ====  =====  ========================================================

A sender may assert ``P_rx_valid`` only while it holds a credit, and spends one
credit for each flit. Fields other than valid are don't-care while valid is
low. The router domain leaves reset at the second rising ``clk`` edge after
``rst_n`` rises (K2). ``P_rx_valid`` is first sampled at K3, and a valid
before that is ignored. The first credit pulse is on ``P_rx_credit`` from K6
to K7, and the router returns at most one credit a cycle. It returns
credits only while the credits held upstream plus its own flits in flight stay
within the smallest free space among that input's queues, so a credited flit
is never dropped.

One credit wire can't say which class a credit is for, so every sender into
the router must also follow the rules below. K is 7 for a sender with
registers at its pins, which takes three cycles from a pulse on
``P_rx_credit`` to its next flit on ``P_rx_*``. A sender that takes *p* such
cycles needs K of at least 4 + *p* (the specification, section 4.2).

- A best-effort flit is sent only while the sender holds more than K credits.
  Guaranteed flits are sent down to the last credit.
- A guaranteed flit never waits behind a best-effort flit at the sender. A
  sender with one issue order sends the oldest guaranteed flit past a
  best-effort flit that may not go.
- The sender classes each flit by the router's connection table entry for its
  ID (section 3.2). Software programs both from one table.
- A connection's class is changed only with the connection stopped and its
  queue empty, as for a route change. The router does not refuse a write that
  changes the class of an entry, because it keeps no count of queued flits by
  connection and every best-effort connection of an input shares one queue,
  so this rule rests on software alone. A flit already queued leaves from its
  old queue, so a change made with flits queued can reorder the connection's
  flits.
- Each guaranteed connection is shaped by the sender to its programmed rate
  and burst, and the burst is at most the guaranteed queue size less K (25 at
  ``NUM_CONN`` = 6, other sizes in the specification, section 2.1).

With these rules a best-effort backlog takes the input's credit window down
to K and no lower, and the sender's guaranteed flits keep K credits. A sender
that breaks them can close only its own input's window.

On ``P_tx_*`` the router sends a flit only while it holds a credit from the
receiver. Its credit counter for each output starts at zero after reset and
counts the receiver's pulses from the one sampled at K3, so the receiver's
pool size needs no setting in the router. A receiver's pool holds at most 511
flits, the range of the output's 9-bit credit counter. The receiver must start
returning credits four cycles after its own reset ends, and must be reset with
the router domain.

Flits of one connection leave in the order in which they arrived. Flits of
different connections may interleave on an output. Connection IDs are local to
a link, so the outgoing IDs that meet on one output must differ; this is a
rule for the software that programs the connection tables.

2 Other pins
============

These pins are on the west edge.

.. table:: Clock, reset, register-port and scan pins

   ===============  ====  =====  =============================================================
   signal           dir   width  meaning
   ===============  ====  =====  =============================================================
   ``clk``          in    1      router clock, 133.33 MHz
   ``rst_n``        in    1      router reset, asynchronous, active low
   ``cfg_clk``      in    1      register-port clock, 50 MHz, asynchronous to ``clk``
   ``cfg_rst_n``    in    1      register-port reset, asynchronous, active low
   ``cfg_req``      in    1      request, held until ``cfg_ack`` rises
   ``cfg_write``    in    1      1 for a write, 0 for a read
   ``cfg_addr``     in    12     word address
   ``cfg_wdata``    in    32     write data
   ``cfg_ack``      out   1      acknowledge
   ``cfg_rdata``    out   32     read data, valid while ``cfg_ack`` is high; zero after a write
   ``cfg_error``    out   1      error flag, valid while ``cfg_ack`` is high
   ``scan_en``      in    1      scan shift enable
   ``scan_mode``    in    1      test mode
   ``scan_in``      in    8      scan chain inputs
   ``scan_out``     out   8      scan chain outputs (low until stitching)
   ===============  ====  =====  =============================================================

3 Register port
===============

3.1 Handshake
-------------

The register port uses a four-phase handshake on ``cfg_clk``. The user raises
``cfg_req`` with ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` stable, and
holds all four until ``cfg_ack`` rises. The router raises ``cfg_ack`` with
``cfg_rdata`` and ``cfg_error`` valid. The user then lowers ``cfg_req``, and
the router lowers ``cfg_ack``. The next request may start once ``cfg_ack`` is
low. The ``cfg_clk`` edge that takes a request is the first rising edge at
which ``cfg_req`` is high while the port is idle. ``cfg_ack`` then rises at the
third rising ``cfg_clk`` edge after the fifth rising ``clk`` edge that follows
the taking edge, so a read or write takes about six ``cfg_clk`` cycles, and
about ten with the return to zero. The access is on the register bus in the
``clk`` cycle that starts at the third rising ``clk`` edge after the taking
edge, its register-bus cycle. A read returns the state of that cycle, and a
write takes effect at the ``clk`` edge that ends it.

After a reset the port first takes a request at edge D3 of the
specification's reset timing (section 5.2), counted as follows. The
register-port domain leaves reset at the second rising ``cfg_clk`` edge after
``cfg_rst_n`` rises (C2), and the router domain at the second rising ``clk``
edge after ``rst_n`` rises (K2). D1 is the first rising ``cfg_clk`` edge after
both, and the request is taken two ``cfg_clk`` edges later, at D3. For a
register-port reset alone D3 is C5. A request raised during a reset, or in the
first cycle after it, and held, is taken at D3 and acknowledged as above. A
register-port reset clears the port's record of answered requests, so a
request that was acknowledged and is still held through that reset is taken
again at C5. The user lowers ``cfg_req`` during the reset to avoid a repeated
write.

``cfg_error`` is set for an unmapped address, a write to a read-only
register, and a write whose value is refused. A refused write changes
nothing. A read of an unmapped address returns zero.

3.2 Register map
----------------

The address holds the input port in bits 11 to 9 (0 to 4) and the register in
bits 8 to 0. Port value 7 selects the global registers. Port values 5 and 6
are unmapped. In the tables, ``q`` is a guaranteed queue index (0 to
``NUM_CONN`` - 1) and ``id`` an incoming connection ID (0 to 15). Every
register reads back the value last written, in the bits shown; other bits read
zero and are ignored on write.

.. table:: Registers of input port p (address p x 0x200 + offset)

   ===============  ======  ==========  =============================================================
   offset           access  reset       fields
   ===============  ======  ==========  =============================================================
   0x000 + id       rw      0           connection table entry (table 3.3)
   0x020 + 4q       rw      0           [16:0] rate in 1/65536 flit a cycle, 0 to 65536
   0x021 + 4q       rw      1           [7:0] burst in flits, 1 to 255
   0x022 + 4q       rw      0xFFFF      [15:0] relative deadline in cycles
   0x023 + 4q       rw      0           [2:0] output port; [8] queue and its input pipeline empty (ro)
   0x080            rw      0           [15:0] dropped flits, saturating; [31] sticky drop flag
   0x081            rw      0           [15:0] single-error flits, saturating
   0x082            rw      0           [15:0] double-error flits, saturating
   0x083            ro      0x1_003F    [NUM_CONN-1:0] guaranteed queue empty; [16] best-effort queue empty
   ===============  ======  ==========  =============================================================

The reset value of 0x083 is shown for ``NUM_CONN`` = 6. Offsets 0x020 + 4q for
q at or above ``NUM_CONN``, and every offset not listed, are unmapped. The
specification, section 2.1, gives every register range and value that follows
``NUM_CONN`` at 6 and at 8.

.. table:: Connection table entry

   =======  ===========  ==============================================================
   bits     field        meaning
   =======  ===========  ==============================================================
   0        valid        1: flits with this incoming ID are accepted, 0: they are dropped
   1        guaranteed   1: guaranteed connection, 0: best effort
   7:4      queue        guaranteed queue index, below ``NUM_CONN``. Several entries may name
                         one queue. Their flits then share its bucket, deadline and route
                         and leave in arrival order, each with its entry's ``out_id``.
   10:8     be_port      output port of a best-effort connection, 0 to 4
   15:12    out_id       outgoing connection ID
   =======  ===========  ==============================================================

.. table:: Global registers (address 0xE00 + offset)

   ======  ======  ==========  ============================================================
   offset  access  reset       fields
   ======  ======  ==========  ============================================================
   0x000   ro      see fields  [7:0] ``NUM_CONN``; [15:8] number of ports, 5; [31:16] 0x52A1
   0x001   rw      0           reserved for the best-effort credit reserve; reads 0, a write is accepted and ignored
   ======  ======  ==========  ============================================================

With the second late change (the best-effort credit reserve) applied, global
register 0x001 becomes the reserve itself.

.. table:: Global register 0x001 with the credit reserve

   ======  ======  ==========  ============================================================
   offset  access  reset       fields
   ======  ======  ==========  ============================================================
   0x001   rw      2           [2:0] best-effort credit reserve: an output sends best-effort
                               flits only while its credit count is above this value
   ======  ======  ==========  ============================================================

Best-effort flits to an output whose receiver's pool is at or below the
reserve never leave.

3.3 Refused writes
------------------

.. table:: Writes refused with cfg_error

   ===================  ============================================================================
   register             refused when
   ===================  ============================================================================
   connection entry     valid and guaranteed with queue >= ``NUM_CONN``, or valid and best effort with
                        be_port > 4
   rate                 value above 65536
   burst                value 0
   output port          value above 4, or the queue or its input pipeline holds a flit of that queue
   0x083, 0xE00         always (read-only)
   ===================  ============================================================================

The input pipeline of a queue is its input's link and lookup registers. A
flit in the link register belongs to the queue when the entry of its ID, in
that cycle, is valid and guaranteed with that queue, and a flit in the
lookup register when its lookup found that queue. Bit 8 of 0x023 + 4q and
the refusal take the state of the register-bus cycle.

4 Requests that meet
====================

Where two requests meet on one resource in one cycle, the outcome is as
follows.

.. table:: Outcome of requests that meet

   ==================================================  ===============================================================
   case                                                outcome
   ==================================================  ===============================================================
   two guaranteed offers to one output, equal slack    the lower input index is granted
   two eligible heads of one input, equal slack        the lower queue index is offered
   guaranteed and best-effort offers to one output     the guaranteed offer is granted
   several best-effort offers to one output            round-robin, starting after the input served last
   credit pulse on ``P_tx_credit`` and a grant         the counter is unchanged
   register write to a rate or burst in use            applies from the next cycle; the token count is kept
                                                       and clipped to a lowered burst at its next update
   register write to a deadline in use                 applies to the next head loaded; the current slack is kept
   route change with flits queued                      refused with ``cfg_error``; read bit 8 of 0x023 + 4q first
   class change of a connection entry with flits       accepted; flits already queued leave from their old queue,
   of that connection queued                           later flits use the new entry from their lookup cycle
   connection entry written while flits arrive         a flit uses the entry as it stands in its lookup cycle
                                                       (cycle 1); the order of a write and a lookup in one cycle
                                                       is free
   flit arrives at a full queue (sender broke credit)  dropped, counted, credit slot released
   flit written to a full queue in the cycle of a      dropped and counted; the slot that the grant frees takes a
   grant from that queue (sender broke credit)         flit written from the next cycle
   counter write and a counted event in one cycle      the write wins, the event is lost
   register access and router reset                    the access is not acknowledged while the router domain is in
                                                       reset and is served after it; an access whose acknowledge was
                                                       synchronised before the reset may complete, with whole data
   register access and register-port reset             the access is aborted; a write that has reached the ``clk``
                                                       side completes there
   credit reserve written while best-effort flits      a grant from the second cycle after the write uses the new
   wait (with the second late change)                  value, and a grant in the cycle between uses the old one
   ==================================================  ===============================================================

5 Timing at the pins
====================

.. table:: Port budgets

   ==============================  ===========  ======================
   pins                            clock        input and output delay
   ==============================  ===========  ======================
   ``cpu_*``, ``dma_*``            ``clk``      3.0 ns
   ``sdram_*``, ``flash_*``,       ``clk``      3.75 ns
   ``bridge_*``
   ``cfg_*`` (data)                ``cfg_clk``  9.0 ns
   ``scan_in``, ``scan_out``       shift mode   10.0 ns
   ==============================  ===========  ======================

Every flit port is registered directly at the pins: the link register on the
rx side and the output register on the tx side.

6 Grant order by deadline
=========================

In the base and its variants a guaranteed flit's slack starts at its
queue's relative deadline in the cycle in which the flit becomes head (the
specification, section 3.3). Guaranteed flits are therefore granted in the
order of arrival plus relative deadline only where each arrived at an empty
queue. A flit that waited behind others of its own queue competes as if it
had arrived when the flit before it left. This misses the function's rule,
and the specification lists it (section 11).

The revision with deadlines from arrival (``noc_router_ts``) keeps the
ports, timing and outcomes above, and changes only the order in which
guaranteed flits are granted. A guaranteed flit's slack counts down from its
write into its queue, the cycle after its lookup, not from the cycle in
which it becomes head. The rule and the cycle in which each flit's deadline
is taken are given in the *Calvert-RTR specification*, section 14.1.

- Guaranteed flits of one queue still leave in their arrival order, so a
  connection is never reordered.
- An input offers, among its eligible heads, the one with the least slack,
  so a head that has waited behind others of its own queue competes with
  its own age, and no longer as if it had arrived when its predecessor
  left.
- An output grants, among the guaranteed offers to it, the one with the
  least slack, ties to the lower input index as before. Flits of two inputs
  are therefore ordered by arrival plus relative deadline, for every age up
  to the saturation of the slack at -65,536.
- A deadline write applies to every flit whose slack is formed after it. A
  flit written into an empty queue is formed in its write cycle, so it keeps
  the deadline in force then. The last table row on deadlines above applies
  to the base and its variants.
- A flit written into an empty queue is offered in the same cycle as in the
  base, so the idle latency is unchanged.
