// ----------------------------------------------------------------------------
// mantis_sram_2p_1024x32.sv   Window macro, write and read ports
// ----------------------------------------------------------------------------

module mantis_sram_2p_1024x32
  import mantis_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        wen,
  input  logic [9:0]  waddr,
  input  logic [31:0] wdata,

  input  logic        ren,
  input  logic [9:0]  raddr,
  output logic [31:0] rdata,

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

  logic        write_men;
  logic        read_men;
  logic        bist_write_men;
  logic        bist_read_men;
  logic [31:0] macro_dout;
  logic        mismatch;

  // port A writes, port B reads, both idle during shift
  assign write_men = wen & ~scan_en;
  assign read_men = ren & ~scan_en;
  assign bist_write_men = bist_men & bist_wen & ~scan_en;
  assign bist_read_men = bist_men & bist_ren & ~scan_en;

  // port A output left open
  // verilator lint_off PINCONNECTEMPTY
  RM_IHPSG13_2P_1024x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (write_men),
    .A_WEN       (1'b1),
    .A_REN       (1'b0),
    .A_ADDR      (waddr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_write_men),
    .A_BIST_WEN  (1'b1),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  ({32{bist_data}}),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (clk),
    .B_MEN       (read_men),
    .B_WEN       (1'b0),
    .B_REN       (1'b1),
    .B_ADDR      (raddr),
    .B_DIN       ({32{1'b0}}),
    .B_DLY       (1'b1),
    .B_DOUT      (macro_dout),
    .B_BM        ({32{1'b0}}),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (bist_en),
    .B_BIST_MEN  (bist_read_men),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b1),
    .B_BIST_ADDR (bist_addr),
    .B_BIST_DIN  ({32{1'b0}}),
    .B_BIST_BM   ({32{1'b0}})
  );
  // verilator lint_on PINCONNECTEMPTY

  // read register, the only load of the macro output
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      rdata <= '0;
    else
      rdata <= macro_dout;
  end

  // BIST compare
  assign mismatch = |(rdata ^ {32{bist_expect}});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      bist_fail <= 1'b0;
    else if (bist_clear)
      bist_fail <= 1'b0;
    else if (bist_compare && mismatch)
      bist_fail <= 1'b1;
  end

endmodule
