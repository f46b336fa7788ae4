..
   ----------------------------------------------------------------------------
   design_review.rst : review findings and the tests that cover them
   ----------------------------------------------------------------------------

==========================================
Calvert-RTR design review table
==========================================

1 First review of the plan
==========================

The plan was reviewed before any design work on the requirements and the
plan alone. Each finding below is in the design, and each names the bench
run or run record that covers it. Bench runs are named by their plusargs
(``test=NAME``).

.. table:: Findings of the first review

   ====  =========================================  ========  ==========================================  ==================================
   row   failing case                               severity  fix                                         covered by
   ====  =========================================  ========  ==========================================  ==================================
   R1    A head for an output without credits is    high      Registered credit-available bit per output  bench ``r_tests`` (stalled flash
         offered every cycle and blocks an idle               to every input; a head is eligible only     output with a CPU backlog, idle
         connection of the same input. A route of             while its output has credit. Route writes   CPU-to-SDRAM flit within 8 cycles;
         5 to 7 blocks the input for good.                    above 4 are refused with ``cfg_error``.     route 7 refused)
   R2    256 credits returned against a 24-slot     high      Credits returned only while the credits     bench ``r_tests`` (48-flit block at
         queue, so credited flits are dropped.                held upstream and in flight stay within     rate 1/8, burst 8, no drop, upstream
                                                              the smallest free space of the input.       credits within the free space);
                                                                                                          ``workload`` for full rate
   R3    Two connections with one ID meet on one    medium    Each table entry holds an outgoing ID,      bench ``r_tests`` (two ID-5
         output and can't be separated.                       written into the flit before the SRAM.      connections to SDRAM reassembled)
   R4    Output registers at the middle of the      medium    Each port's link and output registers lie   placement and sign-off timing of
         band leave about 0.9 ns of wire on the               beside its own pins.                        every ``*_tx_*`` and ``*_rx_*``
         3.75 ns output budget.                                                                           port, port skew (run records)
   R5    A 0.5 ns SRAM clock advance leaves the     medium    The advance is set from the first clock     hold on every SRAM input pin at
         SRAM input hold 0.27 ns short.                       tree at about 0.9 ns at the slow corner.    slow and fast (clock tree record)
   R6    The long edge leaves 201 um for pin        medium    Outline from the synthesized area, at       floorplan check (free edge length),
         channels against 225 um needed.                      least 225 um of free edge, else the 256x16  global route overflow at placement
                                                              macros stand upright in the band.
   R7    Backlog promotion costs about 200 cells    medium    Registered full flags and a debit that      trial patch cell count (synthesis
         at 40 queues.                                        stops at zero are in the base.              run record); bench ``r_tests``
                                                                                                          (full queue, 0.40 tokens)
   R8    A partner released a cycle earlier loses   medium    Each side returns credits from four cycles  bench ``r_tests`` (partner release
         its first credit pulse.                              after its own reset release.                offset -2 to +2 cycles)
   R9    ``cfg_ack`` rises during a router reset    medium    Revised by row S4: the response words on    bench ``r_tests`` (router reset over
         with data from cleared registers.                    the ``clk`` side have no reset, and         every phase of a read and a write)
                                                              ``cfg_ack`` falls on a ``cfg_clk`` edge.
   R10   A burst of 1 halves the rate.              low       The sum is formed before the minimum with   bench ``r_tests`` (rate 1.0 and 0.5
                                                              the burst.                                  at burst 1)
   ====  =========================================  ========  ==========================================  ==================================

2 Second review of the plan
===========================

A second review worked five further cases through the plan. S1 is answered by
rules for the senders on each link (section 3), and S2, a limit of the slot
budget, stays open for every database but the revision with deadlines from
arrival (section 10).

.. table:: Findings of the second review

   ====  =========================================  ========  ==========================================  ==================================
   row   failing case                               severity  fix or reason for none                      covered by
   ====  =========================================  ========  ==========================================  ==================================
   S1    A full best-effort queue closes its        high      Answered by the link rules. Every sender    bench ``review`` (compliant CPU
         input's credit window, so guaranteed                 keeps K = 7 credits back from best effort,  sender, guaranteed rates adding to
         connections of that input wait behind                so a best-effort backlog takes the window   1.0, flash connection keeps 0.500
         a busy output.                                       down to K only. The router is unchanged.    of 0.500 while 57 best-effort flits
                                                                                                          wait behind the busy SDRAM output;
                                                                                                          a sender that breaks the rule
                                                                                                          stalls only its own input, the
                                                                                                          other four keep 0.51 at rate 0.5)
   S2    Slack counts from becoming head, so a      medium    None in the base, which misses the rule: a  bench ``review``
         flit behind others of its queue loses the            stamp for every queued flit fits neither    (``review_arrival_order``: on the
         time it waits, and flits of two inputs               the two spare bits of the 80-bit word nor   base the SDRAM flit of cycle 2404
         with one deadline are not ordered by                 the cell ceiling (specification, section    leaves after the CPU flit of cycle
         arrival.                                             11). The revision with deadlines from       2463, a listed fail; on the
                                                              arrival keeps each flit's stamp in a        revision all ten SDRAM flits leave
                                                              fourth macro (section 10).                  first)
   S3    A receiver that returns one credit every   medium    A second registered bit per output (more    bench ``review`` (slow receiver,
         three cycles takes offer slots from                  than one credit). An input treats an        other connection keeps rate 0.6)
         other connections of the same input.                 output with one credit as busy while an
                                                              offer register targets it.
   S4    A router reset clears ``cfg_ack`` and      medium    ``cfg_ack``, ``cfg_rdata`` and              bench ``review`` and ``resets``
         ``cfg_rdata`` asynchronously while the               ``cfg_error`` are reset only by the
         user samples them.                                   register-port reset. The router reset
                                                              reaches them as a synchronised level.
   S5    A route change with flits queued sends     high      A route write is refused while the queue    bench ``review`` and ``regs``
         them to the wrong receiver with a                    or its input pipeline holds a flit. Each
         foreign ID.                                          queue's empty state is readable.
   ====  =========================================  ========  ==========================================  ==================================

3 Review of the best-effort reserve at the sender
=================================================

Row S1 is answered by rules for every sender into the router: best-effort
flits only while the sender holds more than K credits, guaranteed flits down
to the last credit. The change was reviewed in the same way. The central case
held: a compliant sender behind a blocked best-effort queue settles at K
credits with K free best-effort slots, and its guaranteed flits get each
credit back after their write. Start-up and a sender that breaks the rules
behave as stated. Five faults were shown, and the specification was fixed or
now lists the case.

.. table:: Findings on the reserve at the sender

   ====  =========================================  ========  ==========================================  ==================================
   row   failing case                               severity  fix or reason for none                      covered by
   ====  =========================================  ========  ==========================================  ==================================
   C1    With queues of 32 and K = 7, the flash     high      Open for a stalled receiver, which needs a  bench ``review`` (compliant sender,
         receiver returns no credit for 500                   credit for each queue. Senders shape each   flash receiver stalled: the flash
         cycles while the CPU sends to flash at               guaranteed connection to its rate and a     queue is full after 185 cycles and
         rate 0.25. The flash queue is full after             burst of at most the queue size less K      the CPU's SDRAM connection falls
         128 cycles, the window is zero and the               (25), and the specification, section 11,    from 0.500 to 0; the DMA input
         CPU's connection to SDRAM stalls, with a             lists the case.                             keeps 0.250)
         compliant sender too.
   C2    The sender's single FIFO holds a           high      Rule: a guaranteed flit never waits behind  bench ``review`` (one mixed issue
         best-effort head that needs K + 1                    a best-effort flit at the sender.           order, so the S1 case fails if a
         credits, and the guaranteed flits behind                                                         guaranteed flit waits; a single
         it wait with K credits unused.                                                                   FIFO sender was seen to give flash
                                                                                                          0.000)
   C3    Software programs CPU ID 4 as best         medium    Rule: the sender classes each flit by the   bench ``regs`` (class-changing entry
         effort while the sender treats it as                 router's table entry, both programmed from  writes accepted and read back, also
         guaranteed. Its flits take the last                  one table, and a class changes only with    with four flits of the connection
         credits and fill the best-effort queue,              the connection stopped and its queue        queued, all of which leave)
         as in S1. A class change in traffic does             empty. The router does not refuse a class
         the same for a while.                                write, because it keeps no count of
                                                              queued flits by connection.
   C4    Router A feeds router B, whose             medium    Open. The rules are for senders into the    none, a limit stated in the
         best-effort queue is blocked. A's output             router, and its own outputs don't meet      specification, section 11, and the
         loop is 10 cycles and its reserve field              them towards another router. Cascading      integration notes
         is at most 7 (reset 2), so A's guaranteed            needs a wider reserve field.
         flits get 2 flits in 10 cycles (7 at a
         reserve of 7).
   C5    K of about 6 is one short. The credit      low       The pipeline table carries the return       bench ``review`` (guaranteed rates
         loop is 7 cycles (pulse in cycle 4,                  cycle, a credit is returned in every cycle  adding to 1.0; with K = 6 flash was
         partner's flit on the pins in 7), so                 that the rule allows, and the least K is    seen to get 0.357)
         with K = 6 guaranteed rates adding to                derived as 7 (specification, section
         more than 0.86 are missed.                           4.2).
   ====  =========================================  ========  ==========================================  ==================================

4 Findings of the protocol models
=================================

The Murphi models of the credit link and the grant loop found the cases
below. None of them is a fault of the stated rules, but each changed the
specification.

.. table:: Findings of the protocol models

   ====  =========================================  ========  ==========================================  ==================================
   row   failing case                               severity  fix or reason for none                      covered by
   ====  =========================================  ========  ==========================================  ==================================
   M1    The next head after a grant could be       high      The next head passes the credit rule too.   ``make model``; bench ``model``
         offered to an output whose last credit               The RTL does this, and the specification
         the grant has just spent.                            now says so.
   M2    A partner reset alone leaves the credit    medium    Partners are reset with the router domain   ``make model``; bench ``model``
         counts of its link wrong until the next              and never alone (integration notes).
         router reset.
   M3    Two heads whose slack has saturated are    low       Open. Needs more than 65,536 cycles         bench ``model`` (credits held for
         ordered by the tie rule, so the lower                without a credit at one output.             66,000 cycles)
         input wins every credit.
   M4    A best-effort head without credit holds    low       Open. The best-effort queue is one FIFO     specification, section 11
         up every best-effort flit of its input.              by design.
   ====  =========================================  ========  ==========================================  ==================================

5 Late changes
==============

The credit reserve changes the grant of every output, so its rule was
worked through the grant loop before it was applied.

.. table:: Findings on the late changes

   ====  =========================================  ========  ==========================================  ==================================
   row   failing case                               severity  fix or reason for none                      covered by
   ====  =========================================  ========  ==========================================  ==================================
   L1    A reserve compared with the value about    medium    The flag compares with the reserve that     ECO 2 sign-off, slack (+0.263 ns)
         to be written puts the register write on             the register holds, so a write applies one
         the grant path and misses setup by                   cycle later, before ``cfg_ack`` rises.
         1.73 ns on the routed database.
   L2    A best-effort head refused for the         medium    The reserve is applied at the grant only.   ECO 2 bench ``regs`` (best effort
         reserve at offer selection could hold an             An input offers best effort only when no    held at and below the reserve,
         offer slot, or count as targeting the                guaranteed head is eligible, and a          guaranteed flits spend it)
         output and hold back other inputs.                   refused offer does not count as targeting.
   ====  =========================================  ========  ==========================================  ==================================

6 Review of the eight-connection derivative
===========================================

The plan of the derivative at ``NUM_CONN`` = 8 and its limits were reviewed
against the requirements, the plan and the records of release 1.0. The cell
ceiling, the SRAM area, the pin channels, the bridge column, the queue sizes
against the credit round trip, the depth of the grant loop and the limits
shared with the base held. The three findings below were fixed in the plan
and the limits before the derivative was laid out.

.. table:: Findings on the derivative

   ====  =========================================  ========  ==========================================  ==================================
   row   failing case                               severity  fix                                         covered by
   ====  =========================================  ========  ==========================================  ==================================
   D1    The planned outline added margins to a     medium    The outline is derived from the             floorplan check of the derivative:
         3.5:1 core, giving a die of 4,136 x                  derivative's own synthesis by the flow's    aspect 3.491, utilisation 46.00%,
         1,198 um (3.452:1), outside the aspect               rule, which keeps the die at 3.5:1, and is  edges 442.6 and 443.0 um free
         check of 3.5 within 1%.                              frozen at 309 rows of 8,613 sites (die      (run record *Layout of
                                                              4,157.28 x 1,190.70 um, 4.950 mm2).         noc_router_c8*, section 2)
   D2    The first placement at 8, with the early   high      Routing is named the derivative's main      placement estimate 8 tracks on 8
         settings, overflowed 384 tracks with its             risk. The base's final settings were        edges, final global route 0 edges,
         tightest gcell at 99%. The offer                     taken first and the congestion map read     0 router violations (*Layout of
         selection grows from 15 to 28 comparators            before any remedy. The map showed single    noc_router_c8*, section 3); routed
         an input and 1,520 head wires reach the              edges at the crossbar's read-data inputs    sign-off PASS, setup +0.658 ns
         allocator, while the band grows 5% for               and none in the allocator field, so none    (*Sign-off of noc_router_c8*)
         23% more logic.                                      of the plan's remedies was needed.
   D3    With only a maximum of 5.0 mm2, a build    medium    The outline goal is 4.85 to 5.0 mm2,        the derivative's goals pass at
         left at the default ``NUM_CONN`` of 6                around the outline that synthesis at 8      4.950 mm2; the base's database held
         (4.59 mm2, the same bench figures) would             gives.                                      to the derivative's limits fails
         pass every limit under the derivative's                                                          ``die_area_um2/min`` at 4.591 mm2
         name.                                                                                            (*Sign-off of noc_router_c8*,
                                                                                                          section 4)
   ====  =========================================  ========  ==========================================  ==================================

The outline of the derivative lies 1.0% below the goal's maximum, because
its synthesis gives 1.5% more cell area than the plan's figure of 956,105
um2.

7 Review of backlog promotion in metal
======================================

The plan to make backlog promotion in metal alone on the release 1.0 base
was reviewed against the requirements, the plan, the placement change's
records and the base's spare placement. The five findings below were fixed
in the plan before the change was made. The sections named under "covered
by" are those of the run record *Backlog promotion in metal*.

.. table:: Findings on the metal-only change

   ====  =========================================  ========  ==========================================  ==================================
   row   failing case                               severity  fix                                         covered by
   ====  =========================================  ========  ==========================================  ==================================
   E1    A patch gate past the ready bit, on the    high      Only points that carry every use of the     pre-layout simulation, 12,899
         offer register's side, changes only one              queue's ready bit are used: the placement   endpoints match the patched RTL;
         of the held and granted branches, so a               change's points, or an input of their       it stopped attempt 2 on 23 token
         queue would need two or more gates there             driver that carries the token term alone,   bits; the routed netlist is proved
         and a missed branch fails equivalence.               taken at that driver's pin. Every moved     equivalent (run record *Backlog
                                                              point is simulated again against the        promotion in metal*, section 2)
                                                              patched RTL before the layout is touched.
   E2    The setup loss had no estimate. Spares up  high      Each point's detour is estimated before     attempt table with estimated and
         to 150 um away cost 0.43 ns of 0.528 ns              routing, the stages time with sign-off's    signed-off slack: -0.351 ns,
         in the placement change's first trial,               Liberty and the LEF's via resistance, and   +0.615 ns once the patch gates
         points here lie 250 to 350 um from their             attempts are ranked by sign-off's timing    left the late path, +0.643 ns at
         cluster, and the flow read 0.1 to 0.2 ns             of the extracted database.                  twice the spacing (section 3);
         below sign-off.                                                                                  whole sign-off PASS
   E3    The router moves untouched wires and the   medium    Every untouched net, the clock included,    mask list Metal1 to Metal5 and
         clock trunks, and the frozen clock_tree              is held as special wiring while the patch   Via1 to Via4, frozen checks pass;
         item compares cells, places and sinks                nets are routed, the mask list comes from   clock figures 3.9 ps later
         only, so a mask list from the patch nets             a layer-by-layer comparison of the GDS      insertion and 4.0 ps more skew
         is short.                                            files, and sign-off's clock figures are     than the base's, listed as open
                                                              compared with the base's.                   (sections 5 and 6)
   E4    The spare count rested on 32 cells, but    medium    38 gates are counted, the kinds are         tally by input and spare table by
         the change took 38, and each region holds            tallied by input before assignment, and a   region and kind, 40 spares used,
         4 mux2 and 4 inverters for inputs with up            short input takes a nearer region's spares  no input short (section 2)
         to five such points.                                 or budgets the extra stage.
   E5    Antenna repair by diode or by removing     medium    Antennas are repaired by layer jumpers      one jumper on one net, 0 antenna
         fill breaks the base layers, and long                alone, and a net still over the ratio is a  nets; sign-off's antenna check and
         patch nets into drive-2 inputs are the               shortfall of the change.                    frozen base_layers pass (sections
         likeliest to break the ratio.                                                                    4 and 5)
   ====  =========================================  ========  ==========================================  ==================================

8 Review of the 150 MHz speed grade
===================================

The plan of the grade at 6.667 ns and its limits were reviewed against the
requirements, the plan, the base's specification, constraints, testbench and
release records. The five findings below were fixed in the plan and the
limits before the grade was laid out. The sections named under "covered by"
are those of the run record *Speed grade noc_router_f150*.

.. table:: Findings on the speed grade

   ====  =========================================  ========  ==========================================  ==================================
   row   failing case                               severity  fix                                         covered by
   ====  =========================================  ========  ==========================================  ==================================
   F1    The register bus into the regulators'      medium    No clock of a gate moves. The bus was       sign-off of the bus classes into
         clock-gate enables (+0.648 ns at 7.5,                registered once more beside each input      gate enables and registers: +0.763
         -0.185 ns at 6.667) is 0.7 to 0.85 ns of             behind a define (attempts 4 and 5), which   and +1.121 ns with the stage,
         wire from the west end. Clocking those               raised the bus paths but not the worst      +0.755 and +0.549 ns in the final
         gates later takes slack from the offer               slack. With the repair on the final routes  layout, registers +0.216 ns in
         paths that they start.                               the frozen RTL closes, so the grade takes   attempt 3 (sections 3 and 4);
                                                              no RTL change and keeps the base's          ``regs`` and ``reprogram`` pass at
                                                              netlist f3cc79229413.                       20/3 ns in both simulators
                                                                                                          (section 6)
   F2    The flow read 0.076 ns above sign-off on   medium    The grade's stages repair setup at slow to  attempt table with flow and
         the derivative, and a grade closing near             a margin of 0.10 ns, once more on the       sign-off slack side by side: 0.184,
         zero would land below it at sign-off.                final global routes, and every attempt is   0.063, 0.240, 0.104, 0.013 and
                                                              ranked by sign-off's timing of the          0.081 ns apart (section 4)
                                                              extracted database.
   F3    The base's worst sign-off path, from the   medium    The path was broken down from the base's    sign-off of the class: +0.722 ns,
         best-effort head to the offer (+0.635 ns,            report: 0.555 ns of clock-to-output at 68   its longest stage 0.592 ns into
         -0.198 ns at 6.667), had no remedy.                  fF and 1.231 ns in one nand2b_1 driving     104 fF (section 3)
                                                              160 fF of wire towards the allocator.
                                                              Setup repair at 6.667 ns with its margin
                                                              sizes and buffers that net; no one-hot
                                                              head register was needed.
   F4    With only ports, pins, pin order and       medium    ``[frozen]`` also names TopMetal1 under     frozen 5 of 5 and ir pass; the
         outline frozen, a grade whose grid moved             ``layers``, the static drop takes the       first whole run, with pins placed
         would pass its own sign-off and fail at              base's power file, and every signal pin is  by the placer, failed ``pins`` and
         the top level.                                       placed where the base's floorplan has it.   ``pin_order`` with 645 changes
                                                                                                          (section 5)
   F5    At 7.5 ns the two late changes cost up to  low       The grade takes neither change. Both        ``make f150-eco-benches``: 24 runs
         0.372 ns of setup, which a grade closing             patched testbenches run at 20/3 ns.         pass (section 6)
         near zero can't absorb.
   ====  =========================================  ========  ==========================================  ==================================

9 Review of the power recovery revision
=======================================

The plan of the revision and its power budget were reviewed against the
requirements, the plan and the per-instance power report of the base's
release sign-off. The four findings below were fixed in the plan before the
revision was laid out. Runs are those of the run table, and the sections
named under "covered by" are those of the specification.

.. table:: Findings on the power recovery revision

   ====  =========================================  ========  ==========================================  ==================================
   row   failing case                               severity  fix                                         covered by
   ====  =========================================  ========  ==========================================  ==================================
   G1    A head pointer moves on its queue's        medium    Only the tail pointers (270 flops) are      the testbench on the revision, 12
         grant, which comes from the grant loop.              gated by the base's pattern, from the       of 12 runs in each simulator
         Gated by a registered enable such as the             registered write of their queue (section    (``make lp-bench``, ``make
         non-empty flag and loading on every                  5.1). Head pointers, counts, headroom       lp-bench-four-state``), and
         gated edge, a CPU queue holding 3 flits              counts, token counts and slacks stay        sign-off's mutant draw on the
         and waiting for tokens at rate 0.5 steps             free-running. The gates and the clock       revision, runs 60 and 63
         its head past unread slots, so reads and             tree reached the target, so no covering
         flit order go wrong. With the grant kept             enable was built and none needs a proof
         in the data path the function mends, but             or an assertion.
         the enable's stuck-at-1 mutant changes no
         port.
   G2    Sizing recovery was to give 0.5 to 1 mW.   medium    Sizing recovery is budgeted at 0.2 mW       attempt table with power by group,
         In the base's release sign-off the 2,805             (section 13.5), and the clock gates and     runs 50 to 62 (attempts 10 and 11
         non-clock cells above drive 1 use 2.56               the clock tree carry the 11.3 mW needed.    in runs 59, 61 and 62)
         mW, of which 0.33 mW is internal power.              Measured, it saved 0.19 mW but broke
         The rest is switching of their own                   electrical limits at sign-off, so the
         output nets, which a smaller cell does               revision has none.
         not lower, so downsizing all of them
         saves about 0.2 mW.
   G3    The testbench holds the 12 runs that       medium    Idle power is not measured in this          none, a limit stated in section
         sign-off allows, and every one sends                 revision, and the specification and the     13.5
         flits. The workload's only stretches                 run record say so. Gating the data path
         without flits are its start, with two                registers by their valid bit, which only
         resets and 151 register accesses into                idle cycles would show, waits for a
         the registers that the gates cover, and              revision that adds such a run.
         its last 20 cycles.
   G4    Each SRAM port's enables are one net,      medium    Each port's enables stay one net, and       the revision's sign-off power by
         high on 67% (write) and 70% (read) of                section 13.4 says how sign-off forms the    group beside the access-count
         the workload's cycles, which gives 68.7              figure and what the access count gives.     estimate (section 13.4), run 63
         mW for the 15 macros at the kit's                    The revision changes no SRAM access, so
         energies. The timer multiplies the two               its SRAM figure is the base's.
         enables of a port as independent and
         reports 47.9 mW. A wrapper that stops
         reads by ``B_MEN`` alone, with ``B_REN``
         tied high, would raise the figure by
         about 9 mW while the power falls, and a
         saved read is worth about 36 pJ in the
         figure, not 26 pJ.
   ====  =========================================  ========  ==========================================  ==================================

10 Review of the revision with deadlines from arrival
=====================================================

The plan of the revision with deadlines from arrival was reviewed against
the requirements, the plan and the specification's queue, regulator and
allocator sections, with the outline and macro rows recomputed. The five
findings below were fixed in the plan and the specification (section 14)
before the RTL was written. Bench cases are named by the run of the
revision's testbench copy that holds them, and model variants by
``make model-traces``.

.. table:: Findings on the revision with deadlines from arrival

   ====  =========================================  ========  ==========================================  ==================================
   row   failing case                               severity  fix or reason for none                      covered by
   ====  =========================================  ========  ==========================================  ==================================
   H1    A queue at rate 1.0 holds 10 flits and     high      Each queue keeps five slack registers,      bench ``r_tests`` (a queue at rate
         registers hold F1 to F3. F1 is granted               the head and four behind it, and a read     1.0 drained from depths 5, 6, 10
         in cycle 0 and F4's stamp read issued,               is made only into a free register, so a     and 24, every departure on
         formed at the end of cycle 2, but the                flit read at position 4 is formed when      consecutive cycles; with four
         next offer if granted needs it in cycle              it has reached position 1 (section 14.3).   registers it fails with 7 gaps in
         2. The queue is granted 0.75 flits a                                                             24 grants); model variant
         cycle.                                                                                           ``four_registers``
   H2    A queue holds F1 to F4, F1 to F3 in        medium    Every register belongs to its flit's        bench ``r_tests`` (counts 0 to 6
         registers. F1 is granted in cycle *c*                position. A read in flight keeps its        with a write and a grant in one
         and F4's read issued. In *c* + 1 the                 register, which grants move down with       cycle, bypass at every position,
         count is 3, so the arriving F5 takes                 its flit, a bypass goes to the arriving     a bypass beside a read in flight)
         the first free register, the one                     flit's own position, and a read goes        and ``model`` (a queue offered and
         waiting for F4.                                      only to the slot behind every taken         losing with its read in flight);
                                                              register (sections 14.2 and 14.3).          model variants
                                                                                                          ``bypass_first_free`` and
                                                                                                          ``read_not_taken``
   H3    A receiver returns no credit for 70,000    medium    Each queue counts its unread flits that     bench ``model`` (the bridge output
         cycles. F4's true age is 69,997 but its              have seen at least one, two and three       blocked 131,372 cycles with DMA
         16-bit age is 4,461, so flits written                stamp counter wraps, and a read carries     and CPU flits written throughout,
         near cycle 60,000 on another input are               its count through the wraps it meets in     reads at and across both wraps,
         granted ahead of it.                                 flight, so every age up to saturation is    grant order against the model);
                                                              exact (section 14.4).                       model variants
                                                                                                          ``wrap_take_lost``,
                                                                                                          ``wrap_read_edge`` and
                                                                                                          ``wrap_in_flight``
   H4    A 256x16 macro flat against a row's pin    medium    The flat option is dropped. The stamp       floorplan check (items ``stamp
         edge leaves 47 Metal1 and 47 Metal3                  memories stand upright in the band, and     memories``, ``pin channels``,
         tracks for about 215 pins.                           each row keeps a pin channel of 71.8 um     seen failing on a flat stamp memory
                                                              (section 14.8).                             and on one 20 um from its row);
                                                                                                          the two upright placements
                                                                                                          compared at global route
   H5    Deadline 4,000, F1 to F4 written into an   low       One rule: the deadline in force when the    bench ``r_tests`` (nine flits
         empty queue in cycles 100 to 103, and                slack is formed, with a bypassed flit       queued, five formed and four
         the deadline set to 50 in cycle 200.                 formed in its write cycle, so a flit        unread, the deadline written from
         The two rules in the plan give F4 3,801              that finds its queue empty behaves as       200 to 0 while they wait, and a
         and -149.                                            in the base (sections 14.1 and 14.2).       read-ahead slack checked to the
                                                                                                          cycle)
   ====  =========================================  ========  ==========================================  ==================================

Row S2 of section 2 is closed by this revision alone. In
``review_arrival_order`` all ten SDRAM flits leave before the first CPU
flit, and the eight-flit burst with deadline 20 beside an SDRAM stream
leaves within its deadline (bench ``review`` on the revision).

11 Review of the integration trial
==================================

The plan of the trial top level ``noc_strip`` was reviewed against the
requirements, the plan, the integration notes and the base's hand-off
views. The four findings below were taken into the specification (section
15) before the strip's RTL was written, and the views' generator was
corrected for rows I2 and I4 before the strip's recorded run. Runs are those
of the run table.

.. table:: Findings on the integration trial

   ====  ==========================================  ========  ==========================================  ==================================
   row   failing case                                severity  fix                                         covered by
   ====  ==========================================  ========  ==========================================  ==================================
   I1    The SDRAM and flash pins of the block       high      The top's pins lie along each band in the   global route at placement (run 82,
         share a window of about 196 um between its            order of their partner registers, on the    make strip-compare): pins along
         south SRAMs. With the top's pins straight             block's side, so only the block-side nets   the bands no overflow, the
         outside the block's pins, about 243 of                converge on each window (specification,     window's tightest area 76%; pins
         their 320 partner flops lie beside the                section 15.5). The outline stays at about   straight outside 184 overflow
         window, each with two nets through the                5.2 mm2 with bands of about 50 um.          markers, 162 at the window,
         window's sides: about 243 a side against                                                          tightest 134%; floorplan check
         238 horizontal tracks of a 50 um band.                                                            items pin sides and pin order,
                                                                                                           each seen failing
   I2    The integration notes' insertion delay      high      The target is the mean arrival of the 808   flat clock table of the strip (run
         (2.438, 1.532, 1.029 ns; 0.436 ns on                  port registers on clk and 67 on cfg_clk     81): partners against port
         cfg_clk) is sign-off's mean over all                  from the block's clock pins, measured flat  registers -0.1, -12.3, -14.7 ps on
         registers from the input of the driver                on the routed block at each corner. The     clk and -8.6, -9.3, -10.1 ps on
         that the block's constraints put on its               views carry it as the clock pins' clock-    cfg_clk at slow, typical and fast,
         clock pin. The port registers lie 0.367 ns            tree path tables (2.415, 1.529, 1.032 ns    limit 100 ps
         from the cfg_clk pin, and the views                   on clk; 0.367, 0.236, 0.162 ns on cfg_clk,
         carried only the latest register path and             at a sharp edge), and the top balances its
         the SRAM taps on clk, so partners balanced            partners to it (section 15.3).
         to either sit 70 to 150 ps late.
   I3    Every kit flop has a reset pin, so the      medium    Each partner synchroniser is bypassed by    scan shift through all eight
         partners' synchroniser flops become scan              its reset pin in scan_mode, as the block's  chains with the block's routed
         flops on chains 0 to 7. In shift the                  are, and no chain ends on a synchroniser's  netlist (checks of run 81), which
         tester holds rst_n high and the                       first stage (section 15.1).                 fails on 7 chains with the bypass
         synchronisers carry shift data, so a 0                                                            taken out; partner reset bench;
         reaching a second stage clears that                                                               strip bench run scan
         partner's valid and credit registers in
         mid-shift and the flush of chains 0 to 6
         fails.
   I4    The views came from the router's own        medium    The base's views are written from sign-     Liberty against flat table of
         extractor, which finds 4.7% more wire                 off's own extraction of the base, its SPEF  every interface, corner and mode
         capacitance than sign-off's, so a flat run            of each corner, which the hand-off folder   (run 81): all within the band but
         on the hand-off parasitics agrees with the            now carries, and the flat run reads each    bridge_rx setup at slow, a listed
         views by construction, while one on sign-             level's sign-off SPEF (section 15.7).       miss (see below); views from the
         off's parasitics reads their clock-to-                                                            old extraction outside it by up to
         output long and their hold optimistic at                                                          141 ps (run 78)
         the partners.
   ====  ==========================================  ========  ==========================================  ==================================

Also found by the trial itself, each with its record in the run record
*Integration trial noc_strip*:

- The sign-off timer drops the coupling capacitance of the boundary nets
  when the block's SPEF is read under its instance path, which made the
  flat run 60 to 90 ps optimistic on weakly driven block outputs. The flat
  script reads it with coupling kept (run 81).
- The block's four ``bridge_rx_conn`` inputs carry 0.22 to 0.31 pF of the
  block's own wire ahead of its first buffer. The view lumps that load at
  the pin, and flat timing sees the wire's resistance shield part of it
  from the top's driver, so the view's setup slack lies 56 ps below flat at
  the slow corner, 6 ps past the band, and its hold on those pins up to
  55 ps above flat (the interface's worst hold is another pin). Re-tabling
  the views' output arcs on a finer load index changed no arc by more than
  4.2 ps, and a drive-8 buffer at each pin brought the typical and fast
  corners into the band but not the slow one. A buffer at each pin inside
  the block would close it; the miss is listed (``signoff/pending``) and
  the integration notes give the rule.
- The 808 port registers of ``clk`` include the first and last register of
  each scan chain: without the scan pins there are 800.
- The router's antenna check starts a block pin's antenna at the pin's
  layer, so a long Metal3 run to a block input passed in the flow and
  failed sign-off's check (ratio 306, run 77). The flow now checks the
  routed top by sign-off's reading and buffers each failing net beside the
  block's pin. The block's abstract carries its pins' antenna areas, which
  a check of the views compares with the routed nets.
- The layout's chains drive the block's scan inputs, which the RTL joins to
  the top's ports, so sign-off compares them held at 0 in function mode,
  where the block does not read them.
