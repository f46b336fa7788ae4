// ----------------------------------------------------------------------------
// rtr_regulator.sv : token buckets and head slack of one input
// ----------------------------------------------------------------------------

module rtr_regulator
  import rtr_pkg::*;
#(
  parameter int NUM_CONN   = 8,
  parameter int PORT_INDEX = 0,
  parameter bit LOW_POWER  = 1'b0,
  parameter bit ARRIVAL_STAMP = 1'b0
) (
  input  logic                                clk,
  // verilator lint_off SYNCASYNCNET
  // The token assertion reads the reset only to disable itself
  input  logic                                rst_n,
  // verilator lint_on SYNCASYNCNET
  input  logic                                scan_mode,
  input  logic [NUM_CONN-1:0]                 g_nonempty,
  input  logic [NUM_CONN-1:0]                 g_several,
  // verilator lint_off UNUSEDSIGNAL
  // Full flags are wired for backlog promotion and stay unused in the base
  input  logic [NUM_CONN-1:0]                 g_full,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [NUM_CONN-1:0]                 queue_idle,
  input  logic                                offer_valid,
  input  logic                                offer_guar,
  input  logic [QIDX_BITS-1:0]                offer_queue,
  input  logic                                grant,
  output logic [NUM_CONN-1:0]                 ready_a,
  output logic [NUM_CONN-1:0]                 ready_b,
  output logic [NUM_CONN-1:0][SLACK_BITS-1:0] slack_next,
  output logic [NUM_CONN-1:0][DL_BITS-1:0]    deadline,
  output logic [NUM_CONN-1:0][PORT_BITS-1:0]  route,
  // verilator lint_off UNUSEDSIGNAL
  // Only the low bits of the write word hold fields of these registers
  input  cfg_bus_t                            bus,
  // verilator lint_on UNUSEDSIGNAL
  output cfg_rsp_t                            rsp
);

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------

  localparam logic [TOKEN_BITS-1:0] TOKEN_ONE       = TOKEN_BITS'(32'h0001_0000);
  localparam logic [SLACK_BITS-1:0] SLACK_MOST_LATE = {1'b1, {(SLACK_BITS - 1){1'b0}}};
  localparam logic [8:0]            QUEUE_END       = OFS_QUEUE + 9'(4 * NUM_CONN);

  // --------------------------------------------------------------------------
  // Register decode
  // --------------------------------------------------------------------------

  logic [8:0]           offset;
  logic [QIDX_BITS+1:0] queue_offset;
  logic                 queue_hit;
  logic [QIDX_BITS-1:0] access_queue;
  logic [1:0]           access_field;
  logic                 rate_refused;
  logic                 burst_refused;
  logic                 route_refused;
  logic                 access_refused;
  logic                 access_idle;
  logic [31:0]          read_data;

  assign offset       = bus.addr[8:0];
  assign queue_offset = (QIDX_BITS + 2)'(offset - OFS_QUEUE);
  assign access_queue = queue_offset[QIDX_BITS+1:2];
  assign access_field = queue_offset[1:0];

  assign queue_hit = bus.valid
                   & (bus.addr[11:9] == 3'(PORT_INDEX))
                   & (offset >= OFS_QUEUE)
                   & (offset < QUEUE_END);

  always_comb begin
    access_idle = 1'b0;
    for (int q = 0; q < NUM_CONN; q++) begin
      access_idle = access_idle | ((access_queue == QIDX_BITS'(q)) & queue_idle[q]);
    end
  end

  // Refused values
  assign rate_refused  = bus.wdata[RATE_BITS-1] & (|bus.wdata[RATE_BITS-2:0]);
  assign burst_refused = ~(|bus.wdata[BURST_BITS-1:0]);
  assign route_refused = (bus.wdata[PORT_BITS-1:0] > 3'(NUM_PORTS - 1)) | ~access_idle;

  always_comb begin
    case (access_field)
      2'd0:    access_refused = rate_refused;
      2'd1:    access_refused = burst_refused;
      2'd2:    access_refused = 1'b0;
      default: access_refused = route_refused;
    endcase
  end

  // --------------------------------------------------------------------------
  // Programmed registers
  // --------------------------------------------------------------------------

  logic [NUM_CONN-1:0][RATE_BITS-1:0]  rate;
  logic [NUM_CONN-1:0][BURST_BITS-1:0] burst;

  for (genvar q = 0; q < NUM_CONN; q++) begin : g_program
    logic                  queue_write;
    logic [3:0]            field_write;
    logic [3:0]            field_clk;
    logic [RATE_BITS-1:0]  rate_value;
    logic [BURST_BITS-1:0] burst_value;
    logic [DL_BITS-1:0]    deadline_value;
    logic [PORT_BITS-1:0]  route_value;

    assign queue_write = queue_hit & bus.write & ~access_refused & (access_queue == QIDX_BITS'(q));

    for (genvar f = 0; f < 4; f++) begin : g_field
      assign field_write[f] = queue_write & (access_field == 2'(f));

      rtr_clock_gate u_gate (
        .clk         (clk),
        .enable      (field_write[f]),
        .test_enable (scan_mode),
        .gated_clk   (field_clk[f])
      );
    end

    always_ff @(posedge field_clk[0] or negedge rst_n) begin
      if (!rst_n) begin
        rate_value <= '0;
      end else begin
        rate_value <= bus.wdata[RATE_BITS-1:0];
      end
    end

    always_ff @(posedge field_clk[1] or negedge rst_n) begin
      if (!rst_n) begin
        burst_value <= BURST_BITS'(1);
      end else begin
        burst_value <= bus.wdata[BURST_BITS-1:0];
      end
    end

    always_ff @(posedge field_clk[2] or negedge rst_n) begin
      if (!rst_n) begin
        deadline_value <= '1;
      end else begin
        deadline_value <= bus.wdata[DL_BITS-1:0];
      end
    end

    always_ff @(posedge field_clk[3] or negedge rst_n) begin
      if (!rst_n) begin
        route_value <= '0;
      end else begin
        route_value <= bus.wdata[PORT_BITS-1:0];
      end
    end

    assign rate[q]     = rate_value;
    assign burst[q]    = burst_value;
    assign deadline[q] = deadline_value;
    assign route[q]    = route_value;
  end

  // --------------------------------------------------------------------------
  // Read data and response
  // --------------------------------------------------------------------------

  always_comb begin
    read_data = '0;
    for (int q = 0; q < NUM_CONN; q++) begin
      if (access_queue == QIDX_BITS'(q)) begin
        case (access_field)
          2'd0:    read_data = 32'(rate[q]);
          2'd1:    read_data = 32'(burst[q]);
          2'd2:    read_data = 32'(deadline[q]);
          default: read_data = {23'd0, queue_idle[q], 5'd0, route[q]};
        endcase
      end
    end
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
        rsp.hit   <= queue_hit;
        rsp.error <= queue_hit & bus.write & access_refused;
        rsp.rdata <= (queue_hit & ~bus.write) ? read_data : '0;
      end
    end

  end else begin : g_rsp

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        rsp <= '0;
      end else begin
        rsp.hit   <= queue_hit;
        rsp.error <= queue_hit & bus.write & access_refused;
        rsp.rdata <= (queue_hit & ~bus.write) ? read_data : '0;
      end
    end

  end

  // --------------------------------------------------------------------------
  // Token buckets and slack
  // --------------------------------------------------------------------------

  for (genvar q = 0; q < NUM_CONN; q++) begin : g_bucket
    logic                  debit;
    logic [TOKEN_BITS-1:0] tokens;
    logic [7:0]            whole;
    logic [15:0]           fraction_sum;
    logic                  carry;
    logic                  step;
    logic                  fraction_nonzero;
    logic [8:0]            whole_up;
    logic [7:0]            whole_down;
    logic                  whole_zero;
    logic                  whole_above;
    logic                  whole_at;
    logic                  whole_below_one;
    logic                  whole_above_one;
    logic                  whole_at_one;
    logic                  clip_still;
    logic                  clip_up;
    logic                  clip_down;
    logic [TOKEN_BITS-1:0] capped;
    logic [TOKEN_BITS-1:0] tokens_still;
    logic [TOKEN_BITS-1:0] tokens_up;
    logic [TOKEN_BITS-1:0] tokens_down;
    logic [TOKEN_BITS-1:0] tokens_kept;
    logic [TOKEN_BITS-1:0] tokens_spent;
    logic [SLACK_BITS-1:0] slack_ahead;
    logic [SLACK_BITS-1:0] slack_ahead_next;
    logic [SLACK_BITS-1:0] deadline_ahead;

    assign debit = grant & offer_valid & offer_guar & (offer_queue == QIDX_BITS'(q));

    // The rate adds at most one whole token, so the sum is the whole part
    // plus a step of 0 or 1 and the fraction sum. The limits against the
    // burst are taken from the whole part alone, beside the fraction adder.
    assign whole                 = tokens[TOKEN_BITS-1:16];
    assign {carry, fraction_sum} = {1'b0, tokens[15:0]} + {1'b0, rate[q][15:0]};
    assign step                  = rate[q][16] | carry;
    assign fraction_nonzero      = |fraction_sum;

    // Whole part against the burst
    assign whole_up        = {1'b0, whole} + 9'd1;
    assign whole_down      = whole - 8'd1;
    assign whole_zero      = whole == 8'd0;
    assign whole_above     = whole > burst[q];
    assign whole_at        = whole == burst[q];
    assign whole_below_one = whole_up == {1'b0, burst[q]};
    assign whole_above_one = {1'b0, whole} > ({1'b0, burst[q]} + 9'd1);
    assign whole_at_one    = {1'b0, whole} == ({1'b0, burst[q]} + 9'd1);

    // Sum, sum plus one and sum less one, each clipped at the burst
    assign clip_still   = whole_above | (whole_at & fraction_nonzero);
    assign clip_up      = whole_above | whole_at | (whole_below_one & fraction_nonzero);
    assign clip_down    = whole_above_one | (whole_at_one & fraction_nonzero);
    assign capped       = {burst[q], 16'h0000};
    assign tokens_still = clip_still ? capped : {whole, fraction_sum};
    assign tokens_up    = clip_up ? capped : {whole_up[7:0], fraction_sum};
    assign tokens_down  = whole_zero ? '0 : (clip_down ? capped : {whole_down, fraction_sum});

    // Both outcomes are formed ahead of the grant, which then only selects
    assign tokens_kept  = step ? tokens_up : tokens_still;
    assign tokens_spent = step ? tokens_still : tokens_down;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        tokens <= '0;
      end else begin
        tokens <= debit ? tokens_spent : tokens_kept;
      end
    end

    // The burst is never below one flit, so the clip at the burst can't
    // change either ready bit and is left out of their path.
    assign ready_b[q] = g_nonempty[q] & (step | ~whole_zero);
    assign ready_a[q] = g_several[q] & ((whole >= 8'd2) | ((whole == 8'd1) & step));

    // The register holds the slack of the following cycle, one step ahead,
    // to keep the decrement out of the offer path.
    assign deadline_ahead   = {1'b0, deadline[q]} - SLACK_BITS'(1);
    assign slack_ahead_next = (slack_ahead == SLACK_MOST_LATE) ? slack_ahead : slack_ahead - SLACK_BITS'(1);

    // With deadlines from arrival the queue manager holds every slack
    if (ARRIVAL_STAMP) begin : g_slack_elsewhere
      assign slack_ahead = '0;
    end else begin : g_slack
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          slack_ahead <= '0;
        end else begin
          slack_ahead <= (~g_nonempty[q] | debit) ? deadline_ahead : slack_ahead_next;
        end
      end
    end

    // An empty queue shows its deadline less one here, not its deadline.
    // No head of an empty queue is eligible, so the value is never used,
    // and leaving out the select keeps the queue flags off the compare.
    assign slack_next[q] = slack_ahead;

    // No debit below one token
    debit_needs_token : assert property (@(posedge clk) disable iff (!rst_n) !debit || (tokens >= TOKEN_ONE));
  end

endmodule
