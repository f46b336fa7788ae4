// ----------------------------------------------------------------------------
// rtr_queue_manager.sv : flit queues, SRAMs and credit return of one input
// ----------------------------------------------------------------------------

module rtr_queue_manager
  import rtr_pkg::*;
#(
  parameter int NUM_CONN   = 8,
  parameter int PORT_INDEX = 0,
  parameter bit LOW_POWER  = 1'b0,
  parameter bit ARRIVAL_STAMP = 1'b0
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_mode,

  input  logic                 lk_valid,
  input  logic                 lk_drop,
  input  logic                 lk_guar,
  input  logic [QIDX_BITS-1:0] lk_queue,
  input  logic [PORT_BITS-1:0] lk_be_port,
  input  logic [FLIT_BITS-1:0] lk_flit,
  output logic                 drop_full,
  output logic                 rx_credit,

  input  logic                 offer_valid,
  input  logic                 offer_guar,
  input  logic [QIDX_BITS-1:0] offer_queue,
  input  logic [PORT_BITS-1:0] offer_port,
  input  logic                 grant,

  output logic [NUM_CONN-1:0]  g_nonempty,
  output logic [NUM_CONN-1:0]  g_several,
  output logic [NUM_CONN-1:0]  g_full,
  output logic                 be_nonempty,
  output logic                 be_several,
  output logic [PORT_BITS-1:0] be_port_head,
  output logic [PORT_BITS-1:0] be_port_next,

  output logic                 xb_valid,
  output logic [PORT_BITS-1:0] xb_port,
  output logic [FLIT_BITS-1:0] xb_flit,

  // Slack registers of the revision with deadlines from arrival
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [NUM_CONN-1:0][DL_BITS-1:0]    deadline,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [NUM_CONN-1:0][SLACK_BITS-1:0] slack_head,
  output logic [NUM_CONN-1:0][SLACK_BITS-1:0] slack_second,
  output logic [NUM_CONN-1:0]                 head_formed,
  output logic [NUM_CONN-1:0]                 second_formed,

  // The only register here is read-only, so the write data is not used
  /* verilator lint_off UNUSEDSIGNAL */
  input  cfg_bus_t             bus,
  /* verilator lint_on UNUSEDSIGNAL */
  output cfg_rsp_t             rsp
);

  localparam int QUEUE_SIZE  = queue_size(NUM_CONN);
  localparam int COUNT_BITS  = $clog2(QUEUE_SIZE + 1);
  localparam int BE_BITS     = $clog2(BE_SLOTS);
  localparam int ROOM_BITS   = $clog2(BE_SLOTS + 1);

  // ---------------------------------------------------------------------------
  // Queue selection
  // ---------------------------------------------------------------------------

  logic [NUM_CONN-1:0] write_target;
  logic [NUM_CONN-1:0] read_target;

  always_comb begin
    for (int q = 0; q < NUM_CONN; q++) begin
      write_target[q] = lk_guar & (lk_queue == QIDX_BITS'(q));
      read_target[q]  = offer_guar & (offer_queue == QIDX_BITS'(q));
    end
  end

  // Write or drop in the lookup cycle
  logic                be_full;
  logic                target_full;
  logic                accept;
  logic                write_en;
  logic [NUM_CONN-1:0] g_write;
  logic                be_write;

  assign target_full = lk_guar ? |(write_target & g_full) : be_full;
  assign accept      = lk_valid & ~lk_drop;
  assign write_en    = accept & ~target_full;
  assign drop_full   = accept & target_full;
  assign g_write     = write_target & {NUM_CONN{write_en}};
  assign be_write    = write_en & ~lk_guar;

  // Grant of the offered head
  logic                offer_taken;
  logic [NUM_CONN-1:0] g_grant;
  logic                be_grant;

  assign offer_taken = grant & offer_valid;
  assign g_grant     = read_target & {NUM_CONN{offer_taken}};
  assign be_grant    = offer_taken & ~offer_guar;

  // ---------------------------------------------------------------------------
  // Guaranteed queues
  // ---------------------------------------------------------------------------

  // Pointers hold absolute slot addresses, so the SRAM address needs no adder
  logic [NUM_CONN-1:0][SLOT_BITS-1:0]  g_head_q;
  logic [NUM_CONN-1:0][SLOT_BITS-1:0]  g_tail_q;
  logic [NUM_CONN-1:0][COUNT_BITS-1:0] g_count_q;

  for (genvar q = 0; q < NUM_CONN; q++) begin : g_queue

    localparam logic [SLOT_BITS-1:0] FIRST = SLOT_BITS'(q * QUEUE_SIZE);
    localparam logic [SLOT_BITS-1:0] LAST  = SLOT_BITS'(q * QUEUE_SIZE + QUEUE_SIZE - 1);

    // A write never meets a full queue, so the sum fits the count
    logic [COUNT_BITS-1:0] count_kept;
    logic [COUNT_BITS-1:0] count_taken;

    assign count_kept  = g_count_q[q] + {{(COUNT_BITS-1){1'b0}}, g_write[q]};
    assign count_taken = count_kept - 1'b1;

    if (LOW_POWER) begin : g_tail_gate

      // The tail pointer steps on every edge of its clock, which runs only
      // for a write into this queue
      logic tail_clk;

      rtr_clock_gate u_gate (
        .clk         (clk),
        .enable      (g_write[q]),
        .test_enable (scan_mode),
        .gated_clk   (tail_clk)
      );

      always_ff @(posedge tail_clk or negedge rst_n) begin
        if (!rst_n) begin
          g_tail_q[q] <= FIRST;
        end else begin
          g_tail_q[q] <= (g_tail_q[q] == LAST) ? FIRST : g_tail_q[q] + 1'b1;
        end
      end

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          g_head_q[q]   <= FIRST;
          g_count_q[q]  <= '0;
          g_nonempty[q] <= 1'b0;
          g_several[q]  <= 1'b0;
          g_full[q]     <= 1'b0;
        end else begin
          if (g_grant[q]) begin
            g_head_q[q] <= (g_head_q[q] == LAST) ? FIRST : g_head_q[q] + 1'b1;
          end

          // The grant arrives late, so both outcomes are prepared
          if (g_grant[q]) begin
            g_count_q[q]  <= count_taken;
            g_nonempty[q] <= count_kept > 1;
            g_several[q]  <= count_kept > 2;
            g_full[q]     <= 1'b0;
          end else begin
            g_count_q[q]  <= count_kept;
            g_nonempty[q] <= count_kept > 0;
            g_several[q]  <= count_kept > 1;
            g_full[q]     <= count_kept == COUNT_BITS'(QUEUE_SIZE);
          end
        end
      end

    end else begin : g_pointers

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          g_head_q[q]   <= FIRST;
          g_tail_q[q]   <= FIRST;
          g_count_q[q]  <= '0;
          g_nonempty[q] <= 1'b0;
          g_several[q]  <= 1'b0;
          g_full[q]     <= 1'b0;
        end else begin
          if (g_write[q]) begin
            g_tail_q[q] <= (g_tail_q[q] == LAST) ? FIRST : g_tail_q[q] + 1'b1;
          end
          if (g_grant[q]) begin
            g_head_q[q] <= (g_head_q[q] == LAST) ? FIRST : g_head_q[q] + 1'b1;
          end

          // The grant arrives late, so both outcomes are prepared
          if (g_grant[q]) begin
            g_count_q[q]  <= count_taken;
            g_nonempty[q] <= count_kept > 1;
            g_several[q]  <= count_kept > 2;
            g_full[q]     <= 1'b0;
          end else begin
            g_count_q[q]  <= count_kept;
            g_nonempty[q] <= count_kept > 0;
            g_several[q]  <= count_kept > 1;
            g_full[q]     <= count_kept == COUNT_BITS'(QUEUE_SIZE);
          end
        end
      end

    end

  end

  // ---------------------------------------------------------------------------
  // Best-effort queue
  // ---------------------------------------------------------------------------

  logic [BE_BITS-1:0] be_head_q;
  logic [BE_BITS-1:0] be_tail_q;
  logic [BE_BITS:0]   be_count_q;
  logic [BE_BITS:0]   be_count_kept;
  logic [BE_BITS:0]   be_count_taken;

  assign be_count_kept  = be_count_q + {{BE_BITS{1'b0}}, be_write};
  assign be_count_taken = be_count_kept - 1'b1;

  if (LOW_POWER) begin : g_be_tail_gate

    logic be_tail_clk;

    rtr_clock_gate u_gate (
      .clk         (clk),
      .enable      (be_write),
      .test_enable (scan_mode),
      .gated_clk   (be_tail_clk)
    );

    always_ff @(posedge be_tail_clk or negedge rst_n) begin
      if (!rst_n) begin
        be_tail_q <= '0;
      end else begin
        be_tail_q <= be_tail_q + 1'b1;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        be_head_q   <= '0;
        be_count_q  <= '0;
        be_nonempty <= 1'b0;
        be_several  <= 1'b0;
        be_full     <= 1'b0;
      end else begin
        if (be_grant) begin
          be_head_q <= be_head_q + 1'b1;
        end
        if (be_grant) begin
          be_count_q  <= be_count_taken;
          be_nonempty <= be_count_kept > 1;
          be_several  <= be_count_kept > 2;
          be_full     <= 1'b0;
        end else begin
          be_count_q  <= be_count_kept;
          be_nonempty <= be_count_kept > 0;
          be_several  <= be_count_kept > 1;
          be_full     <= be_count_kept == (BE_BITS+1)'(BE_SLOTS);
        end
      end
    end

  end else begin : g_be_pointers

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        be_head_q   <= '0;
        be_tail_q   <= '0;
        be_count_q  <= '0;
        be_nonempty <= 1'b0;
        be_several  <= 1'b0;
        be_full     <= 1'b0;
      end else begin
        if (be_write) begin
          be_tail_q <= be_tail_q + 1'b1;
        end
        if (be_grant) begin
          be_head_q <= be_head_q + 1'b1;
        end
        if (be_grant) begin
          be_count_q  <= be_count_taken;
          be_nonempty <= be_count_kept > 1;
          be_several  <= be_count_kept > 2;
          be_full     <= 1'b0;
        end else begin
          be_count_q  <= be_count_kept;
          be_nonempty <= be_count_kept > 0;
          be_several  <= be_count_kept > 1;
          be_full     <= be_count_kept == (BE_BITS+1)'(BE_SLOTS);
        end
      end
    end

  end

  // Output port of every queued best-effort flit
  logic                               be_port_clk;
  logic [BE_SLOTS-1:0][PORT_BITS-1:0] be_port_q;
  logic [BE_BITS-1:0]                 be_head_after;

  rtr_clock_gate u_be_port_gate (
    .clk         (clk),
    .enable      (be_write),
    .test_enable (scan_mode),
    .gated_clk   (be_port_clk)
  );

  always_ff @(posedge be_port_clk or negedge rst_n) begin
    if (!rst_n) begin
      be_port_q <= '0;
    end else if (be_write) begin
      be_port_q[be_tail_q] <= lk_be_port;
    end
  end

  assign be_head_after = be_head_q + 1'b1;
  assign be_port_head  = be_port_q[be_head_q];
  assign be_port_next  = be_port_q[be_head_after];

  // ---------------------------------------------------------------------------
  // SRAM access
  // ---------------------------------------------------------------------------

  logic [SLOT_BITS-1:0] write_slot;
  logic [SLOT_BITS-1:0] read_slot;
  logic [WORD_BITS-1:0] write_word;
  // Bits 79 and 78 are written as zero and never read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [WORD_BITS-1:0] read_word;
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    write_slot = lk_guar ? '0 : SLOT_BITS'(BE_BASE) | SLOT_BITS'(be_tail_q);
    read_slot  = offer_guar ? '0 : SLOT_BITS'(BE_BASE) | SLOT_BITS'(be_head_q);
    for (int q = 0; q < NUM_CONN; q++) begin
      write_slot = write_slot | (g_tail_q[q] & {SLOT_BITS{write_target[q]}});
      read_slot  = read_slot | (g_head_q[q] & {SLOT_BITS{read_target[q]}});
    end
  end

  assign write_word = {{(WORD_BITS-FLIT_BITS){1'b0}}, lk_flit};

  rtr_sram_2p #(
    .WIDTH (32)
  ) u_sram_low (
    .clk    (clk),
    .a_en   (write_en),
    .a_addr (write_slot),
    .a_din  (write_word[31:0]),
    .b_en   (offer_valid),
    .b_addr (read_slot),
    .b_dout (read_word[31:0])
  );

  rtr_sram_2p #(
    .WIDTH (32)
  ) u_sram_mid (
    .clk    (clk),
    .a_en   (write_en),
    .a_addr (write_slot),
    .a_din  (write_word[63:32]),
    .b_en   (offer_valid),
    .b_addr (read_slot),
    .b_dout (read_word[63:32])
  );

  rtr_sram_2p #(
    .WIDTH (16)
  ) u_sram_high (
    .clk    (clk),
    .a_en   (write_en),
    .a_addr (write_slot),
    .a_din  (write_word[79:64]),
    .b_en   (offer_valid),
    .b_addr (read_slot),
    .b_dout (read_word[79:64])
  );

  // Read data is registered straight from the macro pins because the SRAM
  // clock-to-output leaves no room for logic in that cycle.
  logic [FLIT_BITS-1:0] read_data_q;

  always_ff @(posedge clk) begin
    read_data_q <= read_word[FLIT_BITS-1:0];
  end

  // Grant and port follow the read data by two cycles
  logic                 taken_q;
  logic [PORT_BITS-1:0] taken_port_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taken_q      <= 1'b0;
      taken_port_q <= '0;
      xb_valid     <= 1'b0;
      xb_port      <= '0;
    end else begin
      taken_q      <= offer_taken;
      taken_port_q <= offer_port;
      xb_valid     <= taken_q;
      xb_port      <= taken_port_q;
    end
  end

  assign xb_flit = read_data_q;

  // ---------------------------------------------------------------------------
  // Arrival stamps and slack registers
  // ---------------------------------------------------------------------------

  if (ARRIVAL_STAMP) begin : g_stamp

    localparam int POSITIONS   = 5;
    localparam int TAKEN_BITS  = 3;
    localparam int AGE_BITS    = 18;
    localparam logic [SLACK_BITS-1:0] SLACK_MOST_LATE = {1'b1, {(SLACK_BITS - 1){1'b0}}};
    localparam logic signed [AGE_BITS:0] FORMED_FLOOR = -19'sd65536;

    // Stamp counter, equal in every input after reset
    logic [15:0] stamp_count_q;
    logic        wrap;

    assign wrap = &stamp_count_q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stamp_count_q <= '0;
      end else begin
        stamp_count_q <= stamp_count_q + 16'd1;
      end
    end

    // Per-queue state
    logic [NUM_CONN-1:0][TAKEN_BITS-1:0]              taken_count_q;
    logic [NUM_CONN-1:0][SLOT_BITS-1:0]               read_ptr_q;
    logic [NUM_CONN-1:0][2:0][COUNT_BITS-1:0]         wrapped_q;
    logic [NUM_CONN-1:0][POSITIONS-1:0][SLACK_BITS-1:0] slack_q;
    logic [NUM_CONN-1:0][POSITIONS-1:0]               formed_q;

    // Read-ahead of the offered queue
    logic [NUM_CONN-1:0] unread;
    logic [NUM_CONN-1:0] read_issue;
    logic [SLOT_BITS-1:0] stamp_read_slot;
    logic [TAKEN_BITS-1:0] read_position;
    logic [1:0]           read_wraps;

    always_comb begin
      stamp_read_slot = '0;
      read_position   = '0;
      read_wraps      = '0;
      for (int q = 0; q < NUM_CONN; q++) begin
        unread[q]     = g_count_q[q] > COUNT_BITS'(taken_count_q[q]);
        read_issue[q] = offer_valid & read_target[q] & unread[q] & (taken_count_q[q] < TAKEN_BITS'(POSITIONS));
        stamp_read_slot = stamp_read_slot | (read_ptr_q[q] & {SLOT_BITS{read_target[q]}});
        read_position   = read_position | (taken_count_q[q] & {TAKEN_BITS{read_target[q]}});
        if (read_target[q]) begin
          read_wraps = 2'(wrapped_q[q][0] != '0) + 2'(wrapped_q[q][1] != '0) + 2'(wrapped_q[q][2] != '0);
        end
      end
    end

    // Stamp memory, written for every guaranteed flit
    logic [15:0] stamp_dout;

    rtr_sram_2p #(
      .WIDTH (16)
    ) u_sram_stamp (
      .clk    (clk),
      .a_en   (write_en & lk_guar),
      .a_addr (write_slot),
      .a_din  (stamp_count_q),
      .b_en   (|read_issue),
      .b_addr (stamp_read_slot),
      .b_dout (stamp_dout)
    );

    // Reads in flight. Each keeps its flit's position, which falls with
    // every grant of its queue.
    logic                  issued_q;
    logic [NUM_CONN-1:0]   issued_queue_q;
    logic [TAKEN_BITS-1:0] issued_position_q;
    logic [1:0]            issued_wraps_q;
    logic                  landing_q;
    logic [NUM_CONN-1:0]   landing_queue_q;
    logic [TAKEN_BITS-1:0] landing_position_q;
    logic [1:0]            landing_wraps_q;
    logic [15:0]           stamp_q;

    // Saturating step down. Each borrow is its own reduction of the lower
    // bits, because a subtractor here maps to a ripple chain of 16 gates.
    function automatic logic [SLACK_BITS-1:0] slack_step(input logic [SLACK_BITS-1:0] value);
      logic [SLACK_BITS-1:0] borrow;
      for (int i = 0; i < SLACK_BITS; i++) begin
        borrow[i] = ~|(value & SLACK_BITS'((32'd1 << i) - 32'd1));
      end
      return (value == SLACK_MOST_LATE) ? value : value ^ borrow;
    endfunction

    function automatic logic [1:0] wraps_step(input logic [1:0] wraps, input logic step);
      return (step && wraps != 2'd3) ? wraps + 2'd1 : wraps;
    endfunction

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        issued_q           <= 1'b0;
        issued_queue_q     <= '0;
        issued_position_q  <= '0;
        issued_wraps_q     <= '0;
        landing_q          <= 1'b0;
        landing_queue_q    <= '0;
        landing_position_q <= '0;
        landing_wraps_q    <= '0;
      end else begin
        issued_q           <= |read_issue;
        issued_queue_q     <= read_issue;
        issued_position_q  <= read_position - TAKEN_BITS'(|(read_issue & g_grant));
        issued_wraps_q     <= wraps_step(read_wraps, wrap);
        landing_q          <= issued_q;
        landing_queue_q    <= issued_queue_q;
        landing_position_q <= issued_position_q - TAKEN_BITS'(|(issued_queue_q & g_grant));
        landing_wraps_q    <= wraps_step(issued_wraps_q, wrap);
      end
    end

    // The stamp is registered straight from the macro pins, as the flit is
    always_ff @(posedge clk) begin
      stamp_q <= stamp_dout;
    end

    // Formation of a read-ahead slack: deadline less one less the age
    logic [DL_BITS-1:0]    landing_deadline;
    logic [AGE_BITS-1:0]   age;
    logic [AGE_BITS:0]     formed_wide;
    logic [SLACK_BITS-1:0] formed_slack;

    always_comb begin
      landing_deadline = '0;
      for (int q = 0; q < NUM_CONN; q++) begin
        landing_deadline = landing_deadline | (deadline[q] & {DL_BITS{landing_queue_q[q]}});
      end
    end

    assign age          = {landing_wraps_q, stamp_count_q} - {2'b00, stamp_q};
    assign formed_wide  = {3'b000, landing_deadline} - (AGE_BITS + 1)'(1) - {1'b0, age};
    assign formed_slack = (signed'(formed_wide) < FORMED_FLOOR) ? SLACK_MOST_LATE : formed_wide[SLACK_BITS-1:0];

    // Registers ahead of each head
    for (genvar q = 0; q < NUM_CONN; q++) begin : g_ahead

      localparam logic [SLOT_BITS-1:0] FIRST = SLOT_BITS'(q * QUEUE_SIZE);
      localparam logic [SLOT_BITS-1:0] LAST  = SLOT_BITS'(q * QUEUE_SIZE + QUEUE_SIZE - 1);

      logic                  no_unread;
      logic                  bypass_held;
      logic                  bypass_granted;
      logic                  bypass;
      logic                  landing;
      logic [SLACK_BITS-1:0] bypass_slack;
      logic [SLOT_BITS-1:0]  read_ptr_one;
      logic [SLOT_BITS-1:0]  read_ptr_two;
      logic [1:0]            read_step;
      logic [COUNT_BITS-1:0] unread_next;
      logic [2:0]            wrapped_taken;
      logic                  unread_write;

      // An arriving flit goes straight into its position's register when no
      // flit ahead of it is still unread
      assign no_unread      = g_count_q[q] == COUNT_BITS'(taken_count_q[q]) + COUNT_BITS'(read_issue[q]);
      assign bypass_held    = g_write[q] & no_unread & (g_count_q[q] < COUNT_BITS'(POSITIONS));
      assign bypass_granted = g_write[q] & no_unread;
      assign bypass         = g_grant[q] ? bypass_granted : bypass_held;
      assign landing        = landing_q & landing_queue_q[q];
      assign bypass_slack   = {1'b0, deadline[q]} - SLACK_BITS'(1);

      assign read_ptr_one = (read_ptr_q[q] == LAST) ? FIRST : read_ptr_q[q] + 1'b1;
      assign read_ptr_two = (read_ptr_one == LAST) ? FIRST : read_ptr_one + 1'b1;
      assign read_step    = 2'(read_issue[q]) + 2'(bypass);

      assign unread_write = g_write[q] & ~bypass;
      assign unread_next  = g_count_q[q] - COUNT_BITS'(taken_count_q[q]) - COUNT_BITS'(read_issue[q])
                         + COUNT_BITS'(unread_write);

      for (genvar k = 0; k < 3; k++) begin : g_wrapped
        assign wrapped_taken[k] = read_issue[q] & (wrapped_q[q][k] != '0);
      end

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          taken_count_q[q]    <= '0;
          read_ptr_q[q] <= FIRST;
          wrapped_q[q]  <= '0;
        end else begin
          taken_count_q[q] <= taken_count_q[q] + TAKEN_BITS'(read_issue[q]) + TAKEN_BITS'(bypass)
                      - TAKEN_BITS'(g_grant[q]);
          case (read_step)
            2'd1:    read_ptr_q[q] <= read_ptr_one;
            2'd2:    read_ptr_q[q] <= read_ptr_two;
            default: read_ptr_q[q] <= read_ptr_q[q];
          endcase

          // Unread flits that have seen at least one, two and three wraps
          if (wrap) begin
            wrapped_q[q][0] <= unread_next;
            wrapped_q[q][1] <= wrapped_q[q][0] - COUNT_BITS'(wrapped_taken[0]);
            wrapped_q[q][2] <= wrapped_q[q][1] - COUNT_BITS'(wrapped_taken[1]);
          end else begin
            for (int k = 0; k < 3; k++) begin
              wrapped_q[q][k] <= wrapped_q[q][k] - COUNT_BITS'(wrapped_taken[k]);
            end
          end
        end
      end

      // Both outcomes are prepared and the grant only selects
      for (genvar k = 0; k < POSITIONS; k++) begin : g_position

        logic [SLACK_BITS-1:0] own_step;
        logic [SLACK_BITS-1:0] next_step;
        logic [SLACK_BITS-1:0] slack_held;
        logic [SLACK_BITS-1:0] slack_granted;
        logic                  formed_held;
        logic                  formed_granted;

        assign own_step = slack_step(slack_q[q][k]);

        if (k < POSITIONS - 1) begin : g_behind
          assign next_step = slack_step(slack_q[q][k+1]);
          assign formed_granted = formed_q[q][k+1]
                                | (landing & (landing_position_q == TAKEN_BITS'(k + 1)))
                                | (bypass_granted & (g_count_q[q] == COUNT_BITS'(k + 1)));
        end else begin : g_last
          assign next_step      = own_step;
          assign formed_granted = bypass_granted & (g_count_q[q] == COUNT_BITS'(k + 1));
        end

        always_comb begin
          if (landing && landing_position_q == TAKEN_BITS'(k)) begin
            slack_held = formed_slack;
          end else if (bypass_held && g_count_q[q] == COUNT_BITS'(k)) begin
            slack_held = bypass_slack;
          end else begin
            slack_held = own_step;
          end
          if (landing && landing_position_q == TAKEN_BITS'(k + 1)) begin
            slack_granted = formed_slack;
          end else if (bypass_granted && g_count_q[q] == COUNT_BITS'(k + 1)) begin
            slack_granted = bypass_slack;
          end else begin
            slack_granted = next_step;
          end
        end

        assign formed_held = formed_q[q][k]
                           | (landing & (landing_position_q == TAKEN_BITS'(k)))
                           | (bypass_held & (g_count_q[q] == COUNT_BITS'(k)));

        always_ff @(posedge clk or negedge rst_n) begin
          if (!rst_n) begin
            slack_q[q][k]  <= '0;
            formed_q[q][k] <= 1'b0;
          end else begin
            slack_q[q][k]  <= g_grant[q] ? slack_granted : slack_held;
            formed_q[q][k] <= g_grant[q] ? formed_granted : formed_held;
          end
        end

      end

      assign slack_head[q]    = slack_q[q][0];
      assign slack_second[q]  = slack_q[q][1];
      assign head_formed[q]   = formed_q[q][0];
      assign second_formed[q] = formed_q[q][1];

    end

    // Reads go only to slots that hold a flit, behind every taken register
    a_read_unread : assert property (@(posedge clk) disable iff (!rst_n) !(|read_issue) || (read_position == TAKEN_BITS'(POSITIONS - 1)));

  end else begin : g_no_stamp

    assign slack_head    = '0;
    assign slack_second  = '0;
    assign head_formed   = '0;
    assign second_formed = '0;

  end

  // ---------------------------------------------------------------------------
  // Credit return
  // ---------------------------------------------------------------------------

  // Each queue keeps its headroom, its free space less the reservation R.
  // A credit is returned only while every headroom is at least one, which
  // keeps R within the smallest free space without a minimum tree.
  localparam int ROOMS = NUM_CONN + 1;

  logic [ROOMS-1:0][ROOM_BITS-1:0] headroom_q;
  logic [ROOMS-1:0]                room_left_q;
  logic [ROOMS-1:0]                room_write;
  logic [ROOMS-1:0]                room_grant;
  logic [1:0]                      start_q;
  logic                            credit_start;
  logic                            credit_return;

  assign room_write    = {be_write, g_write};
  assign room_grant    = {be_grant, g_grant};
  assign credit_start  = &start_q;
  assign credit_return = credit_start & (&room_left_q);

  // Credits start in the fourth cycle after the reset ends
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_q   <= '0;
      rx_credit <= 1'b0;
    end else begin
      if (!credit_start) begin
        start_q <= start_q + 1'b1;
      end
      rx_credit <= credit_return;
    end
  end

  for (genvar i = 0; i < ROOMS; i++) begin : g_room

    localparam int ROOM_RESET = (i == NUM_CONN) ? BE_SLOTS : QUEUE_SIZE;

    logic [ROOM_BITS-1:0] room_kept;

    assign room_kept = headroom_q[i]
                     + {{(ROOM_BITS-1){1'b0}}, lk_valid}
                     - {{(ROOM_BITS-1){1'b0}}, room_write[i]}
                     - {{(ROOM_BITS-1){1'b0}}, credit_return};

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        headroom_q[i]  <= ROOM_BITS'(ROOM_RESET);
        room_left_q[i] <= 1'b1;
      end else begin
        headroom_q[i]  <= room_kept + {{(ROOM_BITS-1){1'b0}}, room_grant[i]};
        room_left_q[i] <= room_grant[i] | (room_kept != '0);
      end
    end

  end

  // ---------------------------------------------------------------------------
  // Register response
  // ---------------------------------------------------------------------------

  logic        empty_hit;
  logic [31:0] empty_flags;

  assign empty_hit = bus.valid & (bus.addr[11:9] == PORT_BITS'(PORT_INDEX)) & (bus.addr[8:0] == OFS_EMPTY);

  always_comb begin
    empty_flags                 = '0;
    empty_flags[NUM_CONN-1:0]   = ~g_nonempty;
    empty_flags[16]             = ~be_nonempty;
  end

  if (LOW_POWER) begin : g_rsp_gate

    logic rsp_clk;

    rtr_clock_gate u_gate (
      .clk         (clk),
      .enable      (bus.valid | rsp.hit),
      .test_enable (scan_mode),
      .gated_clk   (rsp_clk)
    );

    always_ff @(posedge rsp_clk or negedge rst_n) begin
      if (!rst_n) begin
        rsp <= '0;
      end else begin
        rsp.hit   <= empty_hit;
        rsp.error <= empty_hit & bus.write;
        rsp.rdata <= empty_hit ? empty_flags : '0;
      end
    end

  end else begin : g_rsp

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        rsp <= '0;
      end else begin
        rsp.hit   <= empty_hit;
        rsp.error <= empty_hit & bus.write;
        rsp.rdata <= empty_hit ? empty_flags : '0;
      end
    end

  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  logic offer_held;

  assign offer_held = offer_guar ? |(read_target & g_nonempty) : be_nonempty;

  a_grant_from_queue : assert property (@(posedge clk) disable iff (!rst_n) !offer_taken || offer_held);

endmodule
