// ----------------------------------------------------------------------------
// mantis_pkg.sv   Shared sizes, codes and field layouts
// ----------------------------------------------------------------------------

package mantis_pkg;

  // block geometry
  localparam int ROWS          = 208;
  localparam int COLS          = 182;
  localparam int DATA_COLS     = 172;
  localparam int WORDS_PER_ROW = 23;
  localparam int SECTORS       = 16;
  localparam int SECTOR_BYTES  = 2064;
  localparam int MAIN_BYTES    = 2048;
  localparam int BLOCK_BYTES   = ROWS * COLS;

  // packet types
  localparam logic [7:0] PKT_BLOCK  = 8'hB5;
  localparam logic [7:0] PKT_CONFIG = 8'hC3;

  // payload kinds
  localparam logic [1:0] KIND_LPCM       = 2'd0;
  localparam logic [1:0] KIND_DSD        = 2'd1;
  localparam logic [1:0] KIND_COMPRESSED = 2'd2;

  // configuration word
  typedef struct packed {
    logic [18:0] unused;
    logic        descramble;
    logic [3:0]  limit;
    logic        zero;
    logic [1:0]  width;
    logic [2:0]  channels_m1;
    logic [1:0]  kind;
  } config_t;

  localparam config_t CONFIG_RESET = '{
    unused:      '0,
    descramble:  1'b1,
    limit:       4'd4,
    zero:        1'b0,
    width:       2'd0,
    channels_m1: 3'd1,
    kind:        KIND_LPCM
  };

  // window entry kinds
  localparam logic [2:0] ENTRY_SAMPLE = 3'd0;
  localparam logic [2:0] ENTRY_BYTES  = 3'd1;
  localparam logic [2:0] ENTRY_HEADER = 3'd2;
  localparam logic [2:0] ENTRY_START  = 3'd3;
  localparam logic [2:0] ENTRY_END    = 3'd4;

  // DSP word tags
  localparam logic [1:0] TAG_CLEAN    = 2'b00;
  localparam logic [1:0] TAG_FLAGGED  = 2'b01;
  localparam logic [1:0] TAG_REPLACED = 2'b10;
  localparam logic [1:0] TAG_HEADER   = 2'b11;

  // buffer states
  typedef enum logic [1:0] {
    BUF_FREE   = 2'd0,
    BUF_FILL   = 2'd1,
    BUF_DECODE = 2'd2,
    BUF_READ   = 2'd3
  } buf_state_t;

  // GF(2^8) multiply, p(x) = x^8 + x^4 + x^3 + x^2 + 1
  function automatic logic [7:0] gf_mul(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] product;
    logic [7:0] shifted;
    product = 8'h00;
    shifted = a;
    for (int i = 0; i < 8; i++) begin
      if (b[i])
        product = product ^ shifted;
      shifted = {shifted[6:0], 1'b0} ^ (shifted[7] ? 8'h1D : 8'h00);
    end
    return product;
  endfunction

  // alpha to a constant power
  function automatic logic [7:0] gf_pow(input int exponent);
    logic [7:0] value;
    value = 8'h01;
    for (int i = 0; i < (exponent % 255); i++)
      value = gf_mul(value, 8'h02);
    return value;
  endfunction

endpackage
