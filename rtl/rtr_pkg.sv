// ----------------------------------------------------------------------------
// rtr_pkg.sv : shared sizes and types of the router
// ----------------------------------------------------------------------------

package rtr_pkg;

  // Ports and flits
  localparam int NUM_PORTS  = 5;
  localparam int PORT_BITS  = 3;
  localparam int FLIT_BITS  = 78;
  localparam int WORD_BITS  = 80;
  localparam int SLOT_BITS  = 8;
  localparam int BE_SLOTS   = 64;
  localparam int BE_BASE    = 192;

  // Flit fields, low to high
  localparam int DATA_LSB   = 0;
  localparam int ECC_LSB    = 64;
  localparam int CONN_LSB   = 72;
  localparam int TYPE_LSB   = 76;

  // Regulator arithmetic
  localparam int TOKEN_BITS = 24;
  localparam int RATE_BITS  = 17;
  localparam int BURST_BITS = 8;
  localparam int DL_BITS    = 16;
  localparam int SLACK_BITS = 17;
  localparam int QIDX_BITS  = 4;

  // Output credit counters
  localparam int CREDIT_BITS = 9;

  // Register map
  localparam logic [2:0] GLOBAL_PORT = 3'd7;
  localparam logic [8:0] OFS_CONN    = 9'h000;
  localparam logic [8:0] OFS_QUEUE   = 9'h020;
  localparam logic [8:0] OFS_DROPS   = 9'h080;
  localparam logic [8:0] OFS_SINGLE  = 9'h081;
  localparam logic [8:0] OFS_DOUBLE  = 9'h082;
  localparam logic [8:0] OFS_EMPTY   = 9'h083;
  localparam logic [8:0] OFS_IDENT   = 9'h000;
  localparam logic [8:0] OFS_RESERVE = 9'h001;
  localparam logic [15:0] IDENT_CODE = 16'h52A1;

  // Register bus, clk side
  typedef struct packed {
    logic        valid;
    logic        write;
    logic [11:0] addr;
    logic [31:0] wdata;
  } cfg_bus_t;

  typedef struct packed {
    logic        hit;
    logic        error;
    logic [31:0] rdata;
  } cfg_rsp_t;

  // Guaranteed queue size
  function automatic int queue_size(input int num_conn);
    return 192 / num_conn;
  endfunction

endpackage
