// ----------------------------------------------------------------------------
// inner_gf_inverse.sv   GF(2^8) inverse through GF((2^4)^2)
// ----------------------------------------------------------------------------

module inner_gf_inverse
  import mantis_pkg::*;
(
  input  logic [7:0] value,
  output logic [7:0] inverse
);

  // Basis change to GF(16)[y]/(y^2 + y + 8), GF(16) on x^4 + x + 1. Bit j
  // of a mapped value is the parity of the input under row j.
  localparam logic [7:0][7:0] TO_TOWER   = {8'h20, 8'h64, 8'h1A, 8'h90, 8'h78, 8'h54, 8'hCC, 8'hDF};
  localparam logic [7:0][7:0] FROM_TOWER = {8'hD4, 8'h5A, 8'h80, 8'hC4, 8'h16, 8'h9A, 8'hF2, 8'h35};
  localparam logic [3:0]      NORM       = 4'h8;

  function automatic logic [3:0] nibble_mul(input logic [3:0] a, input logic [3:0] b);
    logic [3:0] product;
    logic [3:0] shifted;
    product = 4'h0;
    shifted = a;
    for (int i = 0; i < 4; i++) begin
      if (b[i])
        product = product ^ shifted;
      shifted = {shifted[2:0], 1'b0} ^ (shifted[3] ? 4'h3 : 4'h0);
    end
    return product;
  endfunction

  function automatic logic [3:0] nibble_inverse(input logic [3:0] a);
    logic [3:0] result;
    result = 4'h0;
    for (int v = 1; v < 16; v++)
      if (nibble_mul(a, 4'(v)) == 4'h1)
        result = 4'(v);
    return result;
  endfunction

  logic [7:0] tower;
  logic [3:0] high;
  logic [3:0] low;
  logic [3:0] norm;
  logic [3:0] norm_inverse;
  logic [7:0] tower_inverse;

  // into the tower field
  for (genvar j = 0; j < 8; j++) begin : g_to_tower
    assign tower[j] = ^(value & TO_TOWER[j]);
  end

  assign high = tower[7:4];
  assign low  = tower[3:0];

  // (h y + l)^-1 = (h y + h + l) / (8 h^2 + h l + l^2)
  assign norm          = nibble_mul(nibble_mul(high, high), NORM) ^ nibble_mul(high, low) ^ nibble_mul(low, low);
  assign norm_inverse  = nibble_inverse(norm);
  assign tower_inverse = {nibble_mul(high, norm_inverse), nibble_mul(high ^ low, norm_inverse)};

  // back to the polynomial basis
  for (genvar j = 0; j < 8; j++) begin : g_from_tower
    assign inverse[j] = ^(tower_inverse & FROM_TOWER[j]);
  end

endmodule
