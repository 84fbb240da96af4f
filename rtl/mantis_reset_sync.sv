// ----------------------------------------------------------------------------
// mantis_reset_sync.sv   Reset synchronizer with test bypass
// ----------------------------------------------------------------------------

module mantis_reset_sync
  import mantis_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic released;

  // async assert, release after two edges
  mantis_sync2 u_release (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (released)
  );

  // Scan modes take the pad reset directly. The bypass is a kit mux, so
  // that the raw reset reaches no flop through gates in functional mode.
  sg13g2_mux2_2 u_bypass (
    .X  (rst_n_sync),
    .A0 (released),
    .A1 (rst_n),
    .S  (test_mode)
  );

endmodule
