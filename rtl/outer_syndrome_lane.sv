// ----------------------------------------------------------------------------
// outer_syndrome_lane.sv   Column syndrome accumulator
// ----------------------------------------------------------------------------

module outer_syndrome_lane
  import mantis_pkg::*;
#(
  parameter int FOLD = 2
)
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             first,
  input  logic [7:0]       byte_a,
  input  logic [7:0]       byte_b,
  output logic [15:0][7:0] syndrome
);

  // powers of alpha
  function automatic logic [254:0][7:0] alpha_table();
    logic [7:0] value;
    value = 8'h01;
    for (int i = 0; i < 255; i++) begin
      alpha_table[i] = value;
      value = {value[6:0], 1'b0} ^ (value[7] ? 8'h1D : 8'h00);
    end
  endfunction

  localparam logic [254:0][7:0] POWER = alpha_table();

  // Horner step over one or two rows, clocked only on a fold
  logic [15:0][7:0] next_syndrome;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      if (FOLD == 2)
        next_syndrome[i] = (first ? 8'h00 : gf_mul(syndrome[i], POWER[2 * i]))
                         ^ gf_mul(byte_a, POWER[i]) ^ byte_b;
      else
        next_syndrome[i] = (first ? 8'h00 : gf_mul(syndrome[i], POWER[i])) ^ byte_a;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      syndrome <= '0;
    else
      syndrome <= next_syndrome;
  end

endmodule
