// ----------------------------------------------------------------------------
// strip_link.sv : pin registers of one flit-port partner of the strip
// ----------------------------------------------------------------------------

// A register on valid and each flit bit in both directions and on each
// credit wire, so each direction takes one more cycle. Valid and credit
// registers reset through the partner's own synchroniser; flit bits take no
// reset.
module strip_link (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,

  // Partner side, the strip's pins
  input  logic        rx_valid,
  input  logic [63:0] rx_data,
  input  logic [7:0]  rx_ecc,
  input  logic [3:0]  rx_conn,
  input  logic [1:0]  rx_type,
  output logic        rx_credit,
  output logic        tx_valid,
  output logic [63:0] tx_data,
  output logic [7:0]  tx_ecc,
  output logic [3:0]  tx_conn,
  output logic [1:0]  tx_type,
  input  logic        tx_credit,

  // Router side
  output logic        rtr_rx_valid,
  output logic [63:0] rtr_rx_data,
  output logic [7:0]  rtr_rx_ecc,
  output logic [3:0]  rtr_rx_conn,
  output logic [1:0]  rtr_rx_type,
  input  logic        rtr_rx_credit,
  input  logic        rtr_tx_valid,
  input  logic [63:0] rtr_tx_data,
  input  logic [7:0]  rtr_tx_ecc,
  input  logic [3:0]  rtr_tx_conn,
  input  logic [1:0]  rtr_tx_type,
  output logic        rtr_tx_credit
);

  // --------------------------------------------------------------------------
  // Reset synchroniser, bypassed by its pin in scan mode
  // --------------------------------------------------------------------------

  logic link_rst_n;

  strip_reset_sync u_rst_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (link_rst_n)
  );

  // --------------------------------------------------------------------------
  // Valid and credit registers
  // --------------------------------------------------------------------------

  logic rx_valid_q;
  logic rx_credit_q;
  logic tx_valid_q;
  logic tx_credit_q;

  always_ff @(posedge clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      rx_valid_q  <= 1'b0;
      rx_credit_q <= 1'b0;
      tx_valid_q  <= 1'b0;
      tx_credit_q <= 1'b0;
    end else begin
      rx_valid_q  <= rx_valid;
      rx_credit_q <= rtr_rx_credit;
      tx_valid_q  <= rtr_tx_valid;
      tx_credit_q <= tx_credit;
    end
  end

  // --------------------------------------------------------------------------
  // Flit registers
  // --------------------------------------------------------------------------

  logic [77:0] rx_flit_q;
  logic [77:0] tx_flit_q;

  always_ff @(posedge clk) begin
    rx_flit_q <= {rx_type, rx_conn, rx_ecc, rx_data};
    tx_flit_q <= {rtr_tx_type, rtr_tx_conn, rtr_tx_ecc, rtr_tx_data};
  end

  assign rtr_rx_valid  = rx_valid_q;
  assign {rtr_rx_type, rtr_rx_conn, rtr_rx_ecc, rtr_rx_data} = rx_flit_q;
  assign rx_credit     = rx_credit_q;

  assign tx_valid      = tx_valid_q;
  assign {tx_type, tx_conn, tx_ecc, tx_data} = tx_flit_q;
  assign rtr_tx_credit = tx_credit_q;

endmodule
