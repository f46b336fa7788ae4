// ----------------------------------------------------------------------------
// noc_strip_tb.sv : self-checking testbench of the trial top level
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module noc_strip_tb;

  import rtr_tb_pkg::*;
  import rtr_ref_model::*;

  // ==========================================================================
  // Sizes
  // ==========================================================================
  // A sender at the top's pins keeps 9 credits back from best effort and
  // shapes guaranteed bursts to at most the guaranteed queue less 9
  localparam int TOP_RESERVE = 9;

  int ports = NPORT;
  int ids   = 16;
  int conns = 6;
  int gsize = 32;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  real period_ns     = 7.5;
  real cfg_period_ns = 20.0;
  real cfg_phase_ns  = 3.3;

  logic clk       = 1'b0;
  logic cfg_clk   = 1'b0;
  logic rst_n     = 1'b1;
  logic cfg_rst_n = 1'b1;
  logic scan_mode = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #(cfg_phase_ns);
    forever #(cfg_period_ns / 2.0) cfg_clk = ~cfg_clk;
  end

  // ==========================================================================
  // Pins
  // ==========================================================================
  logic        rx_valid  [NPORT];
  logic [77:0] rx_flit   [NPORT];
  logic        rx_credit [NPORT];
  logic        tx_valid  [NPORT];
  logic [77:0] tx_flit   [NPORT];
  logic        tx_credit [NPORT];

  logic        cfg_req   = 1'b0;
  logic        cfg_write = 1'b0;
  logic [11:0] cfg_addr  = '0;
  logic [31:0] cfg_wdata = '0;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic        cfg_error;
  logic [7:0]  scan_out;

  initial begin
    for (int p = 0; p < NPORT; p++) begin
      rx_valid[p]  = 1'b0;
      rx_flit[p]   = '0;
      tx_credit[p] = 1'b0;
    end
  end

  noc_strip dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .cfg_clk          (cfg_clk),
    .cfg_rst_n        (cfg_rst_n),
    .cpu_rx_valid     (rx_valid[0]),
    .cpu_rx_data      (rx_flit[0][63:0]),
    .cpu_rx_ecc       (rx_flit[0][71:64]),
    .cpu_rx_conn      (rx_flit[0][75:72]),
    .cpu_rx_type      (rx_flit[0][77:76]),
    .cpu_rx_credit    (rx_credit[0]),
    .cpu_tx_valid     (tx_valid[0]),
    .cpu_tx_data      (tx_flit[0][63:0]),
    .cpu_tx_ecc       (tx_flit[0][71:64]),
    .cpu_tx_conn      (tx_flit[0][75:72]),
    .cpu_tx_type      (tx_flit[0][77:76]),
    .cpu_tx_credit    (tx_credit[0]),
    .dma_rx_valid     (rx_valid[1]),
    .dma_rx_data      (rx_flit[1][63:0]),
    .dma_rx_ecc       (rx_flit[1][71:64]),
    .dma_rx_conn      (rx_flit[1][75:72]),
    .dma_rx_type      (rx_flit[1][77:76]),
    .dma_rx_credit    (rx_credit[1]),
    .dma_tx_valid     (tx_valid[1]),
    .dma_tx_data      (tx_flit[1][63:0]),
    .dma_tx_ecc       (tx_flit[1][71:64]),
    .dma_tx_conn      (tx_flit[1][75:72]),
    .dma_tx_type      (tx_flit[1][77:76]),
    .dma_tx_credit    (tx_credit[1]),
    .sdram_rx_valid   (rx_valid[2]),
    .sdram_rx_data    (rx_flit[2][63:0]),
    .sdram_rx_ecc     (rx_flit[2][71:64]),
    .sdram_rx_conn    (rx_flit[2][75:72]),
    .sdram_rx_type    (rx_flit[2][77:76]),
    .sdram_rx_credit  (rx_credit[2]),
    .sdram_tx_valid   (tx_valid[2]),
    .sdram_tx_data    (tx_flit[2][63:0]),
    .sdram_tx_ecc     (tx_flit[2][71:64]),
    .sdram_tx_conn    (tx_flit[2][75:72]),
    .sdram_tx_type    (tx_flit[2][77:76]),
    .sdram_tx_credit  (tx_credit[2]),
    .flash_rx_valid   (rx_valid[3]),
    .flash_rx_data    (rx_flit[3][63:0]),
    .flash_rx_ecc     (rx_flit[3][71:64]),
    .flash_rx_conn    (rx_flit[3][75:72]),
    .flash_rx_type    (rx_flit[3][77:76]),
    .flash_rx_credit  (rx_credit[3]),
    .flash_tx_valid   (tx_valid[3]),
    .flash_tx_data    (tx_flit[3][63:0]),
    .flash_tx_ecc     (tx_flit[3][71:64]),
    .flash_tx_conn    (tx_flit[3][75:72]),
    .flash_tx_type    (tx_flit[3][77:76]),
    .flash_tx_credit  (tx_credit[3]),
    .bridge_rx_valid  (rx_valid[4]),
    .bridge_rx_data   (rx_flit[4][63:0]),
    .bridge_rx_ecc    (rx_flit[4][71:64]),
    .bridge_rx_conn   (rx_flit[4][75:72]),
    .bridge_rx_type   (rx_flit[4][77:76]),
    .bridge_rx_credit (rx_credit[4]),
    .bridge_tx_valid  (tx_valid[4]),
    .bridge_tx_data   (tx_flit[4][63:0]),
    .bridge_tx_ecc    (tx_flit[4][71:64]),
    .bridge_tx_conn   (tx_flit[4][75:72]),
    .bridge_tx_type   (tx_flit[4][77:76]),
    .bridge_tx_credit (tx_credit[4]),
    .cfg_req          (cfg_req),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_ack          (cfg_ack),
    .cfg_rdata        (cfg_rdata),
    .cfg_error        (cfg_error),
    .scan_en          (1'b0),
    .scan_mode        (scan_mode),
    .scan_in          (8'h00),
    .scan_out         (scan_out)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================
  string  test_name = "random";
  int     seed      = 1;
  int     errors    = 0;
  int     printed   = 0;
  longint cycle     = 0;

  router_model model;

  bit exact_on   = 0;
  bit idle_noise = 0;
  bit judge      = 0;
  bit rst_fell   = 0;
  bit manual     = 0;
  bit trace      = 0;
  int reset_cycles = 0;

  function automatic string port_name(int p);
    case (p)
      0: return "cpu";
      1: return "dma";
      2: return "sdram";
      3: return "flash";
      default: return "bridge";
    endcase
  endfunction

  function automatic void fail(string text);
    errors++;
    if (printed < 40) begin
      printed++;
      $display("ERROR %0t cycle %0d: %s", $realtime, cycle, text);
    end
  endfunction

  // ==========================================================================
  // Link partners as the specification places them
  // ==========================================================================
  // One register each way on valid, flit and credit. Valid and credit
  // registers leave reset two clk edges after rst_n rises, or at once in
  // scan_mode. The router model sees the router's side of the registers.
  bit    link_sync   [2];
  bit    link_valid  [NPORT];
  flit_t link_flit   [NPORT];
  bit    link_credit [NPORT];
  bit    top_valid   [NPORT];
  flit_t top_flit    [NPORT];
  bit    top_credit  [NPORT];

  always @(negedge rst_n) begin
    rst_fell     = 1;
    link_sync[0] = 0;
    link_sync[1] = 0;
    for (int p = 0; p < NPORT; p++) begin
      link_valid[p]  = 0;
      link_credit[p] = 0;
      top_valid[p]   = 0;
      top_credit[p]  = 0;
    end
  end

  // Reset values at the top's pins, just after rst_n falls
  always @(negedge rst_n) begin
    #0.5;
    if (judge)
      for (int p = 0; p < NPORT; p++) begin
        if (tx_valid[p] !== 1'b0)
          fail($sformatf("%s_tx_valid is %b just after rst_n fell", port_name(p), tx_valid[p]));
        if (rx_credit[p] !== 1'b0)
          fail($sformatf("%s_rx_credit is %b just after rst_n fell", port_name(p), rx_credit[p]));
      end
  end

  // ==========================================================================
  // Model step at each rising edge
  // ==========================================================================
  always @(posedge clk) begin
    bit    live;
    bit    pulsed;
    bit    next_valid  [NPORT];
    flit_t next_flit   [NPORT];
    bit    next_credit [NPORT];
    bit    out_valid   [NPORT];
    flit_t out_flit    [NPORT];
    bit    out_credit  [NPORT];

    live = (rst_n === 1'b1) && ((scan_mode === 1'b1) || link_sync[1]);
    for (int p = 0; p < NPORT; p++) begin
      next_valid[p]  = live && (rx_valid[p] === 1'b1);
      next_flit[p]   = rx_flit[p];
      next_credit[p] = live && (tx_credit[p] === 1'b1);
      out_valid[p]   = live && model.tx_valid[p];
      out_flit[p]    = model.tx_flit[p];
      out_credit[p]  = live && model.rx_credit[p];
    end

    pulsed   = rst_fell || (rst_n !== 1'b1);
    rst_fell = 0;
    model.step(rst_n === 1'b1, pulsed, link_valid, link_flit, link_credit);

    for (int p = 0; p < NPORT; p++) begin
      link_valid[p]  = next_valid[p];
      link_flit[p]   = next_flit[p];
      link_credit[p] = next_credit[p];
      top_valid[p]   = out_valid[p];
      top_flit[p]    = out_flit[p];
      top_credit[p]  = out_credit[p];
    end
    if (rst_n === 1'b1) begin
      link_sync[1] = link_sync[0];
      link_sync[0] = 1;
    end

    cycle++;
    if (rst_n !== 1'b1)
      reset_cycles++;
    else
      reset_cycles = 0;
    if (reset_cycles >= 3)
      judge = 1;
  end

  // ==========================================================================
  // Senders and receivers at the top's pins
  // ==========================================================================
  fifo #(send_t)   send_queue [NPORT];
  fifo #(expect_t) expected   [NPORT][16];

  int     held        [NPORT];
  int     sender_gap  [NPORT];
  int     sent_count  [NPORT];
  longint release_cycle = 0;

  // Shapers of the guaranteed connections
  int     shape_rate   [NPORT][MAXCONN];
  int     shape_burst  [NPORT][MAXCONN];
  int     shape_tokens [NPORT][MAXCONN];

  // Mirror of the connection tables
  bit [15:0] table_entry [NPORT][16];
  int        queue_route [NPORT][MAXCONN];

  // Receivers
  int     pool        [NPORT];
  int     owed        [NPORT];
  int     return_delay[NPORT];
  bit     hold        [NPORT];
  fifo #(longint) due [NPORT];
  int     given       [NPORT];
  int     received    [NPORT];
  longint out_count   [NPORT];

  // Departures, for latency, rate and order checks
  longint max_latency  = 0;
  longint last_latency = 0;
  longint delivered    [NPORT][16];
  fifo #(longint) departures [NPORT][MAXCONN];
  fifo #(int)     leave_order [NPORT];

  // ==========================================================================
  // Compare, monitor and drive at mid-cycle
  // ==========================================================================
  bit in_reset_prev = 1;

  always @(negedge clk) begin
    bit reset_now;
    reset_now = model.in_reset() || rst_fell || (rst_n !== 1'b1);

    if (reset_now) begin
      for (int p = 0; p < NPORT; p++) begin
        held[p]     = 0;
        owed[p]     = 0;
        given[p]    = 0;
        received[p] = 0;
        due[p].clear();
      end
      in_reset_prev = 1;
    end else if (in_reset_prev) begin
      in_reset_prev = 0;
      release_cycle = cycle;
    end

    // Partner registers hold valid and credit low in reset
    if (judge && rst_n !== 1'b1)
      for (int p = 0; p < NPORT; p++) begin
        if (tx_valid[p] !== 1'b0)
          fail($sformatf("%s_tx_valid is %b in reset", port_name(p), tx_valid[p]));
        if (rx_credit[p] !== 1'b0)
          fail($sformatf("%s_rx_credit is %b in reset", port_name(p), rx_credit[p]));
      end

    // Exact compare against the model behind the partner registers
    if (judge && exact_on && !reset_now)
      for (int p = 0; p < NPORT; p++) begin
        if (tx_valid[p] !== top_valid[p])
          fail($sformatf("%s_tx_valid expected %b got %b", port_name(p), top_valid[p], tx_valid[p]));
        else if (top_valid[p] && tx_flit[p] !== top_flit[p])
          fail($sformatf("%s_tx flit expected %h got %h", port_name(p), top_flit[p], tx_flit[p]));
        if (rx_credit[p] !== top_credit[p])
          fail($sformatf("%s_rx_credit expected %b got %b", port_name(p), top_credit[p], rx_credit[p]));
      end

    // In manual steps a test drives the pins itself
    if (!reset_now && judge) begin
      monitor_outputs();
      if (!manual) begin
        drive_receivers();
        drive_senders();
      end
      take_credits();
    end else if (!manual) begin
      for (int p = 0; p < NPORT; p++) begin
        rx_valid[p]  <= 1'b0;
        tx_credit[p] <= 1'b0;
      end
    end
  end

  task automatic take_credits();
    for (int p = 0; p < NPORT; p++)
      if (rx_credit[p] === 1'b1)
        held[p]++;
      else if (rx_credit[p] !== 1'b0)
        fail($sformatf("%s_rx_credit is %b", port_name(p), rx_credit[p]));
  endtask

  // Flits leaving at the top's tx pins
  task automatic monitor_outputs();
    for (int o = 0; o < NPORT; o++) begin
      if (tx_valid[o] === 1'b1) begin
        int id;
        received[o]++;
        out_count[o]++;
        if (received[o] > given[o])
          fail($sformatf("%s_tx sent flit %0d on %0d credits", port_name(o), received[o], given[o]));
        due[o].push(cycle + 1 + return_delay[o]);
        id = int'(tx_flit[o][75:72]);
        if (expected[o][id].size() == 0)
          fail($sformatf("%s_tx unexpected flit %h", port_name(o), tx_flit[o]));
        else begin
          expect_t item;
          item = expected[o][id].pop();
          if (tx_flit[o] !== item.flit)
            fail($sformatf("%s_tx connection %0d expected %h got %h", port_name(o), id, item.flit, tx_flit[o]));
          else
            depart(o, item);
        end
      end else if (tx_valid[o] !== 1'b0)
        fail($sformatf("%s_tx_valid is %b", port_name(o), tx_valid[o]));
    end
  endtask

  task automatic depart(int o, expect_t item);
    bit [15:0] e;
    last_latency = cycle - item.sent;
    if (last_latency > max_latency)
      max_latency = last_latency;
    delivered[item.input_port][item.conn]++;
    leave_order[o].push(item.input_port);
    e = table_entry[item.input_port][item.conn];
    if (e[1])
      departures[item.input_port][e[7:4]].push(cycle);
  endtask

  // Credits to the router, from four cycles after the receiver's reset ends
  task automatic drive_receivers();
    longint start;
    start = release_cycle + 4;
    for (int o = 0; o < NPORT; o++) begin
      bit pulse;
      pulse = 0;
      while (due[o].size() > 0 && due[o].at(0) <= cycle) begin
        void'(due[o].pop());
        owed[o]++;
      end
      if (cycle == start)
        owed[o] += pool[o];
      if (!hold[o] && owed[o] > 0 && cycle >= start) begin
        pulse = 1;
        owed[o]--;
        given[o]++;
      end
      tx_credit[o] <= pulse;
    end
  endtask

  // Flits into the top
  task automatic drive_senders();
    for (int p = 0; p < NPORT; p++) begin
      int pick;
      int shaped;
      pick   = -1;
      shaped = -1;
      if (sender_gap[p] > 0)
        sender_gap[p]--;
      else if (send_queue[p].size() > 0)
        pick = pick_by_rules(p);
      if (pick >= 0) begin
        send_t     item;
        bit [15:0] e;
        item = send_queue[p].take(pick);
        if (item.encode)
          item.flit[71:64] = ecc_encode(item.flit[63:0]);
        e = table_entry[p][item.flit[75:72]];
        if (e[0] && e[1])
          shaped = int'(e[7:4]);
        sent_count[p]++;
        sender_gap[p] = item.gap;
        held[p]--;
        rx_valid[p] <= 1'b1;
        rx_flit[p]  <= item.flit;
        expect_flit(p, item.flit);
      end else begin
        rx_valid[p] <= 1'b0;
        if (idle_noise)
          rx_flit[p] <= {$urandom, $urandom, $urandom};
      end
      shape(p, shaped);
    end
  endtask

  // Oldest flit that the link rules let go: best effort above the reserve,
  // guaranteed on any credit and a token of its connection's shaper
  function automatic int pick_by_rules(int p);
    if (held[p] == 0)
      return -1;
    for (int i = 0; i < send_queue[p].size(); i++) begin
      send_t     item;
      bit [15:0] e;
      item = send_queue[p].at(i);
      e = table_entry[p][item.flit[75:72]];
      if (e[0] && e[1]) begin
        if (shape_tokens[p][e[7:4]] >= ONE)
          return i;
      end else if (held[p] > TOP_RESERVE)
        return i;
    end
    return -1;
  endfunction

  function automatic void shape(int p, int sent_queue);
    for (int q = 0; q < conns; q++) begin
      int sum;
      sum = shape_tokens[p][q] + shape_rate[p][q] - ((q == sent_queue) ? ONE : 0);
      if (sum < 0)
        sum = 0;
      if (sum > shape_burst[p][q] * ONE)
        sum = shape_burst[p][q] * ONE;
      shape_tokens[p][q] = sum;
    end
  endfunction

  task automatic expect_flit(int p, flit_t flit);
    bit [15:0] e;
    int        id;
    int        o;
    expect_t   item;
    id = int'(flit[75:72]);
    e  = table_entry[p][id];
    if (!e[0]) begin
      fail($sformatf("input %s sent on disabled connection %0d", port_name(p), id));
      return;
    end
    o                = e[1] ? queue_route[p][e[7:4]] : int'(e[10:8]);
    item.flit        = flit;
    item.flit[75:72] = e[15:12];
    item.input_port  = p;
    item.conn        = id;
    item.sent        = cycle;
    expected[o][e[15:12]].push(item);
  endtask

  // ==========================================================================
  // Register port at the top's pins
  // ==========================================================================
  // strip_cfg adds one cfg_clk register each way. The router takes a request
  // at the first edge at which it sees it while its port is idle and ready,
  // and raises cfg_ack at the third cfg_clk edge after the fifth clk edge
  // that follows, one edge before the top's pin.
  bit cfg_sync    [2];
  bit ready_sync  [2];
  bit clk_sync    [2];
  bit partner_req = 0;

  typedef enum int {IDLE, WAITING, TAKEN, FIFTH, RISING} predict_t;
  predict_t predict = IDLE;
  int       after_take;
  int       after_fifth;
  bit       cfg_ack_prev = 0;
  realtime  cfg_edge_time = 0;
  longint   predicted = 0;

  always @(negedge cfg_rst_n) begin
    cfg_sync[0]   = 0;
    cfg_sync[1]   = 0;
    ready_sync[0] = 0;
    ready_sync[1] = 0;
    partner_req   = 0;
    if (predict != WAITING)
      predict = IDLE;
  end

  always @(rst_n or cfg_rst_n or scan_mode)
    if (trace)
      $display("%0t: rst_n %b cfg_rst_n %b scan_mode %b", $realtime, rst_n, cfg_rst_n, scan_mode);

  always @(negedge rst_n) begin
    clk_sync[0] = 0;
    clk_sync[1] = 0;
    if (predict != WAITING)
      predict = IDLE;
  end

  // Router domain, as the register port sees it
  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      clk_sync[1] = clk_sync[0];
      clk_sync[0] = 1;
    end
    if (predict == TAKEN) begin
      after_take++;
      if (after_take == 5) begin
        predict     = FIFTH;
        after_fifth = 0;
      end
    end
  end

  always @(posedge cfg_clk) begin
    bit port_live;
    bit router_live;
    bit ready;
    bit rose;
    cfg_edge_time = $realtime;
    port_live   = (cfg_rst_n === 1'b1) && ((scan_mode === 1'b1) || cfg_sync[1]);
    router_live = (rst_n === 1'b1) && ((scan_mode === 1'b1) || clk_sync[1]);
    ready       = port_live && ready_sync[1];

    case (predict)
      // A request taken while the router domain is in reset is withdrawn
      // and issued again once the router is back
      WAITING:
        if (ready && partner_req && router_live) begin
          predict    = TAKEN;
          after_take = 0;
          if (trace)
            $display("%0t: request taken", $realtime);
        end
      FIFTH: begin
        after_fifth++;
        if (after_fifth == 3)
          predict = RISING;
      end
      RISING: begin
        if (trace)
          $display("%0t: cfg_ack due", $realtime);
        predict   = IDLE;
        predicted = 1;
      end
      default: ;
    endcase

    if (port_live) begin
      ready_sync[1] = ready_sync[0];
      ready_sync[0] = router_live;
      partner_req   = (cfg_req === 1'b1);
    end else begin
      ready_sync[0] = 0;
      ready_sync[1] = 0;
      partner_req   = 0;
    end
    if (cfg_rst_n === 1'b1) begin
      cfg_sync[1] = cfg_sync[0];
      cfg_sync[0] = 1;
    end

    // Acknowledge edge against the prediction
    #0.001;
    rose = (cfg_ack === 1'b1) && !cfg_ack_prev;
    if (trace && rose)
      $display("%0t: cfg_ack rose", $realtime);
    if (judge && cfg_rst_n === 1'b1) begin
      if (predicted == 1 && !rose)
        fail($sformatf("cfg_ack did not rise at the predicted edge (ack %b)", cfg_ack));
      else if (rose && predict != IDLE)
        fail("cfg_ack rose ahead of the predicted edge");
    end
    predicted    = 0;
    cfg_ack_prev = (cfg_ack === 1'b1);
  end

  // Register-port outputs move only on cfg_clk edges
  always @(cfg_ack or cfg_rdata or cfg_error) begin
    if (judge && cfg_rst_n === 1'b1 && $realtime != cfg_edge_time)
      fail($sformatf("register port output moved off a cfg_clk edge (ack %b data %h)", cfg_ack, cfg_rdata));
  end

  // cfg_ack is cleared as soon as cfg_rst_n falls
  always @(negedge cfg_rst_n) begin
    #0.5;
    if (judge && cfg_ack !== 1'b0)
      fail($sformatf("cfg_ack is %b just after cfg_rst_n fell", cfg_ack));
  end

  // One access as the user sees it. A predicted access is raised with the
  // port idle, so the edge of its acknowledge is known.
  task automatic cfg_access(input bit write, input bit [11:0] addr, input bit [31:0] wdata, input bit timed,
                            output bit [31:0] rdata, output bit error, output bit acked,
                            input bit abort_on_reset = 0);
    int waited;
    int hold_cycles;
    acked = 0;
    rdata = '0;
    error = 0;
    @(negedge cfg_clk);
    while (cfg_ack === 1'b1)
      @(negedge cfg_clk);
    cfg_req   <= 1'b1;
    cfg_write <= write;
    cfg_addr  <= addr;
    cfg_wdata <= wdata;
    if (timed)
      predict = WAITING;
    waited = 0;
    do begin
      @(negedge cfg_clk);
      waited++;
    end while (cfg_ack !== 1'b1 && waited < 400 && !(abort_on_reset && cfg_rst_n !== 1'b1));
    if (cfg_ack === 1'b1) begin
      acked = 1;
      rdata = cfg_rdata;
      error = cfg_error;
      hold_cycles = ($urandom % 4 == 0) ? 2 + $urandom % 6 : 0;
      repeat (hold_cycles) begin
        @(negedge cfg_clk);
        if (cfg_ack !== 1'b1 && cfg_rst_n === 1'b1 && rst_n === 1'b1)
          fail("cfg_ack fell while cfg_req was high");
      end
    end
    cfg_req <= 1'b0;
    waited = 0;
    while (cfg_ack === 1'b1 && waited < 400) begin
      @(negedge cfg_clk);
      waited++;
    end
    if (cfg_ack === 1'b1)
      fail("cfg_ack stayed high after cfg_req fell");
  endtask

  // Checked access against the model
  task automatic reg_access(bit write, bit [11:0] addr, bit [31:0] wdata, bit timed = 1);
    bit [31:0] rdata;
    bit [31:0] model_data;
    bit        error;
    bit        model_error;
    bit        acked;
    cfg_access(write, addr, wdata, timed, rdata, error, acked);
    if (trace)
      $display("cycle %0d: %s %h data %h error %b", cycle, write ? "write" : "read", addr, write ? wdata : rdata, error);
    if (!acked) begin
      fail($sformatf("no cfg_ack for %s of %h", write ? "write" : "read", addr));
      return;
    end
    if (write) begin
      model_error = model.write(addr, wdata);
      if (error !== model_error)
        fail($sformatf("write %h to %h: cfg_error expected %b got %b", wdata, addr, model_error, error));
      if (!model_error)
        mirror_write(addr, wdata);
    end else begin
      model_error = model.read(addr, model_data);
      if (error !== model_error)
        fail($sformatf("read of %h: cfg_error expected %b got %b", addr, model_error, error));
      if (rdata !== model_data)
        fail($sformatf("read of %h: expected %h got %h", addr, model_data, rdata));
    end
  endtask

  task automatic reg_write(bit [11:0] addr, bit [31:0] value);
    reg_access(1, addr, value);
  endtask

  task automatic reg_check(bit [11:0] addr);
    reg_access(0, addr, '0);
  endtask

  task automatic reg_peek(bit [11:0] addr, output bit [31:0] value);
    bit error;
    bit acked;
    cfg_access(0, addr, '0, 1, value, error, acked);
    if (!acked)
      fail($sformatf("no cfg_ack for read of %h", addr));
  endtask

  function automatic void mirror_write(bit [11:0] addr, bit [31:0] value);
    int p;
    int offset;
    p      = int'(addr[11:9]);
    offset = int'(addr[8:0]);
    if (p > 4)
      return;
    if (offset < 'h10)
      table_entry[p][offset] = value[15:0] & 16'hF7F3;
    else if (offset >= 'h20 && offset < 'h20 + 4 * conns) begin
      int q;
      q = (offset - 'h20) / 4;
      case ((offset - 'h20) % 4)
        0: shape_rate[p][q]  = int'(value[16:0]);
        1: shape_burst[p][q] = int'(value[7:0]);
        3: queue_route[p][q] = int'(value[2:0]);
        default: ;
      endcase
    end
  endfunction

  function automatic bit [11:0] queue_addr(int p, int q, int field);
    return 12'(p * 'h200 + 'h20 + 4 * q + field);
  endfunction

  // ==========================================================================
  // Set-up helpers
  // ==========================================================================
  task automatic connect_guaranteed(int p, int id, int q, int o, int out_id, int rate, int burst, int deadline);
    if (burst > gsize - TOP_RESERVE)
      fail($sformatf("burst %0d above the top's bound %0d", burst, gsize - TOP_RESERVE));
    reg_write(queue_addr(p, q, 3), o);
    reg_write(queue_addr(p, q, 0), rate);
    reg_write(queue_addr(p, q, 1), burst);
    reg_write(queue_addr(p, q, 2), deadline);
    reg_write(12'(p * 'h200 + id), entry_guaranteed(q, out_id));
  endtask

  task automatic connect_best_effort(int p, int id, int o, int out_id);
    reg_write(12'(p * 'h200 + id), entry_best_effort(o, out_id));
  endtask

  task automatic cycles(int n);
    repeat (n) @(negedge clk);
  endtask

  // Fill every bucket before traffic, so that the model and the router agree
  // on the token counts whatever cycle each write landed in
  task automatic settle();
    int waited;
    waited = 0;
    while (!model.tokens_settled() && waited < 20000) begin
      @(negedge clk);
      waited++;
    end
    if (!model.tokens_settled())
      fail("token buckets did not fill");
    for (int p = 0; p < NPORT; p++)
      for (int q = 0; q < conns; q++)
        shape_tokens[p][q] = shape_burst[p][q] * ONE;
    cycles(8);
  endtask

  task automatic send(int p, int id, int n, int gap = 0);
    for (int i = 0; i < n; i++) begin
      send_t item;
      item.flit       = {2'($urandom), 4'(id), 8'h00, $urandom, $urandom};
      item.gap        = gap;
      item.force_send = 0;
      item.encode     = 1;
      send_queue[p].push(item);
    end
  endtask

  function automatic int pending_flits();
    int total;
    total = 0;
    for (int p = 0; p < NPORT; p++) begin
      total += send_queue[p].size();
      for (int id = 0; id < 16; id++)
        total += expected[p][id].size();
    end
    return total;
  endfunction

  task automatic drain(int limit = 20000, bit use_model = 1);
    int waited;
    waited = 0;
    while ((pending_flits() > 0 || (use_model && model.in_flight() > 0)) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (pending_flits() > 0)
      fail($sformatf("%0d flits still expected after %0d cycles", pending_flits(), limit));
    cycles(10);
  endtask

  task automatic set_receiver(int o, int size, int delay);
    pool[o]         = size;
    return_delay[o] = delay;
    hold[o]         = 0;
  endtask

  task automatic flush_bench();
    for (int p = 0; p < NPORT; p++) begin
      send_queue[p].clear();
      leave_order[p].clear();
      for (int id = 0; id < 16; id++) begin
        expected[p][id].clear();
        table_entry[p][id] = '0;
      end
      for (int q = 0; q < MAXCONN; q++) begin
        departures[p][q].clear();
        queue_route[p][q]  = 0;
        shape_rate[p][q]   = 0;
        shape_burst[p][q]  = 1;
        shape_tokens[p][q] = 0;
      end
      sender_gap[p] = 0;
    end
  endtask

  task automatic wait_out_of_reset();
    do
      @(negedge clk);
    while (model.in_reset());
    cycles(2);
  endtask

  task automatic router_reset(real length_ns = 85.0);
    rst_n = 1'b0;
    flush_bench();
    #(length_ns);
    rst_n = 1'b1;
    wait_out_of_reset();
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================
  `include "noc_strip_tests.svh"

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin
    $timeformat(-9, 1, " ns", 0);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    void'($urandom(seed));
    model = new(conns);
    for (int p = 0; p < NPORT; p++) begin
      held[p]        = 0;
      sent_count[p]  = 0;
      out_count[p]   = 0;
      owed[p]        = 0;
      given[p]       = 0;
      received[p]    = 0;
      send_queue[p]  = new;
      due[p]         = new;
      leave_order[p] = new;
      link_valid[p]  = 0;
      link_flit[p]   = '0;
      link_credit[p] = 0;
      top_valid[p]   = 0;
      top_flit[p]    = '0;
      top_credit[p]  = 0;
      for (int id = 0; id < 16; id++) begin
        expected[p][id]  = new;
        delivered[p][id] = 0;
      end
      for (int q = 0; q < MAXCONN; q++)
        departures[p][q] = new;
    end
    for (int s = 0; s < 2; s++) begin
      link_sync[s]  = 0;
      cfg_sync[s]   = 0;
      ready_sync[s] = 0;
      clk_sync[s]   = 0;
    end
    flush_bench();
    for (int o = 0; o < NPORT; o++)
      set_receiver(o, 16, 1);

    // Both resets from the start, from high so that every simulator sees
    // them fall
    #1.0;
    rst_n     = 1'b0;
    cfg_rst_n = 1'b0;
    #(100.0);
    rst_n     = 1'b1;
    cfg_rst_n = 1'b1;
    wait_out_of_reset();
    cycles(40);
    read_size();

    // The router's clock-gated registers took their reset values only from
    // a second router reset in Verilator
    router_reset();
    cycles(40);
    exact_on = 1;

    case (test_name)
      "workload": test_workload();
      "random":   test_random();
      "regs":     test_registers();
      "resets":   test_resets();
      "early":    test_early();
      "scan":     test_scan();
      "order":    test_order();
      default:    fail($sformatf("unknown test %s", test_name));
    endcase

    cycles(20);
    finish_run();
  end

  task automatic read_size();
    bit [31:0] ident;
    reg_peek(12'hE00, ident);
    if (ident[31:16] != 16'h52A1 || ident[15:8] != 8'd5 || ident[7:0] < 6 || ident[7:0] > 12) begin
      fail($sformatf("identification register reads %h", ident));
      return;
    end
    conns = int'(ident[7:0]);
    gsize = 192 / conns;
    model.resize(conns);
    $display("strip with NUM_CONN %0d, guaranteed queues of %0d", conns, gsize);
  endtask

  task automatic finish_run();
    for (int o = 0; o < NPORT; o++)
      for (int id = 0; id < 16; id++)
        if (expected[o][id].size() > 0)
          fail($sformatf("%0d flits for %s_tx connection %0d never left", expected[o][id].size(), port_name(o), id));
    $display("SIM cycles %0d errors %0d", cycle, errors);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // Watchdog
  initial begin
    #(2_000_000.0);
    $display("ERROR watchdog expired in test %s", test_name);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
