// Spectrum buffer: RM_IHPSG13_1P_512x16_c2_bm_bist with its clock gate and read register
module fte_sram_512x16 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         req,
  input  logic         write,
  input  logic [8:0]  addr,
  input  logic [15:0] wdata,
  input  logic [15:0] wmask,
  input  logic         bist_en,
  input  logic         bist_req,
  input  logic         bist_write,
  input  logic [8:0]  bist_addr,
  input  logic [15:0] bist_wdata,
  output logic [15:0] rdata
);

  logic        macro_clk;
  logic [15:0] macro_dout;
  logic        read_issued;

  fte_clock_gate u_gate (
    .clk        (clk),
    .enable     (req | bist_req),
    .test_enable(scan_en),
    .gated_clk  (macro_clk)
  );

  RM_IHPSG13_1P_512x16_c2_bm_bist u_macro (
    .A_CLK      (macro_clk),
    .A_MEN      (req),
    .A_WEN      (write),
    .A_REN      (~write),
    .A_ADDR     (addr),
    .A_DIN      (wdata),
    .A_DLY      (1'b1),
    .A_DOUT     (macro_dout),
    .A_BM       (wmask),
    .A_BIST_CLK (macro_clk),
    .A_BIST_EN  (bist_en),
    .A_BIST_MEN (bist_req),
    .A_BIST_WEN (bist_write),
    .A_BIST_REN (~bist_write),
    .A_BIST_ADDR(bist_addr),
    .A_BIST_DIN (bist_wdata),
    .A_BIST_BM  ({16{1'b1}})
  );

  // read data straight into a flop
  always_ff @(posedge clk) begin
    read_issued <= bist_en ? (bist_req & ~bist_write) : (req & ~write);
  end

  always_ff @(posedge clk) begin
    if (read_issued) begin
      rdata <= macro_dout;
    end
  end

endmodule
