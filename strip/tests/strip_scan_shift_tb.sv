// ----------------------------------------------------------------------------
// strip_scan_shift_tb.sv : shift patterns through the strip's eight chains
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module strip_scan_shift_tb;

  localparam int  CHAINS    = 8;
  localparam real PERIOD_NS = 40.0;

  `include "strip_pins.svh"

  // ==========================================================================
  // Shift mode
  // ==========================================================================
  initial begin
    forever #(PERIOD_NS / 2.0) clk = ~clk;
  end

  initial begin
    forever #(PERIOD_NS / 2.0) cfg_clk = ~cfg_clk;
  end

  // Resets are held high by the tester in shift
  initial begin
    rst_n     = 1'b1;
    cfg_rst_n = 1'b1;
    scan_mode = 1'b1;
    scan_en   = 1'b1;
    scan_in   = '0;
    cfg_req   = 1'b0;
    cfg_write = 1'b0;
    cfg_addr  = '0;
    cfg_wdata = '0;
    for (int p = 0; p < 5; p++) begin
      rx_valid[p]  = 1'b0;
      rx_flit[p]   = '0;
      tx_credit[p] = 1'b0;
    end
  end

  // ==========================================================================
  // Patterns
  // ==========================================================================
  // Each chain gets a run of zeros, one marker bit and then a PRBS-31
  // sequence of its own seed, so that two crossed chains differ. The run
  // and the sequence are longer than the longest expected chain. The
  // sequence also takes zeros through each partner's synchroniser flops,
  // so a partner that lost its scan_mode bypass clears its valid and credit
  // registers in mid-shift and shows wrong bits.
  int   expected [CHAINS];
  int   longest = 0;
  int   flush_cycles;
  int   prbs_length;
  int   total_cycles;
  bit   pattern  [CHAINS][];
  logic observed [CHAINS][];

  initial begin
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("scan_length_%0d=%%d", c), expected[c]))
        $fatal(1, "no +scan_length_%0d given", c);
      if (expected[c] > longest)
        longest = expected[c];
    end
    flush_cycles = longest + 16;
    prbs_length  = longest + 64;
    total_cycles = flush_cycles + 1 + prbs_length + longest + 16;

    for (int c = 0; c < CHAINS; c++) begin
      automatic bit [30:0] state = 31'h1234_5677 + 31'(c) * 31'h0101_0101;

      pattern[c]  = new[total_cycles];
      observed[c] = new[total_cycles];
      for (int t = 0; t < total_cycles; t++) begin
        if (t < flush_cycles) begin
          pattern[c][t] = 1'b0;
        end else if (t == flush_cycles) begin
          pattern[c][t] = 1'b1;
        end else if (t <= flush_cycles + prbs_length) begin
          state         = {state[29:0], state[30] ^ state[27]};
          pattern[c][t] = state[0];
        end else begin
          pattern[c][t] = 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Shift
  // ==========================================================================
  // scan_out is read and scan_in changed at the falling edge, so a bit driven
  // for rising edge t comes out before edge t + length. Both clocks run in
  // phase, so one edge serves chain 7 as well.
  int failures = 0;

  initial begin
    real started;

    #1;
    started = $realtime;
    for (int t = 0; t < total_cycles; t++) begin
      if (t > 0)
        @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        observed[c][t] = scan_out[c];
        scan_in[c]     = pattern[c][t];
      end
    end
    $display("shifted %0d cycles in %0.1f us of simulated time", total_cycles, ($realtime - started) / 1000.0);

    for (int c = 0; c < CHAINS; c++)
      check_chain(c);

    if (failures == 0)
      $display("SCAN SHIFT PASS");
    else
      $error("SCAN SHIFT FAIL: %0d chains", failures);
    $finish;
  end

  // ==========================================================================
  // Checks of one chain
  // ==========================================================================
  task automatic check_chain(int c);
    int first_known = -1;
    int marker      = -1;
    int length;
    int unknown     = 0;
    int wrong       = 0;
    int first_wrong = -1;

    for (int t = 0; t < total_cycles; t++) begin
      if (first_known < 0 && !$isunknown(observed[c][t]))
        first_known = t;
      if (marker < 0 && observed[c][t] === 1'b1)
        marker = t;
    end

    if (marker < 0) begin
      $display("chain %0d: FAIL, no marker within %0d cycles (time-out)", c, total_cycles);
      failures++;
      return;
    end
    length = marker - flush_cycles;

    // Every bit after the chain has filled must be known and in order
    for (int t = expected[c]; t < total_cycles; t++) begin
      if ($isunknown(observed[c][t]))
        unknown++;
      else if (t >= length && observed[c][t] !== logic'(pattern[c][t - length])) begin
        if (first_wrong < 0)
          first_wrong = t;
        wrong++;
      end
    end

    $display("chain %0d: length %0d, expected %0d, first known bit at %0d, %0d unknown, %0d wrong",
             c, length, expected[c], first_known, unknown, wrong);

    if (length != expected[c] || unknown != 0 || wrong != 0) begin
      $display("chain %0d: FAIL%s", c, first_wrong < 0 ? "" : $sformatf(", first wrong bit at cycle %0d", first_wrong));
      failures++;
    end
  endtask

endmodule
