// ----------------------------------------------------------------------------
// noc_router.sv : guaranteed-service router, five flit ports
// ----------------------------------------------------------------------------

// The derivative with eight guaranteed connections sets its size by this
// define, because sign-off elaborates the top with its default parameters.
`ifndef RTR_NUM_CONN
`define RTR_NUM_CONN 6
`endif

// The power recovery revision gates the clocks of rarely written registers
`ifndef RTR_LOW_POWER
`define RTR_LOW_POWER 0
`endif

// The revision with deadlines from arrival stamps each guaranteed flit
`ifndef RTR_ARRIVAL_STAMP
`define RTR_ARRIVAL_STAMP 0
`endif

module noc_router
  import rtr_pkg::*;
#(
  parameter int NUM_CONN  = `RTR_NUM_CONN,
  parameter bit LOW_POWER     = `RTR_LOW_POWER,
  parameter bit ARRIVAL_STAMP = `RTR_ARRIVAL_STAMP
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,

  // Lockstep CPU pair
  input  logic        cpu_rx_valid,
  input  logic [63:0] cpu_rx_data,
  input  logic [7:0]  cpu_rx_ecc,
  input  logic [3:0]  cpu_rx_conn,
  input  logic [1:0]  cpu_rx_type,
  output logic        cpu_rx_credit,
  output logic        cpu_tx_valid,
  output logic [63:0] cpu_tx_data,
  output logic [7:0]  cpu_tx_ecc,
  output logic [3:0]  cpu_tx_conn,
  output logic [1:0]  cpu_tx_type,
  input  logic        cpu_tx_credit,

  // DMA and safety island
  input  logic        dma_rx_valid,
  input  logic [63:0] dma_rx_data,
  input  logic [7:0]  dma_rx_ecc,
  input  logic [3:0]  dma_rx_conn,
  input  logic [1:0]  dma_rx_type,
  output logic        dma_rx_credit,
  output logic        dma_tx_valid,
  output logic [63:0] dma_tx_data,
  output logic [7:0]  dma_tx_ecc,
  output logic [3:0]  dma_tx_conn,
  output logic [1:0]  dma_tx_type,
  input  logic        dma_tx_credit,

  // SDRAM controller
  input  logic        sdram_rx_valid,
  input  logic [63:0] sdram_rx_data,
  input  logic [7:0]  sdram_rx_ecc,
  input  logic [3:0]  sdram_rx_conn,
  input  logic [1:0]  sdram_rx_type,
  output logic        sdram_rx_credit,
  output logic        sdram_tx_valid,
  output logic [63:0] sdram_tx_data,
  output logic [7:0]  sdram_tx_ecc,
  output logic [3:0]  sdram_tx_conn,
  output logic [1:0]  sdram_tx_type,
  input  logic        sdram_tx_credit,

  // Flash controller
  input  logic        flash_rx_valid,
  input  logic [63:0] flash_rx_data,
  input  logic [7:0]  flash_rx_ecc,
  input  logic [3:0]  flash_rx_conn,
  input  logic [1:0]  flash_rx_type,
  output logic        flash_rx_credit,
  output logic        flash_tx_valid,
  output logic [63:0] flash_tx_data,
  output logic [7:0]  flash_tx_ecc,
  output logic [3:0]  flash_tx_conn,
  output logic [1:0]  flash_tx_type,
  input  logic        flash_tx_credit,

  // Peripheral bridge
  input  logic        bridge_rx_valid,
  input  logic [63:0] bridge_rx_data,
  input  logic [7:0]  bridge_rx_ecc,
  input  logic [3:0]  bridge_rx_conn,
  input  logic [1:0]  bridge_rx_type,
  output logic        bridge_rx_credit,
  output logic        bridge_tx_valid,
  output logic [63:0] bridge_tx_data,
  output logic [7:0]  bridge_tx_ecc,
  output logic [3:0]  bridge_tx_conn,
  output logic [1:0]  bridge_tx_type,
  input  logic        bridge_tx_credit,

  // Register port
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic        cfg_error,

  // Scan
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Pins gathered by port index
  logic [NUM_PORTS-1:0]                rx_valid;
  logic [NUM_PORTS-1:0][FLIT_BITS-1:0] rx_flit;
  logic [NUM_PORTS-1:0]                rx_credit;
  logic [NUM_PORTS-1:0]                tx_valid;
  logic [NUM_PORTS-1:0][FLIT_BITS-1:0] tx_flit;
  logic [NUM_PORTS-1:0]                tx_credit;

  assign rx_valid[0] = cpu_rx_valid;
  assign rx_valid[1] = dma_rx_valid;
  assign rx_valid[2] = sdram_rx_valid;
  assign rx_valid[3] = flash_rx_valid;
  assign rx_valid[4] = bridge_rx_valid;

  assign rx_flit[0] = {cpu_rx_type, cpu_rx_conn, cpu_rx_ecc, cpu_rx_data};
  assign rx_flit[1] = {dma_rx_type, dma_rx_conn, dma_rx_ecc, dma_rx_data};
  assign rx_flit[2] = {sdram_rx_type, sdram_rx_conn, sdram_rx_ecc, sdram_rx_data};
  assign rx_flit[3] = {flash_rx_type, flash_rx_conn, flash_rx_ecc, flash_rx_data};
  assign rx_flit[4] = {bridge_rx_type, bridge_rx_conn, bridge_rx_ecc, bridge_rx_data};

  assign cpu_rx_credit    = rx_credit[0];
  assign dma_rx_credit    = rx_credit[1];
  assign sdram_rx_credit  = rx_credit[2];
  assign flash_rx_credit  = rx_credit[3];
  assign bridge_rx_credit = rx_credit[4];

  assign cpu_tx_valid    = tx_valid[0];
  assign dma_tx_valid    = tx_valid[1];
  assign sdram_tx_valid  = tx_valid[2];
  assign flash_tx_valid  = tx_valid[3];
  assign bridge_tx_valid = tx_valid[4];

  assign {cpu_tx_type, cpu_tx_conn, cpu_tx_ecc, cpu_tx_data}             = tx_flit[0];
  assign {dma_tx_type, dma_tx_conn, dma_tx_ecc, dma_tx_data}             = tx_flit[1];
  assign {sdram_tx_type, sdram_tx_conn, sdram_tx_ecc, sdram_tx_data}     = tx_flit[2];
  assign {flash_tx_type, flash_tx_conn, flash_tx_ecc, flash_tx_data}     = tx_flit[3];
  assign {bridge_tx_type, bridge_tx_conn, bridge_tx_ecc, bridge_tx_data} = tx_flit[4];

  assign tx_credit[0] = cpu_tx_credit;
  assign tx_credit[1] = dma_tx_credit;
  assign tx_credit[2] = sdram_tx_credit;
  assign tx_credit[3] = flash_tx_credit;
  assign tx_credit[4] = bridge_tx_credit;

  // Scan chains are stitched after placement
  assign scan_out = 8'h00;

  // Router reset
  logic rst_sync_n;

  rtr_reset_sync u_rst_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_sync_n)
  );

  // Register bus
  cfg_bus_t cfg_bus;
  cfg_rsp_t cfg_rsp;
  cfg_rsp_t [NUM_PORTS-1:0] rsp_input;
  cfg_rsp_t [NUM_PORTS-1:0] rsp_queue;
  cfg_rsp_t [NUM_PORTS-1:0] rsp_regulator;
  cfg_rsp_t                 rsp_crossbar;

  rtr_config #(
    .NUM_CONN (NUM_CONN)
  ) u_config (
    .clk        (clk),
    .rst_sync_n (rst_sync_n),
    .cfg_clk    (cfg_clk),
    .cfg_rst_n  (cfg_rst_n),
    .scan_mode  (scan_mode),
    .cfg_req    (cfg_req),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .cfg_error  (cfg_error),
    .bus        (cfg_bus),
    .rsp        (cfg_rsp)
  );

  always_comb begin
    cfg_rsp = rsp_crossbar;
    for (int p = 0; p < NUM_PORTS; p++) begin
      cfg_rsp.hit   = cfg_rsp.hit | rsp_input[p].hit | rsp_queue[p].hit | rsp_regulator[p].hit;
      cfg_rsp.error = cfg_rsp.error | rsp_input[p].error | rsp_queue[p].error | rsp_regulator[p].error;
      cfg_rsp.rdata = cfg_rsp.rdata | rsp_input[p].rdata | rsp_queue[p].rdata | rsp_regulator[p].rdata;
    end
  end

  // Input side, one slice per port
  logic [NUM_PORTS-1:0]                               lk_valid;
  logic [NUM_PORTS-1:0]                               lk_drop;
  logic [NUM_PORTS-1:0]                               lk_guar;
  logic [NUM_PORTS-1:0][QIDX_BITS-1:0]                lk_queue;
  logic [NUM_PORTS-1:0][PORT_BITS-1:0]                lk_be_port;
  logic [NUM_PORTS-1:0][FLIT_BITS-1:0]                lk_flit;
  logic [NUM_PORTS-1:0][NUM_CONN-1:0]                 pipe_busy;
  logic [NUM_PORTS-1:0]                               drop_full;

  logic [NUM_PORTS-1:0][NUM_CONN-1:0]                 g_nonempty;
  logic [NUM_PORTS-1:0][NUM_CONN-1:0]                 g_several;
  logic [NUM_PORTS-1:0][NUM_CONN-1:0]                 g_full;
  logic [NUM_PORTS-1:0][NUM_CONN-1:0]                 queue_idle;
  logic [NUM_PORTS-1:0]                               be_nonempty;
  logic [NUM_PORTS-1:0]                               be_several;
  logic [NUM_PORTS-1:0][PORT_BITS-1:0]                be_port_head;
  logic [NUM_PORTS-1:0][PORT_BITS-1:0]                be_port_next;

  logic [NUM_PORTS-1:0][NUM_CONN-1:0]                 ready_a;
  logic [NUM_PORTS-1:0][NUM_CONN-1:0]                 ready_b;
  logic [NUM_PORTS-1:0][NUM_CONN-1:0][SLACK_BITS-1:0] slack_next;
  logic [NUM_PORTS-1:0][NUM_CONN-1:0][DL_BITS-1:0]    deadline;
  logic [NUM_PORTS-1:0][NUM_CONN-1:0][PORT_BITS-1:0]  route;

  logic [NUM_PORTS-1:0][NUM_CONN-1:0][SLACK_BITS-1:0] slack_head;
  logic [NUM_PORTS-1:0][NUM_CONN-1:0][SLACK_BITS-1:0] slack_second;
  logic [NUM_PORTS-1:0][NUM_CONN-1:0]                 head_formed;
  logic [NUM_PORTS-1:0][NUM_CONN-1:0]                 second_formed;
  logic [NUM_PORTS-1:0][NUM_CONN-1:0]                 offer_ready_a;
  logic [NUM_PORTS-1:0][NUM_CONN-1:0]                 offer_ready_b;
  logic [NUM_PORTS-1:0][NUM_CONN-1:0][SLACK_BITS-1:0] offer_slack;

  logic [NUM_PORTS-1:0]                               offer_valid;
  logic [NUM_PORTS-1:0]                               offer_guar;
  logic [NUM_PORTS-1:0][QIDX_BITS-1:0]                offer_queue;
  logic [NUM_PORTS-1:0][PORT_BITS-1:0]                offer_port;
  logic [NUM_PORTS-1:0]                               grant;
  logic [NUM_PORTS-1:0]                               grant_out;

  logic [NUM_PORTS-1:0]                               xb_valid;
  logic [NUM_PORTS-1:0][PORT_BITS-1:0]                xb_port;
  logic [NUM_PORTS-1:0][FLIT_BITS-1:0]                xb_flit;

  logic [NUM_PORTS-1:0]                               credit_avail;
  logic [NUM_PORTS-1:0]                               credit_several;
  logic [NUM_PORTS-1:0]                               credit_nonzero;

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_port

    rtr_input_stage #(
      .NUM_CONN   (NUM_CONN),
      .PORT_INDEX (p),
      .LOW_POWER  (LOW_POWER)
    ) u_input (
      .clk        (clk),
      .rst_n      (rst_sync_n),
      .scan_mode  (scan_mode),
      .rx_valid   (rx_valid[p]),
      .rx_flit    (rx_flit[p]),
      .lk_valid   (lk_valid[p]),
      .lk_drop    (lk_drop[p]),
      .lk_guar    (lk_guar[p]),
      .lk_queue   (lk_queue[p]),
      .lk_be_port (lk_be_port[p]),
      .lk_flit    (lk_flit[p]),
      .pipe_busy  (pipe_busy[p]),
      .drop_full  (drop_full[p]),
      .bus        (cfg_bus),
      .rsp        (rsp_input[p])
    );

    rtr_queue_manager #(
      .NUM_CONN      (NUM_CONN),
      .PORT_INDEX    (p),
      .LOW_POWER     (LOW_POWER),
      .ARRIVAL_STAMP (ARRIVAL_STAMP)
    ) u_queue (
      .clk          (clk),
      .rst_n        (rst_sync_n),
      .scan_mode    (scan_mode),
      .lk_valid     (lk_valid[p]),
      .lk_drop      (lk_drop[p]),
      .lk_guar      (lk_guar[p]),
      .lk_queue     (lk_queue[p]),
      .lk_be_port   (lk_be_port[p]),
      .lk_flit      (lk_flit[p]),
      .drop_full    (drop_full[p]),
      .rx_credit    (rx_credit[p]),
      .offer_valid  (offer_valid[p]),
      .offer_guar   (offer_guar[p]),
      .offer_queue  (offer_queue[p]),
      .offer_port   (offer_port[p]),
      .grant        (grant[p]),
      .g_nonempty   (g_nonempty[p]),
      .g_several    (g_several[p]),
      .g_full       (g_full[p]),
      .be_nonempty  (be_nonempty[p]),
      .be_several   (be_several[p]),
      .be_port_head (be_port_head[p]),
      .be_port_next (be_port_next[p]),
      .xb_valid     (xb_valid[p]),
      .xb_port      (xb_port[p]),
      .xb_flit       (xb_flit[p]),
      .deadline      (deadline[p]),
      .slack_head    (slack_head[p]),
      .slack_second  (slack_second[p]),
      .head_formed   (head_formed[p]),
      .second_formed (second_formed[p]),
      .bus           (cfg_bus),
      .rsp           (rsp_queue[p])
    );

    assign queue_idle[p] = ~g_nonempty[p] & ~pipe_busy[p];

    rtr_regulator #(
      .NUM_CONN      (NUM_CONN),
      .PORT_INDEX    (p),
      .LOW_POWER     (LOW_POWER),
      .ARRIVAL_STAMP (ARRIVAL_STAMP)
    ) u_regulator (
      .clk         (clk),
      .rst_n       (rst_sync_n),
      .scan_mode   (scan_mode),
      .g_nonempty  (g_nonempty[p]),
      .g_several   (g_several[p]),
      .g_full      (g_full[p]),
      .queue_idle  (queue_idle[p]),
      .offer_valid (offer_valid[p]),
      .offer_guar  (offer_guar[p]),
      .offer_queue (offer_queue[p]),
      .grant       (grant[p]),
      .ready_a     (ready_a[p]),
      .ready_b     (ready_b[p]),
      .slack_next  (slack_next[p]),
      .deadline    (deadline[p]),
      .route       (route[p]),
      .bus         (cfg_bus),
      .rsp         (rsp_regulator[p])
    );

    // A head is offered only once its slack is formed
    if (ARRIVAL_STAMP) begin : g_formed
      assign offer_ready_a[p] = ready_a[p] & second_formed[p];
      assign offer_ready_b[p] = ready_b[p] & head_formed[p];
      assign offer_slack[p]   = slack_head[p];
    end else begin : g_head
      assign offer_ready_a[p] = ready_a[p];
      assign offer_ready_b[p] = ready_b[p];
      assign offer_slack[p]   = slack_next[p];
    end

  end

  // Offer selection and output grant
  rtr_allocator #(
    .NUM_CONN      (NUM_CONN),
    .ARRIVAL_STAMP (ARRIVAL_STAMP)
  ) u_allocator (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .ready_a        (offer_ready_a),
    .ready_b        (offer_ready_b),
    .slack_next     (offer_slack),
    .deadline       (deadline),
    .slack_second   (slack_second),
    .route          (route),
    .be_nonempty    (be_nonempty),
    .be_several     (be_several),
    .be_port_head   (be_port_head),
    .be_port_next   (be_port_next),
    .credit_avail   (credit_avail),
    .credit_several (credit_several),
    .credit_nonzero (credit_nonzero),
    .offer_valid    (offer_valid),
    .offer_guar     (offer_guar),
    .offer_queue    (offer_queue),
    .offer_port     (offer_port),
    .grant          (grant),
    .grant_out      (grant_out)
  );

  // Output side
  rtr_crossbar u_crossbar (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .xb_valid       (xb_valid),
    .xb_port        (xb_port),
    .xb_flit        (xb_flit),
    .grant_out      (grant_out),
    .tx_credit      (tx_credit),
    .tx_valid       (tx_valid),
    .tx_flit        (tx_flit),
    .credit_avail   (credit_avail),
    .credit_several (credit_several),
    .credit_nonzero (credit_nonzero),
    .bus            (cfg_bus),
    .rsp            (rsp_crossbar)
  );

endmodule
