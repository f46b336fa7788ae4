// ----------------------------------------------------------------------------
// strip_pins.svh : pins and instance of the strip netlist
// ----------------------------------------------------------------------------

// Flit ports, indexed as in the port table
logic        rx_valid  [5];
logic [77:0] rx_flit   [5];
logic        rx_credit [5];
logic        tx_valid  [5];
logic [77:0] tx_flit   [5];
logic        tx_credit [5];

// Clocks, resets, register port and scan
logic        clk       = 1'b0;
logic        cfg_clk   = 1'b0;
logic        rst_n;
logic        cfg_rst_n;
logic        cfg_req;
logic        cfg_write;
logic [11:0] cfg_addr;
logic [31:0] cfg_wdata;
logic        cfg_ack;
logic [31:0] cfg_rdata;
logic        cfg_error;
logic        scan_en;
logic        scan_mode;
logic [7:0]  scan_in;
logic [7:0]  scan_out;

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
  .scan_en          (scan_en),
  .scan_mode        (scan_mode),
  .scan_in          (scan_in),
  .scan_out         (scan_out)
);
