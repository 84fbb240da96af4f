// ----------------------------------------------------------------------------
// readout_descrambler.sv   Main-data descrambler, eight bytes a cycle
// ----------------------------------------------------------------------------

module readout_descrambler
  import mantis_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        seed,
  input  logic [3:0]  seed_index,
  input  logic        enable,

  input  logic        step,
  input  logic [1:0]  span,
  input  logic [63:0] data_in,
  output logic [63:0] data_out
);

  // span codes: which bytes of the word are main data
  localparam logic [1:0] SPAN_NONE = 2'd0;
  localparam logic [1:0] SPAN_ALL  = 2'd1;
  localparam logic [1:0] SPAN_LOW  = 2'd2;
  localparam logic [1:0] SPAN_HIGH = 2'd3;

  localparam logic [14:0] PRESETS [16] = '{
    15'h0001, 15'h5500, 15'h0002, 15'h2A00, 15'h0004, 15'h5400, 15'h0008, 15'h2800,
    15'h0010, 15'h5000, 15'h0020, 15'h2001, 15'h0040, 15'h4002, 15'h0080, 15'h0005
  };

  logic [14:0] state;
  logic [7:0]  key      [8];
  logic [14:0] shifted  [8];
  logic [14:0] after_four;
  logic [14:0] after_eight;
  logic [63:0] mask;

  // x^15 + x^4 + 1, shifted towards bit 14
  function automatic logic [14:0] advance(input logic [14:0] value, input int steps);
    logic [14:0] register;
    register = value;
    for (int i = 0; i < steps; i++)
      register = {register[13:0], register[14] ^ register[10]};
    return register;
  endfunction

  // key bytes for this word
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      shifted[i] = advance(state, 8 * i);
      key[i] = shifted[i][7:0];
    end
    after_four = advance(state, 32);
    after_eight = advance(state, 64);
  end

  // key placed on the main-data bytes
  always_comb begin
    mask = '0;
    case (span)
      SPAN_ALL:  mask = {key[0], key[1], key[2], key[3], key[4], key[5], key[6], key[7]};
      SPAN_LOW:  mask = {key[0], key[1], key[2], key[3], 32'h0};
      SPAN_HIGH: mask = {32'h0, key[0], key[1], key[2], key[3]};
      default:   mask = '0;
    endcase
  end

  assign data_out = enable ? data_in ^ mask : data_in;

  // register update
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      state <= PRESETS[0];
    else if (seed)
      state <= PRESETS[seed_index];
    else if (step && span == SPAN_ALL)
      state <= after_eight;
    else if (step && span != SPAN_NONE)
      state <= after_four;
  end

endmodule
