// ----------------------------------------------------------------------------
// mantis_scan_tap.sv   Scan chain end buffer
// ----------------------------------------------------------------------------

module mantis_scan_tap
  import mantis_pkg::*;
(
  input  logic data_in,
  output logic data_out
);

  sg13g2_buf_1 u_buffer (
    .X (data_out),
    .A (data_in)
  );

endmodule
