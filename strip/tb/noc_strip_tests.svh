// ----------------------------------------------------------------------------
// noc_strip_tests.svh : directed and random runs of the strip testbench
// ----------------------------------------------------------------------------

  // ==========================================================================
  // Shared steps
  // ==========================================================================
  localparam int RATE_HALF = 32768;

  task automatic default_receivers();
    for (int o = 0; o < NPORT; o++)
      set_receiver(o, 16, 1);
  endtask

  task automatic wait_connection(int o, int out_id, output longint latency, input int limit = 2000);
    int waited;
    waited = 0;
    while (expected[o][out_id].size() > 0 && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (expected[o][out_id].size() > 0)
      fail($sformatf("%s_tx connection %0d stuck", port_name(o), out_id));
    latency = last_latency;
  endtask

  // Every incoming ID of every input in use, each outgoing ID of every
  // output taken once, so that every conn bit toggles both ways
  task automatic random_config();
    bit taken [NPORT][16];
    int route [MAXCONN];
    for (int o = 0; o < NPORT; o++)
      for (int id = 0; id < 16; id++)
        taken[o][id] = 0;
    for (int p = 0; p < NPORT; p++) begin
      for (int q = 0; q < conns; q++) begin
        route[q] = $urandom % NPORT;
        reg_write(queue_addr(p, q, 3), route[q]);
        reg_write(queue_addr(p, q, 0), ONE / 32 + $urandom % (ONE / 8));
        reg_write(queue_addr(p, q, 1), 1 + $urandom % (gsize - TOP_RESERVE));
        reg_write(queue_addr(p, q, 2), 16 + $urandom % 400);
      end
      for (int id = 0; id < 16; id++) begin
        int q;
        int o;
        int out_id;
        q = $urandom % conns;
        o = route[q];
        if ($urandom % 5 < 2 && free_id(taken, o) >= 0) begin
          out_id = free_id(taken, o);
          reg_write(12'(p * 'h200 + id), entry_guaranteed(q, out_id));
        end else begin
          o = $urandom % NPORT;
          while (free_id(taken, o) < 0)
            o = (o + 1) % NPORT;
          out_id = free_id(taken, o);
          reg_write(12'(p * 'h200 + id), entry_best_effort(o, out_id));
        end
        taken[o][out_id] = 1;
      end
    end
    settle();
  endtask

  // A random free outgoing ID of one output, or -1
  function automatic int free_id(bit taken [NPORT][16], int o);
    int start;
    start = $urandom % 16;
    for (int k = 0; k < 16; k++)
      if (!taken[o][(start + k) % 16])
        return (start + k) % 16;
    return -1;
  endfunction

  task automatic random_traffic(int length, int depth);
    for (int t = 0; t < length; t++) begin
      for (int p = 0; p < NPORT; p++)
        if (send_queue[p].size() < depth && $urandom % 4 != 0)
          send(p, $urandom % 16, 1 + $urandom % 3, ($urandom % 8 == 0) ? $urandom % 4 : 0);
      @(negedge clk);
    end
  endtask

  task automatic random_receivers();
    for (int o = 0; o < NPORT; o++) begin
      pool[o]         = 4 + $urandom % 13;
      return_delay[o] = $urandom % 4;
    end
  endtask

  // ==========================================================================
  // Workload
  // ==========================================================================
  task automatic test_workload();
    real    slowest;
    real    link_rate;
    longint latency;
    longint start_count [NPORT];
    longint start_sent  [NPORT];

    // Every input reaches every output, guaranteed and best effort
    for (int p = 0; p < NPORT; p++)
      for (int o = 0; o < NPORT; o++) begin
        connect_guaranteed(p, o, o, o, p, RATE_HALF, 8, 52 + 8 * p);
        connect_best_effort(p, 8 + o, o, 8 + p);
      end
    settle();

    // Idle latency at the top's pins
    max_latency = 0;
    for (int p = 0; p < NPORT; p++)
      for (int o = 0; o < NPORT; o++) begin
        send(p, o, 1);
        wait_connection(o, p, latency);
        send(p, 8 + o, 1);
        wait_connection(o, 8 + p, latency);
        cycles(4);
      end
    $display("FIGURE idle_latency_cycles %0d", max_latency);
    if (max_latency > 10)
      fail($sformatf("idle latency %0d cycles", max_latency));
    settle();

    // Each output fed by one input at full link rate, half guaranteed
    slowest   = 2.0;
    link_rate = 2.0;
    for (int shift = 1; shift <= 4; shift++) begin
      for (int t = 0; t < 2400; t++) begin
        for (int p = 0; p < NPORT; p++)
          if (send_queue[p].size() < 4) begin
            send(p, (p + shift) % NPORT, 1);
            send(p, 8 + (p + shift) % NPORT, 1);
          end
        if (t == 300)
          for (int o = 0; o < NPORT; o++) begin
            start_count[o] = out_count[o];
            start_sent[o]  = sent_count[o];
          end
        @(negedge clk);
      end
      for (int o = 0; o < NPORT; o++) begin
        real rate;
        rate = real'(out_count[o] - start_count[o]) / 2100.0;
        if (rate < slowest)
          slowest = rate;
        rate = real'(sent_count[o] - start_sent[o]) / 2100.0;
        if (rate < link_rate)
          link_rate = rate;
      end
      drain();
    end
    $display("workload: slowest output %0.4f flits a cycle, slowest input link %0.4f", slowest, link_rate);
    $display("FIGURE output_payload_mbps %0.1f", slowest * 64.0 * 1000.0 / period_ns);
    if (slowest * 64.0 * 1000.0 / period_ns < 8500.0)
      fail("output payload below 8500 Mbit/s");
  endtask

  // ==========================================================================
  // Random traffic on every port, both ways
  // ==========================================================================
  task automatic test_random();
    idle_noise = 1;
    random_config();
    for (int phase = 0; phase < 3; phase++) begin
      random_receivers();
      random_traffic(1500, 6);
      drain();
    end
    for (int p = 0; p < NPORT; p++)
      for (int id = 0; id < 16; id++)
        if (delivered[p][id] == 0)
          fail($sformatf("input %s connection %0d delivered nothing", port_name(p), id));
    for (int p = 0; p < NPORT; p++)
      reg_check(12'(p * 'h200 + 'h080));
  endtask

  // ==========================================================================
  // Register accesses across the crossing
  // ==========================================================================
  function automatic bit [11:0] random_address();
    int p;
    int pick;
    pick = $urandom % 16;
    p    = (pick == 0) ? 5 + $urandom % 3 : $urandom % NPORT;
    case ($urandom % 6)
      0: return 12'(p * 'h200 + $urandom % 16);
      1, 2: return 12'(p * 'h200 + 'h20 + $urandom % 32);
      3: return 12'(p * 'h200 + 'h80 + $urandom % 4);
      4: return 12'(p * 'h200 + $urandom % 512);
      default: return 12'(($urandom % 2) ? 'hE00 + $urandom % 2 : $urandom % 4096);
    endcase
  endfunction

  function automatic bit [31:0] random_value(bit [11:0] addr);
    case ($urandom % 6)
      0: return 32'(ONE);
      1: return $urandom % 2 ? 32'h8000_0000 | $urandom : $urandom;
      2: return $urandom % (ONE + 2);
      3: return ($urandom & 32'hFFFF_F0F3) | 32'h3;
      4: return $urandom % 8;
      default: return $urandom;
    endcase
  endfunction

  task automatic test_registers();
    for (int n = 0; n < 320; n++) begin
      bit [11:0] addr;
      bit        write;
      addr  = random_address();
      write = $urandom % 2;
      reg_access(write, addr, write ? random_value(addr) : 32'h0);
    end

    // Every readable bit of each register kind both ways
    for (int p = 0; p < NPORT; p++) begin
      reg_write(12'(p * 'h200 + 'h080), 32'h8000_FFFF);
      reg_check(12'(p * 'h200 + 'h080));
      reg_write(12'(p * 'h200 + 'h080), 32'h0000_0000);
      reg_check(12'(p * 'h200 + 'h080));
      reg_write(queue_addr(p, 0, 0), ONE);
      reg_check(queue_addr(p, 0, 0));
      reg_write(queue_addr(p, 0, 0), ONE - 1);
      reg_check(queue_addr(p, 0, 0));
      reg_check(12'(p * 'h200 + 'h083));
    end
    reg_check(12'hE00);
  endtask

  // ==========================================================================
  // Both resets in mid-traffic
  // ==========================================================================
  // Wait in traffic for a cycle in which some output is valid and some
  // credit is on its way to a sender, so that reset values show at the pins
  task automatic busy_cycle();
    int waited;
    waited = 0;
    forever begin
      bit valid_seen;
      bit credit_seen;
      @(negedge clk);
      waited++;
      valid_seen  = 0;
      credit_seen = 0;
      for (int p = 0; p < NPORT; p++) begin
        valid_seen  |= (tx_valid[p] === 1'b1);
        credit_seen |= (rx_credit[p] === 1'b1);
      end
      if ((valid_seen && credit_seen) || waited > 2000)
        break;
      for (int p = 0; p < NPORT; p++)
        if (send_queue[p].size() < 6)
          send(p, $urandom % 16, 2);
    end
    if (waited > 2000)
      fail("no busy cycle before a reset");
  endtask

  task automatic traffic_then_drain(int length);
    random_traffic(length, 6);
    drain();
  endtask

  task automatic timed_check(bit [11:0] addr);
    reg_access(0, addr, '0, 1);
  endtask

  task automatic test_resets();
    bit [31:0] rdata;
    bit        error;
    bit        acked;

    // Router reset in traffic, then an access in the first cfg_clk cycle
    random_config();
    random_receivers();
    random_traffic(300, 6);
    busy_cycle();
    #1.0;
    rst_n = 1'b0;
    flush_bench();
    #(90.0 + ($urandom % 40));
    rst_n = 1'b1;
    timed_check(12'h083);
    reg_write(12'h001, 32'h0000_3021);
    timed_check(12'h001);
    wait_out_of_reset();
    random_config();
    traffic_then_drain(600);

    // Register-port reset in traffic while cfg_ack is high
    random_traffic(100, 6);
    fork
      cfg_access(0, 12'hE00, '0, 0, rdata, error, acked, 1);
      begin
        wait (cfg_ack === 1'b1);
        @(negedge cfg_clk);
        #3.0;
        cfg_rst_n = 1'b0;
      end
      random_traffic(60, 6);
    join
    #(85.0 + ($urandom % 40));
    cfg_rst_n = 1'b1;
    timed_check(12'h400 + 12'h005);
    timed_check(12'hE00);
    traffic_then_drain(400);

    // Requests raised during a reset and held
    held_through_reset(1, 0);
    held_through_reset(0, 1);
    held_through_reset(1, 1);
    wait_out_of_reset();
    random_config();
    traffic_then_drain(400);
  endtask

  // A read raised while the chosen resets are low is taken after them
  task automatic held_through_reset(bit router, bit port);
    bit [31:0] value;
    rst_n     = router ? 1'b0 : rst_n;
    cfg_rst_n = port ? 1'b0 : cfg_rst_n;
    if (router)
      flush_bench();
    fork
      reg_access(0, 12'hE00, '0, 1);
      begin
        #(90.0 + ($urandom % 60));
        if (port && router && ($urandom % 2)) begin
          cfg_rst_n = 1'b1;
          #(7.0 + ($urandom % 30));
          rst_n = 1'b1;
        end else begin
          rst_n     = 1'b1;
          #($urandom % 30);
          cfg_rst_n = 1'b1;
        end
      end
    join
  endtask

  // ==========================================================================
  // Partner reset synchronisers, seen from the pins
  // ==========================================================================
  // The test drives a flit and a credit on every link through a router reset
  // and credits for the first five edges after it. A partner in reset drops
  // them, so the router may count the credits of the edges at which the
  // partner is out of reset: from the third edge, or the first in scan_mode.
  task automatic partner_release(bit scan, output int counted);
    int edges;
    manual = 1;
    scan_mode = scan;
    @(negedge clk);
    rst_n = 1'b0;
    flush_bench();
    for (int p = 0; p < NPORT; p++) begin
      rx_valid[p]  <= 1'b1;
      rx_flit[p]   <= {$urandom, $urandom, $urandom};
      tx_credit[p] <= 1'b1;
    end
    #(90.0 + ($urandom % 30));
    @(posedge clk);
    #1.0;
    rst_n = 1'b1;
    edges = 0;
    while (edges < 5) begin
      @(negedge clk);
      if (scan || edges >= 2)
        for (int p = 0; p < NPORT; p++)
          rx_valid[p] <= 1'b0;
      @(posedge clk);
      edges++;
    end
    @(negedge clk);
    for (int p = 0; p < NPORT; p++)
      tx_credit[p] <= 1'b0;
    counted = scan ? 5 : 3;
    for (int o = 0; o < NPORT; o++)
      hold[o] = 1;
    manual = 0;
    wait_out_of_reset();
  endtask

  // Each output gets flits from one input and must pass exactly the
  // credits that the router counted
  task automatic count_credits(int counted, bit use_model);
    longint passed_before [NPORT];
    for (int o = 0; o < NPORT; o++) begin
      given[o] = counted;
      connect_best_effort((o + 1) % NPORT, o, o, o);
    end
    for (int o = 0; o < NPORT; o++) begin
      passed_before[o] = out_count[o];
      send((o + 1) % NPORT, o, counted + 4);
    end
    cycles(200);
    for (int o = 0; o < NPORT; o++)
      if (out_count[o] - passed_before[o] != counted)
        fail($sformatf("%s_tx passed %0d flits on %0d credits given at release", port_name(o),
                       out_count[o] - passed_before[o], counted));
    for (int o = 0; o < NPORT; o++)
      hold[o] = 0;
    drain(2000, use_model);
    for (int p = 0; p < NPORT; p++) begin
      bit [31:0] drops;
      reg_peek(12'(p * 'h200 + 'h080), drops);
      if (drops != 0)
        fail($sformatf("input %s dropped %0d flits driven while its partner was in reset", port_name(p), drops));
    end
  endtask

  task automatic test_early();
    int counted;
    partner_release(0, counted);
    count_credits(counted, 1);
    default_receivers();
    random_config();
    traffic_then_drain(400);
  endtask

  // ==========================================================================
  // Scan mode with the partner synchronisers bypassed
  // ==========================================================================
  // The model follows the router's synchroniser only in function, so the
  // flits are checked by scoreboard alone until a reset in function.
  task automatic test_scan();
    int counted;
    exact_on = 0;
    partner_release(1, counted);
    count_credits(counted, 0);

    // Register port out of reset in scan_mode, request held through it
    held_through_reset(0, 1);
    held_through_reset(1, 1);

    // Traffic in scan_mode, then back to function
    default_receivers();
    for (int p = 0; p < NPORT; p++)
      connect_best_effort(p, 8, (p + 2) % NPORT, 8 + p);
    random_traffic_on(8, 400);
    drain(4000, 0);
    scan_mode = 1'b0;
    router_reset();
    cycles(20);
    exact_on = 1;
    random_config();
    traffic_then_drain(400);
  endtask

  task automatic random_traffic_on(int id, int length);
    for (int t = 0; t < length; t++) begin
      for (int p = 0; p < NPORT; p++)
        if (send_queue[p].size() < 4)
          send(p, id, 1);
      @(negedge clk);
    end
  endtask

  // ==========================================================================
  // Rate and deadline order through the partners
  // ==========================================================================
  function automatic int queued(int p, int id);
    int n;
    n = 0;
    for (int i = 0; i < send_queue[p].size(); i++)
      if (send_queue[p].at(i).flit[75:72] == 4'(id))
        n++;
    return n;
  endfunction

  task automatic test_order();
    longint start;
    int     first [2];
    real    rates [2];

    // Two guaranteed connections hold their rates against best-effort
    // backlogs to the same output, their own inputs' included
    default_receivers();
    connect_guaranteed(0, 0, 0, 2, 0, ONE / 4, 8, 100);
    connect_guaranteed(1, 0, 0, 2, 1, ONE / 8, 8, 100);
    for (int p = 0; p < NPORT; p++)
      if (p != 2)
        connect_best_effort(p, 1, 2, 4 + p);
    settle();
    for (int t = 0; t < 3000; t++) begin
      for (int p = 0; p < NPORT; p++)
        if (p != 2) begin
          if (p < 2 && queued(p, 0) < 4)
            send(p, 0, 1);
          if (queued(p, 1) < 8)
            send(p, 1, 1);
        end
      if (t == 500)
        for (int k = 0; k < 2; k++)
          first[k] = departures[k][0].size();
      @(negedge clk);
    end
    for (int k = 0; k < 2; k++) begin
      int n;
      n = departures[k][0].size() - 1;
      rates[k] = real'(n - first[k]) / real'(departures[k][0].at(n) - departures[k][0].at(first[k]));
    end
    $display("order: guaranteed rates %0.4f and %0.4f at the sdram output under best-effort backlog",
             rates[0], rates[1]);
    if (rates[0] < 0.245 || rates[0] > 0.255)
      fail($sformatf("cpu guaranteed rate %0.4f, programmed 0.25", rates[0]));
    if (rates[1] < 0.122 || rates[1] > 0.128)
      fail($sformatf("dma guaranteed rate %0.4f, programmed 0.125", rates[1]));
    drain();

    // Deadline order: the later head with less slack leaves first
    connect_guaranteed(1, 2, 1, 3, 2, ONE, 8, 300);
    connect_guaranteed(2, 2, 1, 3, 3, ONE, 8, 30);
    connect_best_effort(0, 2, 3, 5);
    settle();
    hold[3] = 1;
    send(0, 2, 16);
    cycles(100);
    leave_order[3].clear();
    send(1, 2, 4);
    cycles(20);
    send(2, 2, 4);
    cycles(20);
    owed[3] += 16;
    hold[3] = 0;
    drain();
    for (int k = 0; k < 8; k++) begin
      int from;
      from = (leave_order[3].size() > k) ? leave_order[3].at(k) : -1;
      if (from != ((k < 4) ? 2 : 1))
        fail($sformatf("flash output departure %0d from input %0d, deadline order wants %s", k, from,
                       (k < 4) ? "sdram" : "dma"));
    end
  endtask
