// ----------------------------------------------------------------------------
// strip_partner_tb.sv : reset and release of the partner registers, seen at
//                       the router's side of each partner
// ----------------------------------------------------------------------------

// The strip's own bench sees the partners only at the top's pins, where the
// router hides a handshake level that is not reset: the router answers no
// request for two cfg_clk edges after its own reset, longer than such a level
// lasts. This bench drives each partner alone, with every input held at 1,
// and checks the router side and the pin side of each valid, credit and
// handshake register (specification, section 15.1): low while the reset is
// low, low for the two edges of the synchroniser after it rises, then
// following its input; in scan_mode, following its input from the first edge.
`timescale 1ns/1ps
module strip_partner_tb;

  logic clk = 0;
  logic rst_n = 0;
  logic scan_mode = 0;
  always #3.75 clk = ~clk;

  // Link partner, every input at 1
  logic        rx_credit, tx_valid, rtr_rx_valid, rtr_tx_credit;
  logic [63:0] tx_data, rtr_rx_data;
  logic [7:0]  tx_ecc, rtr_rx_ecc;
  logic [3:0]  tx_conn, rtr_rx_conn;
  logic [1:0]  tx_type, rtr_rx_type;

  strip_link u_link (
    .clk (clk), .rst_n (rst_n), .scan_mode (scan_mode),
    .rx_valid (1'b1), .rx_data ('1), .rx_ecc ('1), .rx_conn ('1), .rx_type ('1), .rx_credit (rx_credit),
    .tx_valid (tx_valid), .tx_data (tx_data), .tx_ecc (tx_ecc), .tx_conn (tx_conn), .tx_type (tx_type),
    .tx_credit (1'b1),
    .rtr_rx_valid (rtr_rx_valid), .rtr_rx_data (rtr_rx_data), .rtr_rx_ecc (rtr_rx_ecc),
    .rtr_rx_conn (rtr_rx_conn), .rtr_rx_type (rtr_rx_type), .rtr_rx_credit (1'b1),
    .rtr_tx_valid (1'b1), .rtr_tx_data ('1), .rtr_tx_ecc ('1), .rtr_tx_conn ('1), .rtr_tx_type ('1),
    .rtr_tx_credit (rtr_tx_credit)
  );

  // Register-port partner, every input at 1
  logic        ack, error, rtr_req, rtr_write;
  logic [31:0] rdata, rtr_wdata;
  logic [11:0] rtr_addr;

  strip_cfg u_cfg (
    .cfg_clk (clk), .cfg_rst_n (rst_n), .scan_mode (scan_mode),
    .req (1'b1), .write (1'b1), .addr ('1), .wdata ('1), .ack (ack), .rdata (rdata), .error (error),
    .rtr_req (rtr_req), .rtr_write (rtr_write), .rtr_addr (rtr_addr), .rtr_wdata (rtr_wdata),
    .rtr_ack (1'b1), .rtr_rdata ('1), .rtr_error (1'b1)
  );

  wire [5:0] levels = {rtr_rx_valid, rx_credit, tx_valid, rtr_tx_credit, rtr_req, ack};
  int errors = 0;

  task automatic expect_levels(input logic [5:0] want, input string when);
    if (levels !== want) begin
      $display("FAIL %s: valid/credit/handshake levels %b, expected %b", when, levels, want);
      errors++;
    end
  endtask

  // One reset pulse with the clock running; the levels are sampled just
  // after each edge
  task automatic pulse(input bit scan);
    scan_mode = scan;
    @(negedge clk);
    rst_n = 0;
    #0.1 expect_levels('0, $sformatf("just after reset fell, scan_mode %0d", scan));
    repeat (4) begin
      @(posedge clk);
      #0.1 expect_levels('0, $sformatf("in reset, scan_mode %0d", scan));
    end
    @(negedge clk);
    rst_n = 1;
    for (int edge_no = 1; edge_no <= 4; edge_no++) begin
      @(posedge clk);
      #0.1;
      // The synchroniser's output rises after edge 2, so its registers
      // first take their inputs at edge 3; in scan_mode at edge 1
      if (edge_no < (scan ? 1 : 3))
        expect_levels('0, $sformatf("edge %0d after release, scan_mode %0d", edge_no, scan));
      else
        expect_levels('1, $sformatf("edge %0d after release, scan_mode %0d", edge_no, scan));
    end
  endtask

  initial begin
    repeat (3) @(posedge clk);
    rst_n = 1;
    repeat (4) @(posedge clk);
    pulse(0);
    pulse(1);
    pulse(0);
    if (errors == 0)
      $display("PARTNER RESET PASS");
    else
      $display("PARTNER RESET FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
