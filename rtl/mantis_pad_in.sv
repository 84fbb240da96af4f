// ----------------------------------------------------------------------------
// mantis_pad_in.sv   Input pad wrapper
// ----------------------------------------------------------------------------

module mantis_pad_in
  import mantis_pkg::*;
(
  input  wire  pad,
  output logic to_core
);

  wire pad_net;

  // The cell's pad pin is declared inout, so the input port reaches it
  // through a net of its own.
  assign pad_net = pad;

  // Kept although the scan inputs have no load before the chains are
  // stitched. Supply pins exist in the layout only.
  // verilator lint_off PINMISSING
  (* keep *) sg13g2_IOPadIn u_pad (
    .pad (pad_net),
    .p2c (to_core)
  );
  // verilator lint_on PINMISSING

endmodule
