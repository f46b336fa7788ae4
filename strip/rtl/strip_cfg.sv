// ----------------------------------------------------------------------------
// strip_cfg.sv : pin registers of the register-port partner of the strip
// ----------------------------------------------------------------------------

// One register on each request and response pin, on cfg_clk. The request
// and acknowledge levels reset through the partner's own synchroniser; the
// words they qualify take no reset.
module strip_cfg (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        scan_mode,

  // Partner side, the strip's pins
  input  logic        req,
  input  logic        write,
  input  logic [11:0] addr,
  input  logic [31:0] wdata,
  output logic        ack,
  output logic [31:0] rdata,
  output logic        error,

  // Router side
  output logic        rtr_req,
  output logic        rtr_write,
  output logic [11:0] rtr_addr,
  output logic [31:0] rtr_wdata,
  input  logic        rtr_ack,
  input  logic [31:0] rtr_rdata,
  input  logic        rtr_error
);

  // --------------------------------------------------------------------------
  // Reset synchroniser, bypassed by its pin in scan mode
  // --------------------------------------------------------------------------

  logic port_rst_n;

  strip_reset_sync u_rst_sync (
    .clk       (cfg_clk),
    .rst_in_n  (cfg_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (port_rst_n)
  );

  // --------------------------------------------------------------------------
  // Handshake levels
  // --------------------------------------------------------------------------

  logic req_q;
  logic ack_q;

  always_ff @(posedge cfg_clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      req_q <= 1'b0;
      ack_q <= 1'b0;
    end else begin
      req_q <= req;
      ack_q <= rtr_ack;
    end
  end

  // --------------------------------------------------------------------------
  // Request and response words
  // --------------------------------------------------------------------------

  logic        write_q;
  logic [11:0] addr_q;
  logic [31:0] wdata_q;
  logic [31:0] rdata_q;
  logic        error_q;

  always_ff @(posedge cfg_clk) begin
    write_q <= write;
    addr_q  <= addr;
    wdata_q <= wdata;
    rdata_q <= rtr_rdata;
    error_q <= rtr_error;
  end

  assign rtr_req   = req_q;
  assign rtr_write = write_q;
  assign rtr_addr  = addr_q;
  assign rtr_wdata = wdata_q;

  assign ack   = ack_q;
  assign rdata = rdata_q;
  assign error = error_q;

endmodule
