// ----------------------------------------------------------------------------
// rtr_allocator.sv : input offers and output grants
// ----------------------------------------------------------------------------

module rtr_allocator
  import rtr_pkg::*;
#(
  parameter int NUM_CONN      = 8,
  parameter bit ARRIVAL_STAMP = 1'b0
) (
  input  logic                                               clk,
  input  logic                                               rst_n,
  input  logic [NUM_PORTS-1:0][NUM_CONN-1:0]                 ready_a,
  input  logic [NUM_PORTS-1:0][NUM_CONN-1:0]                 ready_b,
  input  logic [NUM_PORTS-1:0][NUM_CONN-1:0][SLACK_BITS-1:0] slack_next,
  input  logic [NUM_PORTS-1:0][NUM_CONN-1:0][DL_BITS-1:0]    deadline,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [NUM_PORTS-1:0][NUM_CONN-1:0][SLACK_BITS-1:0] slack_second,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [NUM_PORTS-1:0][NUM_CONN-1:0][PORT_BITS-1:0]  route,
  input  logic [NUM_PORTS-1:0]                               be_nonempty,
  input  logic [NUM_PORTS-1:0]                               be_several,
  input  logic [NUM_PORTS-1:0][PORT_BITS-1:0]                be_port_head,
  input  logic [NUM_PORTS-1:0][PORT_BITS-1:0]                be_port_next,
  input  logic [NUM_PORTS-1:0]                               credit_avail,
  input  logic [NUM_PORTS-1:0]                               credit_several,
  input  logic [NUM_PORTS-1:0]                               credit_nonzero,
  output logic [NUM_PORTS-1:0]                               offer_valid,
  output logic [NUM_PORTS-1:0]                               offer_guar,
  output logic [NUM_PORTS-1:0][QIDX_BITS-1:0]                offer_queue,
  output logic [NUM_PORTS-1:0][PORT_BITS-1:0]                offer_port,
  output logic [NUM_PORTS-1:0]                               grant,
  output logic [NUM_PORTS-1:0]                               grant_out
);

  // --------------------------------------------------------------------------
  // Offer registers
  // --------------------------------------------------------------------------

  // The target and selected fields are one-hot copies of port and index, with
  // valid and guar folded in, so that the grant starts from flops.
  typedef struct packed {
    logic                  valid;
    logic                  guar;
    logic [QIDX_BITS-1:0]  index;
    logic [PORT_BITS-1:0]  port;
    logic [SLACK_BITS-1:0] slack;
    logic [NUM_PORTS-1:0]  target;
    logic [NUM_CONN-1:0]   selected;
  } offer_t;

  offer_t [NUM_PORTS-1:0] offer;
  offer_t [NUM_PORTS-1:0] option_granted;
  offer_t [NUM_PORTS-1:0] option_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offer <= '0;
    end else begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        offer[p] <= grant[p] ? option_granted[p] : option_held[p];
      end
    end
  end

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      offer_valid[p] = offer[p].valid;
      offer_guar[p]  = offer[p].guar;
      offer_queue[p] = offer[p].index;
      offer_port[p]  = offer[p].port;
    end
  end

  // --------------------------------------------------------------------------
  // Output grant
  // --------------------------------------------------------------------------

  logic [NUM_PORTS-1:0][NUM_PORTS-1:0] precedes;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0] rival;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0] be_request;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0] be_pick;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0] last_served;
  logic [NUM_PORTS-1:0]                guar_present;
  logic [NUM_PORTS-1:0]                targeted;
  logic [NUM_PORTS-1:0]                guar_win;
  logic [NUM_PORTS-1:0]                be_win;
  logic [NUM_PORTS-1:0]                credit_at_target;

  // Slack compare, one comparator per pair of inputs, ties to the lower input
  always_comb begin
    for (int i = 0; i < NUM_PORTS; i++) begin
      precedes[i][i] = 1'b1;
      for (int j = i + 1; j < NUM_PORTS; j++) begin
        precedes[i][j] = signed'(offer[i].slack) <= signed'(offer[j].slack);
        precedes[j][i] = ~precedes[i][j];
      end
    end
  end

  // Requests by output
  always_comb begin
    for (int o = 0; o < NUM_PORTS; o++) begin
      guar_present[o] = 1'b0;
      targeted[o]     = 1'b0;
      for (int p = 0; p < NUM_PORTS; p++) begin
        be_request[o][p] = offer[p].target[o] & ~offer[p].guar;
        guar_present[o]  = guar_present[o] | (offer[p].target[o] & offer[p].guar);
        targeted[o]      = targeted[o] | offer[p].target[o];
      end
    end
  end

  // Guaranteed winner
  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      guar_win[p] = offer[p].guar;
      for (int j = 0; j < NUM_PORTS; j++) begin
        rival[p][j] = (|(offer[p].target & offer[j].target)) & offer[j].guar;
        guar_win[p] = guar_win[p] & (~rival[p][j] | precedes[p][j]);
      end
    end
  end

  // Round-robin pick after the input served last
  always_comb begin
    for (int o = 0; o < NUM_PORTS; o++) begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        be_pick[o][p] = 1'b0;
        for (int l = 0; l < NUM_PORTS; l++) begin
          logic clear;
          clear = last_served[o][l] & be_request[o][p];
          for (int d = 1; d < NUM_PORTS; d++) begin
            if (d < ((p - l + NUM_PORTS - 1) % NUM_PORTS) + 1) begin
              clear = clear & ~be_request[o][(l + d) % NUM_PORTS];
            end
          end
          be_pick[o][p] = be_pick[o][p] | clear;
        end
      end
    end
  end

  // Grants
  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      be_win[p] = 1'b0;
      for (int o = 0; o < NUM_PORTS; o++) begin
        be_win[p] = be_win[p] | (be_pick[o][p] & ~guar_present[o]);
      end
      credit_at_target[p] = |(offer[p].target & credit_nonzero);
      grant[p]            = credit_at_target[p] & (guar_win[p] | be_win[p]);
    end
  end

  assign grant_out = targeted & credit_nonzero;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int o = 0; o < NUM_PORTS; o++) begin
        last_served[o] <= NUM_PORTS'(1) << (NUM_PORTS - 1);
      end
    end else begin
      for (int o = 0; o < NUM_PORTS; o++) begin
        if (credit_nonzero[o] & ~guar_present[o] & (|be_request[o])) begin
          last_served[o] <= be_pick[o];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Credit rule
  // --------------------------------------------------------------------------

  // An output with one credit left that is offered to now will spend it in
  // this cycle, so no input may choose it for the next one.
  logic [NUM_PORTS-1:0] credit_open;

  assign credit_open = credit_several | (credit_avail & ~targeted);

  // --------------------------------------------------------------------------
  // Next offer
  // --------------------------------------------------------------------------

  function automatic offer_t build_offer(
    input logic [NUM_CONN-1:0]                 first,
    input logic [NUM_CONN-1:0][SLACK_BITS-1:0] slack,
    input logic [NUM_CONN-1:0][PORT_BITS-1:0]  port,
    input logic [NUM_CONN-1:0][NUM_PORTS-1:0]  target,
    input logic                                be_open,
    input logic [PORT_BITS-1:0]                be_port,
    input logic [NUM_PORTS-1:0]                be_target
  );
    offer_t result;
    result = '0;
    for (int q = 0; q < NUM_CONN; q++) begin
      result.index  = result.index | ({QIDX_BITS{first[q]}} & QIDX_BITS'(q));
      result.port   = result.port | ({PORT_BITS{first[q]}} & port[q]);
      result.slack  = result.slack | ({SLACK_BITS{first[q]}} & slack[q]);
      result.target = result.target | ({NUM_PORTS{first[q]}} & target[q]);
    end
    result.selected = first;
    result.guar     = |first;
    result.valid    = result.guar | be_open;
    if (!result.guar) begin
      result.port   = be_open ? be_port : '0;
      result.target = be_open ? be_target : '0;
    end
    return result;
  endfunction

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_input
    logic [NUM_CONN-1:0][NUM_PORTS-1:0]  route_target;
    logic [NUM_CONN-1:0]                 route_open;
    logic [NUM_CONN-1:0][NUM_CONN-1:0]   before_held;
    logic [NUM_CONN-1:0][NUM_CONN-1:0]   before_granted;
    logic [NUM_CONN-1:0]                 eligible_held;
    logic [NUM_CONN-1:0]                 eligible_granted;
    logic [NUM_CONN-1:0]                 first_held;
    logic [NUM_CONN-1:0]                 first_granted;
    logic [DL_BITS-1:0]                  renewed_deadline;
    logic [SLACK_BITS-1:0]               renewed_slack;
    logic [NUM_CONN-1:0]                 renewed_first;
    logic [NUM_CONN-1:0][SLACK_BITS-1:0] granted_slack;
    logic [NUM_PORTS-1:0]                be_head_target;
    logic [NUM_PORTS-1:0]                be_next_target;
    logic                                be_head_open;
    logic                                be_next_open;
    logic                                be_offered;

    // Outputs with credit, by queue
    always_comb begin
      for (int q = 0; q < NUM_CONN; q++) begin
        for (int o = 0; o < NUM_PORTS; o++) begin
          route_target[q][o] = route[p][q] == PORT_BITS'(o);
        end
        route_open[q] = |(route_target[q] & credit_open);
      end
      for (int o = 0; o < NUM_PORTS; o++) begin
        be_head_target[o] = be_port_head[p] == PORT_BITS'(o);
        be_next_target[o] = be_port_next[p] == PORT_BITS'(o);
      end
      be_head_open = be_nonempty[p] & (|(be_head_target & credit_open));
      be_next_open = be_several[p] & (|(be_next_target & credit_open));
      be_offered   = offer[p].valid & ~offer[p].guar;
    end

    // Head order if the offer is held, ties to the lower queue
    always_comb begin
      for (int i = 0; i < NUM_CONN; i++) begin
        before_held[i][i] = 1'b1;
        for (int j = i + 1; j < NUM_CONN; j++) begin
          before_held[i][j] = signed'(slack_next[p][i]) <= signed'(slack_next[p][j]);
          before_held[j][i] = ~before_held[i][j];
        end
      end
    end

    // Head order if the offer is granted. The extra low bit lets one
    // comparator give less-or-equal against higher queues and less-than
    // against lower ones, so ties still go to the lower queue.
    // With deadlines from arrival the next head's slack is already formed
    always_comb begin
      renewed_deadline = '0;
      renewed_slack    = '0;
      for (int q = 0; q < NUM_CONN; q++) begin
        renewed_deadline = renewed_deadline | ({DL_BITS{offer[p].selected[q]}} & deadline[p][q]);
        renewed_slack    = renewed_slack | ({SLACK_BITS{offer[p].selected[q]}} & slack_second[p][q]);
      end
      if (!ARRIVAL_STAMP) begin
        renewed_slack = {1'b0, renewed_deadline};
      end
      for (int q = 0; q < NUM_CONN; q++) begin
        logic renewed_lower;
        renewed_lower = 1'b0;
        for (int l = 0; l < q; l++) begin
          renewed_lower = renewed_lower | offer[p].selected[l];
        end
        renewed_first[q] = signed'({renewed_slack, ~renewed_lower}) <= signed'({slack_next[p][q], 1'b0});
        granted_slack[q] = offer[p].selected[q] ? renewed_slack : slack_next[p][q];
      end
      for (int i = 0; i < NUM_CONN; i++) begin
        before_granted[i][i] = 1'b1;
        for (int j = i + 1; j < NUM_CONN; j++) begin
          if (offer[p].selected[i]) begin
            before_granted[i][j] = renewed_first[j];
          end else if (offer[p].selected[j]) begin
            before_granted[i][j] = ~renewed_first[i];
          end else begin
            before_granted[i][j] = before_held[i][j];
          end
          before_granted[j][i] = ~before_granted[i][j];
        end
      end
    end

    // Least slack among eligible heads
    always_comb begin
      for (int q = 0; q < NUM_CONN; q++) begin
        eligible_held[q]    = ready_b[p][q] & route_open[q];
        eligible_granted[q] = (offer[p].selected[q] ? ready_a[p][q] : ready_b[p][q]) & route_open[q];
      end
      for (int i = 0; i < NUM_CONN; i++) begin
        first_held[i]    = eligible_held[i];
        first_granted[i] = eligible_granted[i];
        for (int j = 0; j < NUM_CONN; j++) begin
          first_held[i]    = first_held[i] & (~eligible_held[j] | before_held[i][j]);
          first_granted[i] = first_granted[i] & (~eligible_granted[j] | before_granted[i][j]);
        end
      end
    end

    // Both candidates
    assign option_held[p] = build_offer(first_held, slack_next[p], route[p], route_target,
                                        be_head_open, be_port_head[p], be_head_target);

    assign option_granted[p] = build_offer(first_granted, granted_slack, route[p], route_target,
                                           be_offered ? be_next_open : be_head_open,
                                           be_offered ? be_port_next[p] : be_port_head[p],
                                           be_offered ? be_next_target : be_head_target);
  end

endmodule
