// ----------------------------------------------------------------------------
// noc_strip.sv : trial top level holding the hardened router and the pin
//                registers of its partners
// ----------------------------------------------------------------------------

// The pins are the router's, by name and direction, so that its port budgets
// read the same at both levels. The router is the released base, with no
// parameter override. Scan ports reach the router straight; the partner
// flops join its chains ahead of each chain's first router flop in layout.
module noc_strip (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,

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

  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic        cfg_error,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // --------------------------------------------------------------------------
  // Router side of the partners
  // --------------------------------------------------------------------------

  logic        r_cpu_rx_valid;
  logic [63:0] r_cpu_rx_data;
  logic [7:0]  r_cpu_rx_ecc;
  logic [3:0]  r_cpu_rx_conn;
  logic [1:0]  r_cpu_rx_type;
  logic        r_cpu_rx_credit;
  logic        r_cpu_tx_valid;
  logic [63:0] r_cpu_tx_data;
  logic [7:0]  r_cpu_tx_ecc;
  logic [3:0]  r_cpu_tx_conn;
  logic [1:0]  r_cpu_tx_type;
  logic        r_cpu_tx_credit;

  logic        r_dma_rx_valid;
  logic [63:0] r_dma_rx_data;
  logic [7:0]  r_dma_rx_ecc;
  logic [3:0]  r_dma_rx_conn;
  logic [1:0]  r_dma_rx_type;
  logic        r_dma_rx_credit;
  logic        r_dma_tx_valid;
  logic [63:0] r_dma_tx_data;
  logic [7:0]  r_dma_tx_ecc;
  logic [3:0]  r_dma_tx_conn;
  logic [1:0]  r_dma_tx_type;
  logic        r_dma_tx_credit;

  logic        r_sdram_rx_valid;
  logic [63:0] r_sdram_rx_data;
  logic [7:0]  r_sdram_rx_ecc;
  logic [3:0]  r_sdram_rx_conn;
  logic [1:0]  r_sdram_rx_type;
  logic        r_sdram_rx_credit;
  logic        r_sdram_tx_valid;
  logic [63:0] r_sdram_tx_data;
  logic [7:0]  r_sdram_tx_ecc;
  logic [3:0]  r_sdram_tx_conn;
  logic [1:0]  r_sdram_tx_type;
  logic        r_sdram_tx_credit;

  logic        r_flash_rx_valid;
  logic [63:0] r_flash_rx_data;
  logic [7:0]  r_flash_rx_ecc;
  logic [3:0]  r_flash_rx_conn;
  logic [1:0]  r_flash_rx_type;
  logic        r_flash_rx_credit;
  logic        r_flash_tx_valid;
  logic [63:0] r_flash_tx_data;
  logic [7:0]  r_flash_tx_ecc;
  logic [3:0]  r_flash_tx_conn;
  logic [1:0]  r_flash_tx_type;
  logic        r_flash_tx_credit;

  logic        r_bridge_rx_valid;
  logic [63:0] r_bridge_rx_data;
  logic [7:0]  r_bridge_rx_ecc;
  logic [3:0]  r_bridge_rx_conn;
  logic [1:0]  r_bridge_rx_type;
  logic        r_bridge_rx_credit;
  logic        r_bridge_tx_valid;
  logic [63:0] r_bridge_tx_data;
  logic [7:0]  r_bridge_tx_ecc;
  logic [3:0]  r_bridge_tx_conn;
  logic [1:0]  r_bridge_tx_type;
  logic        r_bridge_tx_credit;

  logic        r_cfg_req;
  logic        r_cfg_write;
  logic [11:0] r_cfg_addr;
  logic [31:0] r_cfg_wdata;
  logic        r_cfg_ack;
  logic [31:0] r_cfg_rdata;
  logic        r_cfg_error;

  // --------------------------------------------------------------------------
  // Flit-port partners
  // --------------------------------------------------------------------------

  strip_link u_link_cpu (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_mode     (scan_mode),
    .rx_valid      (cpu_rx_valid),
    .rx_data       (cpu_rx_data),
    .rx_ecc        (cpu_rx_ecc),
    .rx_conn       (cpu_rx_conn),
    .rx_type       (cpu_rx_type),
    .rx_credit     (cpu_rx_credit),
    .tx_valid      (cpu_tx_valid),
    .tx_data       (cpu_tx_data),
    .tx_ecc        (cpu_tx_ecc),
    .tx_conn       (cpu_tx_conn),
    .tx_type       (cpu_tx_type),
    .tx_credit     (cpu_tx_credit),
    .rtr_rx_valid  (r_cpu_rx_valid),
    .rtr_rx_data   (r_cpu_rx_data),
    .rtr_rx_ecc    (r_cpu_rx_ecc),
    .rtr_rx_conn   (r_cpu_rx_conn),
    .rtr_rx_type   (r_cpu_rx_type),
    .rtr_rx_credit (r_cpu_rx_credit),
    .rtr_tx_valid  (r_cpu_tx_valid),
    .rtr_tx_data   (r_cpu_tx_data),
    .rtr_tx_ecc    (r_cpu_tx_ecc),
    .rtr_tx_conn   (r_cpu_tx_conn),
    .rtr_tx_type   (r_cpu_tx_type),
    .rtr_tx_credit (r_cpu_tx_credit)
  );

  strip_link u_link_dma (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_mode     (scan_mode),
    .rx_valid      (dma_rx_valid),
    .rx_data       (dma_rx_data),
    .rx_ecc        (dma_rx_ecc),
    .rx_conn       (dma_rx_conn),
    .rx_type       (dma_rx_type),
    .rx_credit     (dma_rx_credit),
    .tx_valid      (dma_tx_valid),
    .tx_data       (dma_tx_data),
    .tx_ecc        (dma_tx_ecc),
    .tx_conn       (dma_tx_conn),
    .tx_type       (dma_tx_type),
    .tx_credit     (dma_tx_credit),
    .rtr_rx_valid  (r_dma_rx_valid),
    .rtr_rx_data   (r_dma_rx_data),
    .rtr_rx_ecc    (r_dma_rx_ecc),
    .rtr_rx_conn   (r_dma_rx_conn),
    .rtr_rx_type   (r_dma_rx_type),
    .rtr_rx_credit (r_dma_rx_credit),
    .rtr_tx_valid  (r_dma_tx_valid),
    .rtr_tx_data   (r_dma_tx_data),
    .rtr_tx_ecc    (r_dma_tx_ecc),
    .rtr_tx_conn   (r_dma_tx_conn),
    .rtr_tx_type   (r_dma_tx_type),
    .rtr_tx_credit (r_dma_tx_credit)
  );

  strip_link u_link_sdram (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_mode     (scan_mode),
    .rx_valid      (sdram_rx_valid),
    .rx_data       (sdram_rx_data),
    .rx_ecc        (sdram_rx_ecc),
    .rx_conn       (sdram_rx_conn),
    .rx_type       (sdram_rx_type),
    .rx_credit     (sdram_rx_credit),
    .tx_valid      (sdram_tx_valid),
    .tx_data       (sdram_tx_data),
    .tx_ecc        (sdram_tx_ecc),
    .tx_conn       (sdram_tx_conn),
    .tx_type       (sdram_tx_type),
    .tx_credit     (sdram_tx_credit),
    .rtr_rx_valid  (r_sdram_rx_valid),
    .rtr_rx_data   (r_sdram_rx_data),
    .rtr_rx_ecc    (r_sdram_rx_ecc),
    .rtr_rx_conn   (r_sdram_rx_conn),
    .rtr_rx_type   (r_sdram_rx_type),
    .rtr_rx_credit (r_sdram_rx_credit),
    .rtr_tx_valid  (r_sdram_tx_valid),
    .rtr_tx_data   (r_sdram_tx_data),
    .rtr_tx_ecc    (r_sdram_tx_ecc),
    .rtr_tx_conn   (r_sdram_tx_conn),
    .rtr_tx_type   (r_sdram_tx_type),
    .rtr_tx_credit (r_sdram_tx_credit)
  );

  strip_link u_link_flash (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_mode     (scan_mode),
    .rx_valid      (flash_rx_valid),
    .rx_data       (flash_rx_data),
    .rx_ecc        (flash_rx_ecc),
    .rx_conn       (flash_rx_conn),
    .rx_type       (flash_rx_type),
    .rx_credit     (flash_rx_credit),
    .tx_valid      (flash_tx_valid),
    .tx_data       (flash_tx_data),
    .tx_ecc        (flash_tx_ecc),
    .tx_conn       (flash_tx_conn),
    .tx_type       (flash_tx_type),
    .tx_credit     (flash_tx_credit),
    .rtr_rx_valid  (r_flash_rx_valid),
    .rtr_rx_data   (r_flash_rx_data),
    .rtr_rx_ecc    (r_flash_rx_ecc),
    .rtr_rx_conn   (r_flash_rx_conn),
    .rtr_rx_type   (r_flash_rx_type),
    .rtr_rx_credit (r_flash_rx_credit),
    .rtr_tx_valid  (r_flash_tx_valid),
    .rtr_tx_data   (r_flash_tx_data),
    .rtr_tx_ecc    (r_flash_tx_ecc),
    .rtr_tx_conn   (r_flash_tx_conn),
    .rtr_tx_type   (r_flash_tx_type),
    .rtr_tx_credit (r_flash_tx_credit)
  );

  strip_link u_link_bridge (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_mode     (scan_mode),
    .rx_valid      (bridge_rx_valid),
    .rx_data       (bridge_rx_data),
    .rx_ecc        (bridge_rx_ecc),
    .rx_conn       (bridge_rx_conn),
    .rx_type       (bridge_rx_type),
    .rx_credit     (bridge_rx_credit),
    .tx_valid      (bridge_tx_valid),
    .tx_data       (bridge_tx_data),
    .tx_ecc        (bridge_tx_ecc),
    .tx_conn       (bridge_tx_conn),
    .tx_type       (bridge_tx_type),
    .tx_credit     (bridge_tx_credit),
    .rtr_rx_valid  (r_bridge_rx_valid),
    .rtr_rx_data   (r_bridge_rx_data),
    .rtr_rx_ecc    (r_bridge_rx_ecc),
    .rtr_rx_conn   (r_bridge_rx_conn),
    .rtr_rx_type   (r_bridge_rx_type),
    .rtr_rx_credit (r_bridge_rx_credit),
    .rtr_tx_valid  (r_bridge_tx_valid),
    .rtr_tx_data   (r_bridge_tx_data),
    .rtr_tx_ecc    (r_bridge_tx_ecc),
    .rtr_tx_conn   (r_bridge_tx_conn),
    .rtr_tx_type   (r_bridge_tx_type),
    .rtr_tx_credit (r_bridge_tx_credit)
  );

  // --------------------------------------------------------------------------
  // Register-port partner
  // --------------------------------------------------------------------------

  strip_cfg u_cfg (
    .cfg_clk   (cfg_clk),
    .cfg_rst_n (cfg_rst_n),
    .scan_mode (scan_mode),
    .req       (cfg_req),
    .write     (cfg_write),
    .addr      (cfg_addr),
    .wdata     (cfg_wdata),
    .ack       (cfg_ack),
    .rdata     (cfg_rdata),
    .error     (cfg_error),
    .rtr_req   (r_cfg_req),
    .rtr_write (r_cfg_write),
    .rtr_addr  (r_cfg_addr),
    .rtr_wdata (r_cfg_wdata),
    .rtr_ack   (r_cfg_ack),
    .rtr_rdata (r_cfg_rdata),
    .rtr_error (r_cfg_error)
  );

  // --------------------------------------------------------------------------
  // Router
  // --------------------------------------------------------------------------

  noc_router u_router (
    .clk       (clk),
    .rst_n     (rst_n),
    .cfg_clk   (cfg_clk),
    .cfg_rst_n (cfg_rst_n),
    .cpu_rx_valid      (r_cpu_rx_valid),
    .cpu_rx_data       (r_cpu_rx_data),
    .cpu_rx_ecc        (r_cpu_rx_ecc),
    .cpu_rx_conn       (r_cpu_rx_conn),
    .cpu_rx_type       (r_cpu_rx_type),
    .cpu_rx_credit     (r_cpu_rx_credit),
    .cpu_tx_valid      (r_cpu_tx_valid),
    .cpu_tx_data       (r_cpu_tx_data),
    .cpu_tx_ecc        (r_cpu_tx_ecc),
    .cpu_tx_conn       (r_cpu_tx_conn),
    .cpu_tx_type       (r_cpu_tx_type),
    .cpu_tx_credit     (r_cpu_tx_credit),
    .dma_rx_valid      (r_dma_rx_valid),
    .dma_rx_data       (r_dma_rx_data),
    .dma_rx_ecc        (r_dma_rx_ecc),
    .dma_rx_conn       (r_dma_rx_conn),
    .dma_rx_type       (r_dma_rx_type),
    .dma_rx_credit     (r_dma_rx_credit),
    .dma_tx_valid      (r_dma_tx_valid),
    .dma_tx_data       (r_dma_tx_data),
    .dma_tx_ecc        (r_dma_tx_ecc),
    .dma_tx_conn       (r_dma_tx_conn),
    .dma_tx_type       (r_dma_tx_type),
    .dma_tx_credit     (r_dma_tx_credit),
    .sdram_rx_valid    (r_sdram_rx_valid),
    .sdram_rx_data     (r_sdram_rx_data),
    .sdram_rx_ecc      (r_sdram_rx_ecc),
    .sdram_rx_conn     (r_sdram_rx_conn),
    .sdram_rx_type     (r_sdram_rx_type),
    .sdram_rx_credit   (r_sdram_rx_credit),
    .sdram_tx_valid    (r_sdram_tx_valid),
    .sdram_tx_data     (r_sdram_tx_data),
    .sdram_tx_ecc      (r_sdram_tx_ecc),
    .sdram_tx_conn     (r_sdram_tx_conn),
    .sdram_tx_type     (r_sdram_tx_type),
    .sdram_tx_credit   (r_sdram_tx_credit),
    .flash_rx_valid    (r_flash_rx_valid),
    .flash_rx_data     (r_flash_rx_data),
    .flash_rx_ecc      (r_flash_rx_ecc),
    .flash_rx_conn     (r_flash_rx_conn),
    .flash_rx_type     (r_flash_rx_type),
    .flash_rx_credit   (r_flash_rx_credit),
    .flash_tx_valid    (r_flash_tx_valid),
    .flash_tx_data     (r_flash_tx_data),
    .flash_tx_ecc      (r_flash_tx_ecc),
    .flash_tx_conn     (r_flash_tx_conn),
    .flash_tx_type     (r_flash_tx_type),
    .flash_tx_credit   (r_flash_tx_credit),
    .bridge_rx_valid   (r_bridge_rx_valid),
    .bridge_rx_data    (r_bridge_rx_data),
    .bridge_rx_ecc     (r_bridge_rx_ecc),
    .bridge_rx_conn    (r_bridge_rx_conn),
    .bridge_rx_type    (r_bridge_rx_type),
    .bridge_rx_credit  (r_bridge_rx_credit),
    .bridge_tx_valid   (r_bridge_tx_valid),
    .bridge_tx_data    (r_bridge_tx_data),
    .bridge_tx_ecc     (r_bridge_tx_ecc),
    .bridge_tx_conn    (r_bridge_tx_conn),
    .bridge_tx_type    (r_bridge_tx_type),
    .bridge_tx_credit  (r_bridge_tx_credit),
    .cfg_req   (r_cfg_req),
    .cfg_write (r_cfg_write),
    .cfg_addr  (r_cfg_addr),
    .cfg_wdata (r_cfg_wdata),
    .cfg_ack   (r_cfg_ack),
    .cfg_rdata (r_cfg_rdata),
    .cfg_error (r_cfg_error),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

endmodule
