// ----------------------------------------------------------------------------
// mantis_clock_mux.sv   Clock multiplexer wrapper
// ----------------------------------------------------------------------------

module mantis_clock_mux
  import mantis_pkg::*;
(
  input  logic clk_0,
  input  logic clk_1,
  input  logic select,
  output logic clk_out
);

  sg13g2_mux2_2 u_mux (
    .X  (clk_out),
    .A0 (clk_0),
    .A1 (clk_1),
    .S  (select)
  );

endmodule
