// ----------------------------------------------------------------------------
// equiv_supply.v   Corner and supply pads declared for the reference
// ----------------------------------------------------------------------------

module sg13g2_Corner ();
endmodule

module sg13g2_IOPadVdd (inout iovdd, inout iovss, inout vdd, inout vss);
endmodule

module sg13g2_IOPadVss (inout iovdd, inout iovss, inout vdd, inout vss);
endmodule

module sg13g2_IOPadIOVdd (inout iovdd, inout iovss, inout vdd, inout vss);
endmodule

module sg13g2_IOPadIOVss (inout iovdd, inout iovss, inout vdd, inout vss);
endmodule
