// ----------------------------------------------------------------------------
// mantis_pad_out_4ma.sv   Output pad wrapper, 4 mA
// ----------------------------------------------------------------------------

module mantis_pad_out_4ma
  import mantis_pkg::*;
(
  input  logic from_core,
  output wire  pad
);

  // supply pins exist in the layout only
  // verilator lint_off PINMISSING
  sg13g2_IOPadOut4mA u_pad (
    .pad (pad),
    .c2p (from_core)
  );
  // verilator lint_on PINMISSING

endmodule
