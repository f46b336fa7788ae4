// ----------------------------------------------------------------------------
// rtr_sram_2p.sv : two-port 256-word SRAM macro wrapper
// ----------------------------------------------------------------------------

module rtr_sram_2p #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             a_en,
  input  logic [7:0]       a_addr,
  input  logic [WIDTH-1:0] a_din,
  input  logic             b_en,
  input  logic [7:0]       b_addr,
  output logic [WIDTH-1:0] b_dout
);

  // Port A only writes and port B only reads
  logic [WIDTH-1:0] a_dout_unused;

  if (WIDTH == 16) begin : g_256x16

    RM_IHPSG13_2P_256x16_c2_bm_bist u_macro (
      .A_CLK       (clk),
      .A_MEN       (a_en),
      .A_WEN       (a_en),
      .A_REN       (1'b0),
      .A_ADDR      (a_addr),
      .A_DIN       (a_din),
      .A_DLY       (1'b1),
      .A_DOUT      (a_dout_unused),
      .A_BM        ({WIDTH{1'b1}}),
      .A_BIST_CLK  (1'b0),
      .A_BIST_EN   (1'b0),
      .A_BIST_MEN  (1'b0),
      .A_BIST_WEN  (1'b0),
      .A_BIST_REN  (1'b0),
      .A_BIST_ADDR (8'h00),
      .A_BIST_DIN  ({WIDTH{1'b0}}),
      .A_BIST_BM   ({WIDTH{1'b0}}),
      .B_CLK       (clk),
      .B_MEN       (b_en),
      .B_WEN       (1'b0),
      .B_REN       (b_en),
      .B_ADDR      (b_addr),
      .B_DIN       ({WIDTH{1'b0}}),
      .B_DLY       (1'b1),
      .B_DOUT      (b_dout),
      .B_BM        ({WIDTH{1'b1}}),
      .B_BIST_CLK  (1'b0),
      .B_BIST_EN   (1'b0),
      .B_BIST_MEN  (1'b0),
      .B_BIST_WEN  (1'b0),
      .B_BIST_REN  (1'b0),
      .B_BIST_ADDR (8'h00),
      .B_BIST_DIN  ({WIDTH{1'b0}}),
      .B_BIST_BM   ({WIDTH{1'b0}})
    );

  end else begin : g_256x32

    RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
      .A_CLK       (clk),
      .A_MEN       (a_en),
      .A_WEN       (a_en),
      .A_REN       (1'b0),
      .A_ADDR      (a_addr),
      .A_DIN       (a_din),
      .A_DLY       (1'b1),
      .A_DOUT      (a_dout_unused),
      .A_BM        ({WIDTH{1'b1}}),
      .A_BIST_CLK  (1'b0),
      .A_BIST_EN   (1'b0),
      .A_BIST_MEN  (1'b0),
      .A_BIST_WEN  (1'b0),
      .A_BIST_REN  (1'b0),
      .A_BIST_ADDR (8'h00),
      .A_BIST_DIN  ({WIDTH{1'b0}}),
      .A_BIST_BM   ({WIDTH{1'b0}}),
      .B_CLK       (clk),
      .B_MEN       (b_en),
      .B_WEN       (1'b0),
      .B_REN       (b_en),
      .B_ADDR      (b_addr),
      .B_DIN       ({WIDTH{1'b0}}),
      .B_DLY       (1'b1),
      .B_DOUT      (b_dout),
      .B_BM        ({WIDTH{1'b1}}),
      .B_BIST_CLK  (1'b0),
      .B_BIST_EN   (1'b0),
      .B_BIST_MEN  (1'b0),
      .B_BIST_WEN  (1'b0),
      .B_BIST_REN  (1'b0),
      .B_BIST_ADDR (8'h00),
      .B_BIST_DIN  ({WIDTH{1'b0}}),
      .B_BIST_BM   ({WIDTH{1'b0}})
    );

  end

endmodule
