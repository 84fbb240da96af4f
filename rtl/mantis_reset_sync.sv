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

  // scan modes take the pad reset directly
  assign rst_n_sync = test_mode ? rst_n : released;

endmodule
