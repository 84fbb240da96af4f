// ----------------------------------------------------------------------------
// readout_phase.sv   Sector phase in the sample frame
// ----------------------------------------------------------------------------

module readout_phase
  import mantis_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic [23:0] sector_number,
  input  logic [4:0]  frame,
  input  logic        wide,

  output logic        busy,
  output logic [2:0]  channel,
  output logic [1:0]  offset
);

  // sector_number * 2048 is 35 bits, taken one bit a cycle
  localparam int BITS = 35;

  logic [34:0] dividend;
  logic [5:0]  remaining;
  logic [4:0]  residue;
  logic [5:0]  doubled;
  logic [4:0]  reduced;
  logic [2:0]  quotient;
  logic [4:0]  product;

  assign busy = remaining != 6'd0;

  // one step of the residue
  always_comb begin
    doubled = {residue, dividend[34]};
    if (doubled >= {1'b0, frame})
      reduced = 5'(doubled - {1'b0, frame});
    else
      reduced = doubled[4:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dividend <= '0;
      remaining <= '0;
      residue <= '0;
    end else if (start) begin
      dividend <= {sector_number, 11'h0};
      remaining <= 6'(BITS);
      residue <= '0;
    end else if (busy) begin
      dividend <= {dividend[33:0], 1'b0};
      remaining <= remaining - 6'd1;
      residue <= reduced;
    end
  end

  // split into channel and byte offset
  always_comb begin
    if (wide) begin
      if (residue >= 5'd15)
        quotient = 3'd5;
      else if (residue >= 5'd12)
        quotient = 3'd4;
      else if (residue >= 5'd9)
        quotient = 3'd3;
      else if (residue >= 5'd6)
        quotient = 3'd2;
      else if (residue >= 5'd3)
        quotient = 3'd1;
      else
        quotient = 3'd0;
      product = 5'({quotient, 1'b0}) + 5'(quotient);
      channel = quotient;
      offset = 2'(residue - product);
    end else begin
      quotient = residue[3:1];
      product = '0;
      channel = residue[3:1];
      offset = {1'b0, residue[0]};
    end
  end

endmodule
