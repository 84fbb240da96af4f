// ----------------------------------------------------------------------------
// conceal_stage.sv   Pipeline register with valid and gated data
// ----------------------------------------------------------------------------

module conceal_stage
  import mantis_pkg::*;
#(
  parameter int WIDTH = 8
)
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             clear,
  input  logic             advance,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data
);

  logic data_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      out_valid <= 1'b0;
    else if (clear)
      out_valid <= 1'b0;
    else if (advance)
      out_valid <= in_valid;
  end

  mantis_clock_gate u_data_gate (
    .clk_in      (clk),
    .enable      (advance && in_valid),
    .test_enable (scan_en),
    .clk_out     (data_clk)
  );

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n)
      out_data <= '0;
    else
      out_data <= in_data;
  end

endmodule
