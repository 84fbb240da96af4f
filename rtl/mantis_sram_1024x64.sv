// ----------------------------------------------------------------------------
// mantis_sram_1024x64.sv   Buffer macro with read register and BIST check
// ----------------------------------------------------------------------------

module mantis_sram_1024x64
  import mantis_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        men,
  input  logic        wen,
  input  logic [9:0]  addr,
  input  logic [63:0] wdata,
  input  logic [7:0]  wmask,
  output logic [63:0] rdata,

  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [9:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_compare,
  input  logic        bist_expect,
  input  logic        bist_clear,
  output logic        bist_fail
);

  logic        macro_men;
  logic        macro_ren;
  logic        macro_bist_men;
  logic [63:0] bit_mask;
  logic [63:0] macro_dout;
  logic        mismatch;

  // byte enables to bit mask
  always_comb begin
    for (int k = 0; k < 8; k++)
      bit_mask[63 - 8*k -: 8] = {8{wmask[k]}};
  end

  // macro idle during shift
  assign macro_men = men & ~scan_en;
  assign macro_ren = ~wen;
  assign macro_bist_men = bist_men & ~scan_en;

  RM_IHPSG13_1P_1024x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (macro_men),
    .A_WEN       (wen),
    .A_REN       (macro_ren),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        (bit_mask),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (macro_bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  ({64{bist_data}}),
    .A_BIST_BM   ({64{1'b1}})
  );

  // read register
  // It must stay the only load of the macro output: clock to output leaves
  // about 1 ns of the period at the slow corner.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      rdata <= '0;
    else
      rdata <= macro_dout;
  end

  // BIST compare
  assign mismatch = |(rdata ^ {64{bist_expect}});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      bist_fail <= 1'b0;
    else if (bist_clear)
      bist_fail <= 1'b0;
    else if (bist_compare && mismatch)
      bist_fail <= 1'b1;
  end

endmodule
