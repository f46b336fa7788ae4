// ----------------------------------------------------------------------------
// rtr_crossbar.sv : output selection, output registers and credits
// ----------------------------------------------------------------------------

module rtr_crossbar
  import rtr_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic [NUM_PORTS-1:0]                xb_valid,
  input  logic [NUM_PORTS-1:0][PORT_BITS-1:0] xb_port,
  input  logic [NUM_PORTS-1:0][FLIT_BITS-1:0] xb_flit,
  input  logic [NUM_PORTS-1:0]                grant_out,
  input  logic [NUM_PORTS-1:0]                tx_credit,
  output logic [NUM_PORTS-1:0]                tx_valid,
  output logic [NUM_PORTS-1:0][FLIT_BITS-1:0] tx_flit,
  output logic [NUM_PORTS-1:0]                credit_avail,
  output logic [NUM_PORTS-1:0]                credit_several,
  output logic [NUM_PORTS-1:0]                credit_nonzero,
  // verilator lint_off UNUSEDSIGNAL
  // The reserved register ignores the write data
  input  cfg_bus_t                            bus,
  // verilator lint_on UNUSEDSIGNAL
  output cfg_rsp_t                            rsp
);

  // --------------------------------------------------------------------------
  // Credit counters
  // --------------------------------------------------------------------------

  logic [NUM_PORTS-1:0]                  tx_credit_q;
  logic [NUM_PORTS-1:0][CREDIT_BITS-1:0] credit_count;
  logic [NUM_PORTS-1:0][CREDIT_BITS-1:0] credit_count_next;

  always_comb begin
    for (int o = 0; o < NUM_PORTS; o++) begin
      credit_count_next[o] = credit_count[o] + CREDIT_BITS'(tx_credit_q[o]) - CREDIT_BITS'(grant_out[o]);
      credit_nonzero[o]    = |credit_count[o];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_credit_q    <= '0;
      credit_count   <= '0;
      credit_avail   <= '0;
      credit_several <= '0;
    end else begin
      tx_credit_q  <= tx_credit;
      credit_count <= credit_count_next;
      for (int o = 0; o < NUM_PORTS; o++) begin
        credit_avail[o]   <= credit_count_next[o] != '0;
        credit_several[o] <= credit_count_next[o] > CREDIT_BITS'(1);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Output selection and registers
  // --------------------------------------------------------------------------

  logic [NUM_PORTS-1:0]                tx_valid_next;
  logic [NUM_PORTS-1:0][FLIT_BITS-1:0] tx_flit_next;

  always_comb begin
    for (int o = 0; o < NUM_PORTS; o++) begin
      tx_valid_next[o] = 1'b0;
      tx_flit_next[o]  = '0;
      for (int i = 0; i < NUM_PORTS; i++) begin
        logic selected;
        selected         = xb_valid[i] & (xb_port[i] == PORT_BITS'(o));
        tx_valid_next[o] = tx_valid_next[o] | selected;
        tx_flit_next[o]  = tx_flit_next[o] | ({FLIT_BITS{selected}} & xb_flit[i]);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_valid <= '0;
      tx_flit  <= '0;
    end else begin
      tx_valid <= tx_valid_next;
      tx_flit  <= tx_flit_next;
    end
  end

  // --------------------------------------------------------------------------
  // Reserved credit-reserve register
  // --------------------------------------------------------------------------

  logic reserve_hit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserve_hit <= 1'b0;
    end else begin
      reserve_hit <= bus.valid & (bus.addr == {GLOBAL_PORT, OFS_RESERVE});
    end
  end

  assign rsp.hit   = reserve_hit;
  assign rsp.error = 1'b0;
  assign rsp.rdata = '0;

endmodule
