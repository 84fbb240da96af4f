// ----------------------------------------------------------------------------
// mantis_pad_out.sv   Output pad wrapper, 16 mA
// ----------------------------------------------------------------------------

module mantis_pad_out
  import mantis_pkg::*;
(
  input  logic from_core,
  output wire  pad
);

  // supply pins exist in the layout only
  // verilator lint_off PINMISSING
  sg13g2_IOPadOut16mA u_pad (
    .pad (pad),
    .c2p (from_core)
  );
  // verilator lint_on PINMISSING

endmodule
