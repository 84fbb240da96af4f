// ----------------------------------------------------------------------------
// readout_edc.sv   Sector EDC check, CRC-32 over eight bytes
// ----------------------------------------------------------------------------

module readout_edc
  import mantis_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        clear,
  input  logic        update,
  input  logic        half,
  input  logic [63:0] data_in,
  output logic        pass
);

  // x^32 + x^31 + x^4 + 1, most significant bit first
  localparam logic [31:0] POLY = 32'h8000_0011;

  logic [31:0] crc;
  logic [31:0] crc_four;
  logic [31:0] crc_eight;

  function automatic logic [31:0] crc_bytes(input logic [31:0] value, input logic [63:0] data,
                                            input int count);
    logic [31:0] register;
    logic        feedback;
    register = value;
    for (int i = 0; i < 8 * count; i++) begin
      feedback = register[31] ^ data[63 - i];
      register = {register[30:0], 1'b0} ^ (feedback ? POLY : 32'h0);
    end
    return register;
  endfunction

  // which of {crc, data} bits feed each result bit
  function automatic logic [31:0][95:0] crc_matrix(input int count);
    logic [31:0][95:0] matrix;
    logic [95:0]       unit;
    logic [31:0]       column;
    matrix = '0;
    for (int j = 0; j < 96; j++) begin
      unit = 96'(1) << j;
      column = crc_bytes(unit[95:64], unit[63:0], count);
      for (int i = 0; i < 32; i++)
        matrix[i][j] = column[i];
    end
    return matrix;
  endfunction

  localparam logic [31:0][95:0] MATRIX_FOUR = crc_matrix(4);
  localparam logic [31:0][95:0] MATRIX_EIGHT = crc_matrix(8);

  // balanced parity trees instead of the bit-serial chain
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      crc_four[i] = ^(MATRIX_FOUR[i] & {crc, data_in});
      crc_eight[i] = ^(MATRIX_EIGHT[i] & {crc, data_in});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      crc <= '0;
    else if (clear)
      crc <= '0;
    else if (update && half)
      crc <= crc_four;
    else if (update)
      crc <= crc_eight;
  end

  assign pass = crc == 32'h0;

endmodule
