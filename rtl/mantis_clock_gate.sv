// ----------------------------------------------------------------------------
// mantis_clock_gate.sv   Integrated clock gate wrapper
// ----------------------------------------------------------------------------

module mantis_clock_gate
  import mantis_pkg::*;
(
  input  logic clk_in,
  input  logic enable,
  input  logic test_enable,
  output logic clk_out
);

  sg13g2_slgcp_1 u_gate (
    .GCLK (clk_out),
    .GATE (enable),
    .CLK  (clk_in),
    .SCE  (test_enable)
  );

endmodule
