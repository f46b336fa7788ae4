// ----------------------------------------------------------------------------
// rtr_config.sv : register port and its clock crossing
// ----------------------------------------------------------------------------

module rtr_config
  import rtr_pkg::*;
#(
  parameter int NUM_CONN = 8
) (
  input  logic        clk,
  input  logic        rst_sync_n,
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        scan_mode,

  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic        cfg_error,

  output cfg_bus_t    bus,
  input  cfg_rsp_t    rsp
);

  localparam logic [31:0] IDENT = {IDENT_CODE, 8'(NUM_PORTS), 8'(NUM_CONN)};

  // ===========================================================================
  // cfg_clk side
  // ===========================================================================

  logic cfg_rst_sync_n;

  rtr_reset_sync u_cfg_rst_sync (
    .clk       (cfg_clk),
    .rst_in_n  (cfg_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (cfg_rst_sync_n)
  );

  // Router reset and acknowledge, seen from cfg_clk
  logic router_ready;
  logic ack_seen;
  logic ack_level_q;

  rtr_sync u_sync_router (
    .clk   (cfg_clk),
    .rst_n (cfg_rst_sync_n),
    .d     (rst_sync_n),
    .q     (router_ready)
  );

  rtr_sync u_sync_ack (
    .clk   (cfg_clk),
    .rst_n (cfg_rst_sync_n),
    .d     (ack_level_q),
    .q     (ack_seen)
  );

  // Handshake toward clk
  logic        request_q;
  logic        served_q;
  logic        issue;
  logic        complete;
  logic        held_write_q;
  logic [11:0] held_addr_q;
  logic [31:0] held_wdata_q;
  logic        answer_error_q;
  logic [31:0] answer_rdata_q;

  assign issue    = cfg_req & ~served_q & ~request_q & ~ack_seen & router_ready;
  assign complete = request_q & ack_seen & router_ready;

  // A router reset withdraws the request, which is issued again once the
  // router is back. An answered request stays served until the port has
  // returned to zero, so a router reset that clears cfg_ack can't repeat it.

  always_ff @(posedge cfg_clk or negedge cfg_rst_sync_n) begin
    if (!cfg_rst_sync_n) begin
      request_q <= 1'b0;
      served_q  <= 1'b0;
    end else begin
      if (!router_ready || complete) begin
        request_q <= 1'b0;
      end else if (issue) begin
        request_q <= 1'b1;
      end
      if (complete) begin
        served_q <= 1'b1;
      end else if (!cfg_req && !ack_seen) begin
        served_q <= 1'b0;
      end
    end
  end

  // The request words have no reset. A register-port reset that meets the
  // clk side's capture then still hands over a whole word.
  always_ff @(posedge cfg_clk) begin
    if (issue) begin
      held_write_q <= cfg_write;
      held_addr_q  <= cfg_addr;
      held_wdata_q <= cfg_wdata;
    end
  end

  // Response registers
  always_ff @(posedge cfg_clk or negedge cfg_rst_sync_n) begin
    if (!cfg_rst_sync_n) begin
      cfg_ack   <= 1'b0;
      cfg_rdata <= '0;
      cfg_error <= 1'b0;
    end else begin
      if (!router_ready) begin
        cfg_ack <= 1'b0;
      end else if (complete) begin
        cfg_ack <= 1'b1;
      end else if (!cfg_req && !ack_seen) begin
        cfg_ack <= 1'b0;
      end
      if (complete) begin
        cfg_rdata <= answer_rdata_q;
        cfg_error <= answer_error_q;
      end
    end
  end

  // ===========================================================================
  // clk side
  // ===========================================================================

  logic request_seen;

  rtr_sync u_sync_request (
    .clk   (clk),
    .rst_n (rst_sync_n),
    .d     (request_q),
    .q     (request_seen)
  );

  // One access at a time: bus cycle, answer cycle, then acknowledge
  logic answer_q;
  logic start;

  assign start = request_seen & ~bus.valid & ~answer_q & ~ack_level_q;

  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      bus         <= '0;
      answer_q    <= 1'b0;
      ack_level_q <= 1'b0;
    end else begin
      bus.valid   <= start;
      answer_q    <= bus.valid;
      ack_level_q <= answer_q | (ack_level_q & request_seen);
      if (start) begin
        bus.write <= held_write_q;
        bus.addr  <= held_addr_q;
        bus.wdata <= held_wdata_q;
      end
    end
  end

  // Answer, with the identification register and the unmapped case
  logic        ident_hit;
  logic        answer_error;
  logic [31:0] answer_rdata;

  assign ident_hit = bus.addr == {GLOBAL_PORT, OFS_IDENT};

  always_comb begin
    if (ident_hit) begin
      answer_error = bus.write;
      answer_rdata = IDENT;
    end else if (rsp.hit) begin
      answer_error = rsp.error;
      answer_rdata = rsp.rdata;
    end else begin
      answer_error = 1'b1;
      answer_rdata = '0;
    end
    if (bus.write) begin
      answer_rdata = '0;
    end
  end

  // The answer words have no reset, so cfg_rdata stays whole when a router
  // reset meets an acknowledge that has already crossed.
  always_ff @(posedge clk) begin
    if (answer_q) begin
      answer_error_q <= answer_error;
      answer_rdata_q <= answer_rdata;
    end
  end

endmodule
