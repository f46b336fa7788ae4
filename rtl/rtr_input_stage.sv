// ----------------------------------------------------------------------------
// rtr_input_stage.sv : link register, ECC check and connection lookup
// ----------------------------------------------------------------------------

module rtr_input_stage
  import rtr_pkg::*;
#(
  parameter int NUM_CONN   = 8,
  parameter int PORT_INDEX = 0,
  parameter bit LOW_POWER  = 1'b0
) (
  input  logic                 clk,
  input  logic                 rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                 scan_mode,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic                 rx_valid,
  input  logic [FLIT_BITS-1:0] rx_flit,

  output logic                 lk_valid,
  output logic                 lk_drop,
  output logic                 lk_guar,
  output logic [QIDX_BITS-1:0] lk_queue,
  output logic [PORT_BITS-1:0] lk_be_port,
  output logic [FLIT_BITS-1:0] lk_flit,
  output logic [NUM_CONN-1:0]  pipe_busy,
  input  logic                 drop_full,

  input  cfg_bus_t             bus,
  output cfg_rsp_t             rsp
);

  // ---------------------------------------------------------------------------
  // Check bit masks
  // ---------------------------------------------------------------------------

  // Data bit i sits at the i-th position of 1..71 that is not a power of two
  function automatic logic [6:0][63:0] check_masks();
    logic [6:0][63:0] masks;
    int               bit_index;
    masks     = '0;
    bit_index = 0;
    for (int position = 1; position < 72; position++) begin
      if ((position & (position - 1)) != 0) begin
        for (int k = 0; k < 7; k++) begin
          masks[k][bit_index] = ((position >> k) & 1) == 1;
        end
        bit_index++;
      end
    end
    return masks;
  endfunction

  localparam logic [6:0][63:0] CHECK_MASK = check_masks();

  // ---------------------------------------------------------------------------
  // Link register
  // ---------------------------------------------------------------------------

  logic                 link_valid_q;
  logic [FLIT_BITS-1:0] link_flit_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_valid_q <= 1'b0;
    end else begin
      link_valid_q <= rx_valid;
    end
  end

  always_ff @(posedge clk) begin
    link_flit_q <= rx_flit;
  end

  // ---------------------------------------------------------------------------
  // ECC check
  // ---------------------------------------------------------------------------

  logic [63:0] link_data;
  logic [7:0]  link_ecc;
  logic [6:0]  syndrome;
  logic        parity_odd;
  logic        single_error;
  logic        double_error;

  assign link_data = link_flit_q[DATA_LSB +: 64];
  assign link_ecc  = link_flit_q[ECC_LSB +: 8];

  always_comb begin
    for (int k = 0; k < 7; k++) begin
      syndrome[k] = link_ecc[k] ^ (^(link_data & CHECK_MASK[k]));
    end
  end

  assign parity_odd   = ^{link_ecc, link_data};
  assign single_error = link_valid_q & parity_odd;
  assign double_error = link_valid_q & ~parity_odd & (|syndrome);

  // The error flags are counted one cycle after the lookup to keep the
  // syndrome tree and the counter increment in separate cycles.
  logic single_error_q;
  logic double_error_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      single_error_q <= 1'b0;
      double_error_q <= 1'b0;
    end else begin
      single_error_q <= single_error;
      double_error_q <= double_error;
    end
  end

  // ---------------------------------------------------------------------------
  // Connection table
  // ---------------------------------------------------------------------------

  logic [15:0]                 entry_valid;
  logic [15:0]                 entry_guar;
  logic [15:0][QIDX_BITS-1:0]  entry_queue;
  logic [15:0][PORT_BITS-1:0]  entry_be_port;
  logic [15:0][3:0]            entry_out_id;

  // Register decode
  logic       port_match;
  logic [8:0] offset;
  logic       table_hit;
  logic       drops_hit;
  logic       single_hit;
  logic       double_hit;
  logic       table_refused;
  logic       table_write;
  logic       drops_write;
  logic       single_write;
  logic       double_write;

  assign port_match = bus.valid & (bus.addr[11:9] == PORT_BITS'(PORT_INDEX));
  assign offset     = bus.addr[8:0];
  assign table_hit  = port_match & (offset[8:4] == OFS_CONN[8:4]);
  assign drops_hit  = port_match & (offset == OFS_DROPS);
  assign single_hit = port_match & (offset == OFS_SINGLE);
  assign double_hit = port_match & (offset == OFS_DOUBLE);

  // Entries that name no queue or no port are refused
  assign table_refused = bus.wdata[0] & (bus.wdata[1] ? (bus.wdata[7:4] >= QIDX_BITS'(NUM_CONN))
                                                      : (bus.wdata[10:8] > 3'd4));

  assign table_write  = table_hit & bus.write & ~table_refused;
  assign drops_write  = drops_hit & bus.write;
  assign single_write = single_hit & bus.write;
  assign double_write = double_hit & bus.write;

  if (LOW_POWER) begin : g_entry_gates

    // Each entry loads the write data on every edge of its own gated clock
    for (genvar e = 0; e < 16; e++) begin : g_entry
      logic entry_clk;

      rtr_clock_gate u_gate (
        .clk         (clk),
        .enable      (table_write & (offset[3:0] == 4'(e))),
        .test_enable (scan_mode),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk or negedge rst_n) begin
        if (!rst_n) begin
          entry_valid[e]   <= 1'b0;
          entry_guar[e]    <= 1'b0;
          entry_queue[e]   <= '0;
          entry_be_port[e] <= '0;
          entry_out_id[e]  <= '0;
        end else begin
          entry_valid[e]   <= bus.wdata[0];
          entry_guar[e]    <= bus.wdata[1];
          entry_queue[e]   <= bus.wdata[7:4];
          entry_be_port[e] <= bus.wdata[10:8];
          entry_out_id[e]  <= bus.wdata[15:12];
        end
      end
    end

  end else begin : g_entries

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_valid   <= '0;
        entry_guar    <= '0;
        entry_queue   <= '0;
        entry_be_port <= '0;
        entry_out_id  <= '0;
      end else if (table_write) begin
        entry_valid[offset[3:0]]   <= bus.wdata[0];
        entry_guar[offset[3:0]]    <= bus.wdata[1];
        entry_queue[offset[3:0]]   <= bus.wdata[7:4];
        entry_be_port[offset[3:0]] <= bus.wdata[10:8];
        entry_out_id[offset[3:0]]  <= bus.wdata[15:12];
      end
    end

  end

  // ---------------------------------------------------------------------------
  // Lookup
  // ---------------------------------------------------------------------------

  logic [3:0]           link_conn;
  logic                 link_entry_valid;
  logic                 link_entry_guar;
  logic [QIDX_BITS-1:0] link_entry_queue;

  assign link_conn        = link_flit_q[CONN_LSB +: 4];
  assign link_entry_valid = entry_valid[link_conn];
  assign link_entry_guar  = entry_guar[link_conn];
  assign link_entry_queue = entry_queue[link_conn];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lk_valid   <= 1'b0;
      lk_drop    <= 1'b0;
      lk_guar    <= 1'b0;
      lk_queue   <= '0;
      lk_be_port <= '0;
    end else begin
      lk_valid   <= link_valid_q;
      lk_drop    <= link_valid_q & ~link_entry_valid;
      lk_guar    <= link_entry_guar;
      lk_queue   <= link_entry_queue;
      lk_be_port <= entry_be_port[link_conn];
    end
  end

  // The outgoing ID replaces the incoming one, outside the check bits
  always_ff @(posedge clk) begin
    lk_flit <= {link_flit_q[TYPE_LSB +: 2], entry_out_id[link_conn], link_flit_q[CONN_LSB-1:0]};
  end

  // Flits of a queue still on their way to it
  always_comb begin
    for (int q = 0; q < NUM_CONN; q++) begin
      pipe_busy[q] = (link_valid_q & link_entry_valid & link_entry_guar
                      & (link_entry_queue == QIDX_BITS'(q)))
                   | (lk_valid & ~lk_drop & lk_guar & (lk_queue == QIDX_BITS'(q)));
    end
  end

  // ---------------------------------------------------------------------------
  // Status counters
  // ---------------------------------------------------------------------------

  logic [15:0] drop_count_q;
  logic        drop_sticky_q;
  logic [15:0] single_count_q;
  logic [15:0] double_count_q;
  logic        drop_event;

  assign drop_event = (lk_valid & lk_drop) | drop_full;

  if (LOW_POWER) begin : g_counter_gates

    // A counter is clocked only when it is written or counts
    logic drop_clk;
    logic single_clk;
    logic double_clk;

    rtr_clock_gate u_drop_gate (
      .clk         (clk),
      .enable      (drops_write | drop_event),
      .test_enable (scan_mode),
      .gated_clk   (drop_clk)
    );

    rtr_clock_gate u_single_gate (
      .clk         (clk),
      .enable      (single_write | single_error_q),
      .test_enable (scan_mode),
      .gated_clk   (single_clk)
    );

    rtr_clock_gate u_double_gate (
      .clk         (clk),
      .enable      (double_write | double_error_q),
      .test_enable (scan_mode),
      .gated_clk   (double_clk)
    );

    always_ff @(posedge drop_clk or negedge rst_n) begin
      if (!rst_n) begin
        drop_count_q  <= '0;
        drop_sticky_q <= 1'b0;
      end else if (drops_write) begin
        drop_count_q  <= bus.wdata[15:0];
        drop_sticky_q <= bus.wdata[31];
      end else begin
        drop_count_q  <= drop_count_q + {15'd0, ~&drop_count_q};
        drop_sticky_q <= 1'b1;
      end
    end

    always_ff @(posedge single_clk or negedge rst_n) begin
      if (!rst_n) begin
        single_count_q <= '0;
      end else if (single_write) begin
        single_count_q <= bus.wdata[15:0];
      end else begin
        single_count_q <= single_count_q + {15'd0, ~&single_count_q};
      end
    end

    always_ff @(posedge double_clk or negedge rst_n) begin
      if (!rst_n) begin
        double_count_q <= '0;
      end else if (double_write) begin
        double_count_q <= bus.wdata[15:0];
      end else begin
        double_count_q <= double_count_q + {15'd0, ~&double_count_q};
      end
    end

  end else begin : g_counters

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        drop_count_q  <= '0;
        drop_sticky_q <= 1'b0;
      end else if (drops_write) begin
        drop_count_q  <= bus.wdata[15:0];
        drop_sticky_q <= bus.wdata[31];
      end else if (drop_event) begin
        drop_count_q  <= drop_count_q + {15'd0, ~&drop_count_q};
        drop_sticky_q <= 1'b1;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        single_count_q <= '0;
      end else if (single_write) begin
        single_count_q <= bus.wdata[15:0];
      end else if (single_error_q) begin
        single_count_q <= single_count_q + {15'd0, ~&single_count_q};
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        double_count_q <= '0;
      end else if (double_write) begin
        double_count_q <= bus.wdata[15:0];
      end else if (double_error_q) begin
        double_count_q <= double_count_q + {15'd0, ~&double_count_q};
      end
    end

  end

  // ---------------------------------------------------------------------------
  // Register response
  // ---------------------------------------------------------------------------

  logic [31:0] table_rdata;
  logic [31:0] read_data;

  assign table_rdata = {16'd0,
                        entry_out_id[offset[3:0]],
                        1'b0,
                        entry_be_port[offset[3:0]],
                        entry_queue[offset[3:0]],
                        2'b00,
                        entry_guar[offset[3:0]],
                        entry_valid[offset[3:0]]};

  always_comb begin
    read_data = '0;
    if (table_hit) begin
      read_data = table_rdata;
    end
    if (drops_hit) begin
      read_data = {drop_sticky_q, 15'd0, drop_count_q};
    end
    if (single_hit) begin
      read_data = {16'd0, single_count_q};
    end
    if (double_hit) begin
      read_data = {16'd0, double_count_q};
    end
  end

  if (LOW_POWER) begin : g_rsp_gate

    // The response is all zero unless it holds a hit, so it is clocked only
    // on a bus cycle and on the cycle that clears a hit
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
        rsp.hit   <= table_hit | drops_hit | single_hit | double_hit;
        rsp.error <= table_hit & bus.write & table_refused;
        rsp.rdata <= read_data;
      end
    end

  end else begin : g_rsp

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        rsp <= '0;
      end else begin
        rsp.hit   <= table_hit | drops_hit | single_hit | double_hit;
        rsp.error <= table_hit & bus.write & table_refused;
        rsp.rdata <= read_data;
      end
    end

  end

endmodule
