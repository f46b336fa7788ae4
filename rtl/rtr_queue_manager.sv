// ----------------------------------------------------------------------------
// rtr_queue_manager.sv : flit queues, SRAMs and credit return of one input
// ----------------------------------------------------------------------------

module rtr_queue_manager
  import rtr_pkg::*;
#(
  parameter int NUM_CONN   = 8,
  parameter int PORT_INDEX = 0,
  parameter bit LOW_POWER  = 1'b0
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
