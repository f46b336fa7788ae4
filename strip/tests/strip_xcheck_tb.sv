// ----------------------------------------------------------------------------
// strip_xcheck_tb.sv : known control outputs of the strip after reset from X
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module strip_xcheck_tb;

  localparam real CLK_NS     = 7.5;
  localparam real CFG_CLK_NS = 20.0;
  localparam real CFG_PHASE  = 3.3;
  localparam real UNKNOWN_NS = 12.0;
  localparam real RESET_NS   = 80.0;
  localparam int  CYCLES     = 64;

  `include "strip_pins.svh"

  // ==========================================================================
  // Clocks
  // ==========================================================================
  initial begin
    forever #(CLK_NS / 2.0) clk = ~clk;
  end

  initial begin
    #(CFG_PHASE);
    forever #(CFG_CLK_NS / 2.0) cfg_clk = ~cfg_clk;
  end

  // ==========================================================================
  // Idle inputs and resets
  // ==========================================================================
  // Fields that are don't-care while valid or cfg_req is low are driven X
  // (+idle_fields=zero drives them 0 instead).
  string idle_fields = "x";
  logic  idle_value;
  real   released_ns;

  initial begin
    void'($value$plusargs("idle_fields=%s", idle_fields));
    idle_value = idle_fields == "zero" ? 1'b0 : 1'bx;

    scan_mode = 1'b0;
    scan_en   = 1'b0;
    scan_in   = '0;
    cfg_req   = 1'b0;
    cfg_write = idle_value;
    cfg_addr  = {12{idle_value}};
    cfg_wdata = {32{idle_value}};
    for (int p = 0; p < 5; p++) begin
      rx_valid[p]  = 1'b0;
      rx_flit[p]   = {78{idle_value}};
      tx_credit[p] = 1'b0;
    end

    // Power-up with the resets unknown, then the shortest legal reset
    rst_n     = 1'bx;
    cfg_rst_n = 1'bx;
    #(UNKNOWN_NS);
    rst_n     = 1'b0;
    cfg_rst_n = 1'b0;
    #(RESET_NS - 1.0);
    check_reset_values();
    #1.0;
    rst_n       = 1'b1;
    cfg_rst_n   = 1'b1;
    released_ns = $realtime;
  end

  // ==========================================================================
  // Control outputs
  // ==========================================================================
  int wrong_reset     = 0;
  int unknown_clk     = 0;
  int unknown_cfg     = 0;
  int credits   [5]   = '{default: 0};
  int valids    [5]   = '{default: 0};
  int acks            = 0;
  int errors          = 0;
  bit started         = 0;

  always @(negedge clk) begin
    if (started) begin
      for (int p = 0; p < 5; p++) begin
        if ($isunknown(rx_credit[p]) || $isunknown(tx_valid[p])) begin
          if (unknown_clk < 10)
            $display("%0.2f ns: port %0d rx_credit %b tx_valid %b", $realtime, p, rx_credit[p], tx_valid[p]);
          unknown_clk++;
        end
        credits[p] += rx_credit[p] === 1'b1;
        valids[p]  += tx_valid[p] === 1'b1;
      end
    end
  end

  always @(negedge cfg_clk) begin
    if (started) begin
      if ($isunknown({cfg_ack, cfg_error})) begin
        if (unknown_cfg < 10)
          $display("%0.2f ns: cfg_ack %b cfg_error %b", $realtime, cfg_ack, cfg_error);
        unknown_cfg++;
      end
      acks   += cfg_ack === 1'b1;
      errors += cfg_error === 1'b1;
    end
  end

  // ==========================================================================
  // Reset values
  // ==========================================================================
  // Every control output must be known and low by the end of reset, through
  // the partner registers as well as the router's own.
  task automatic check_reset_values();
    for (int p = 0; p < 5; p++) begin
      if (rx_credit[p] !== 1'b0 || tx_valid[p] !== 1'b0) begin
        $display("%0.2f ns, end of reset: port %0d rx_credit %b tx_valid %b", $realtime, p, rx_credit[p], tx_valid[p]);
        wrong_reset++;
      end
    end
    if (cfg_ack !== 1'b0 || cfg_error !== 1'b0) begin
      $display("%0.2f ns, end of reset: cfg_ack %b cfg_error %b", $realtime, cfg_ack, cfg_error);
      wrong_reset++;
    end
  endtask

  // ==========================================================================
  // Run and report
  // ==========================================================================
  initial begin
    int unknown_data;
    int quiet_wrong = 0;

    wait (rst_n === 1'b1);
    started = 1;
    repeat (CYCLES) @(posedge clk);
    @(negedge clk);

    $display("reset released at %0.2f ns, %0d clk cycles checked, idle fields %s",
             released_ns, CYCLES, idle_fields);
    $display("port  credits  valid cycles  unknown bits of tx data, ecc, conn, type");
    for (int p = 0; p < 5; p++) begin
      unknown_data = 0;
      for (int b = 0; b < 78; b++)
        unknown_data += $isunknown(tx_flit[p][b]);
      $display("%4d  %7d  %12d  %0d of 78", p, credits[p], valids[p], unknown_data);
    end

    unknown_data = 0;
    for (int b = 0; b < 32; b++)
      unknown_data += $isunknown(cfg_rdata[b]);
    $display("cfg_ack high %0d cycles, cfg_error high %0d cycles, cfg_rdata unknown bits %0d of 32",
             acks, errors, unknown_data);

    unknown_data = 0;
    for (int b = 0; b < 8; b++)
      unknown_data += $isunknown(scan_out[b]);
    $display("scan_out %b (%0d unknown bits, not a control output in function)", scan_out, unknown_data);

    // Without traffic or requests these stay at their reset value
    for (int p = 0; p < 5; p++)
      quiet_wrong += valids[p];
    quiet_wrong += acks + errors;

    $display("end of reset: %0d outputs not at their reset value", wrong_reset);
    if (unknown_clk == 0 && unknown_cfg == 0 && wrong_reset == 0 && quiet_wrong == 0)
      $display("XCHECK PASS");
    else
      $error("XCHECK FAIL: %0d unknown samples on clk outputs, %0d on cfg_clk outputs, %0d outputs off their reset value at the end of reset, %0d valid, ack or error cycles without traffic",
             unknown_clk, unknown_cfg, wrong_reset, quiet_wrong);
    $finish;
  end

endmodule
