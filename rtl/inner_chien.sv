// ----------------------------------------------------------------------------
// inner_chien.sv   Chien search and Forney error values
// ----------------------------------------------------------------------------

module inner_chien
  import mantis_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,

  input  logic             start,
  input  logic             padded,
  input  logic [10:0][7:0] lambda,
  input  logic [9:0][7:0]  omega,
  output logic             chien_step,

  output logic             fix_valid,
  output logic [7:0]       fix_column,
  output logic [7:0]       fix_value,

  output logic             done,
  output logic [3:0]       root_count,
  output logic             idle
);

  localparam int         POINTS     = 8;
  localparam logic [4:0] LAST_BLOCK = 5'((COLS + POINTS - 1) / POINTS - 1);

  typedef enum logic [1:0] {
    SEARCH_IDLE,
    SEARCH_SCAN,
    SEARCH_DRAIN,
    SEARCH_DONE
  } search_state_t;

  search_state_t          state;
  logic [4:0]             block;
  logic [7:0]             served;
  logic [1:0]             drain;

  logic [POINTS-1:0][7:0] lambda_even;
  logic [POINTS-1:0][7:0] lambda_odd;
  logic [POINTS-1:0][7:0] omega_value;
  logic [POINTS-1:0]      root;
  logic [POINTS-1:0]      pick;
  logic [2:0]             pick_index;
  logic                   pick_valid;
  logic                   block_finished;
  logic [7:0]             first_position;
  logic [7:0]             last_position;

  // Forney pipeline
  logic                   root_valid;
  logic [7:0]             root_position;
  logic [7:0]             root_omega;
  logic [7:0]             root_odd;
  logic                   value_valid;
  logic [7:0]             value_position;
  logic [7:0]             value_omega;
  logic [7:0]             value_inverse;
  logic [7:0]             odd_inverse;
  logic [7:0]             value;

  // evaluation at positions 8*block .. 8*block+7
  for (genvar k = 0; k < POINTS; k++) begin : g_point
    logic [10:0][7:0] lambda_term;
    logic [9:0][7:0]  omega_term;

    for (genvar i = 0; i < 11; i++) begin : g_lambda
      localparam logic [7:0] FACTOR = gf_pow(255 - ((i * k) % 255));

      assign lambda_term[i] = gf_mul(lambda[i], FACTOR);
    end

    for (genvar i = 0; i < 10; i++) begin : g_omega
      localparam logic [7:0] FACTOR = gf_pow(255 - ((i * k) % 255));

      assign omega_term[i] = gf_mul(omega[i], FACTOR);
    end

    always_comb begin
      lambda_even[k] = 8'h00;
      lambda_odd[k]  = 8'h00;
      omega_value[k] = 8'h00;
      for (int i = 0; i < 11; i += 2)
        lambda_even[k] = lambda_even[k] ^ lambda_term[i];
      for (int i = 1; i < 11; i += 2)
        lambda_odd[k] = lambda_odd[k] ^ lambda_term[i];
      for (int i = 0; i < 10; i++)
        omega_value[k] = omega_value[k] ^ omega_term[i];
    end

    assign root[k] = (lambda_even[k] == lambda_odd[k])
                   && ({block, 3'(k)} <= last_position)
                   && ({block, 3'(k)} >= first_position)
                   && !served[k]
                   && (state == SEARCH_SCAN);
  end

  // one root per cycle, lowest position first
  always_comb begin
    pick       = 8'h00;
    pick_index = 3'd0;
    for (int k = POINTS - 1; k >= 0; k--) begin
      if (root[k]) begin
        pick       = 8'h00;
        pick[k]    = 1'b1;
        pick_index = 3'(k);
      end
    end
  end

  // valid positions, two higher for a padded pass-2 row
  assign first_position = padded ? 8'd2 : 8'd0;
  assign last_position  = padded ? 8'(COLS + 1) : 8'(COLS - 1);
  assign pick_valid     = (root != 8'h00);
  assign block_finished = (state == SEARCH_SCAN) && ((root & ~pick) == 8'h00);
  assign chien_step     = block_finished;
  assign done           = (state == SEARCH_DONE);
  assign idle           = (state == SEARCH_IDLE) | (state == SEARCH_DONE);

  // scan control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= SEARCH_IDLE;
      block      <= 5'd0;
      served     <= 8'h00;
      drain      <= 2'd0;
      root_count <= 4'd0;
    end else begin
      if (start) begin
        state      <= SEARCH_SCAN;
        block      <= 5'd0;
        served     <= 8'h00;
        root_count <= 4'd0;
      end else begin
        if (pick_valid)
          root_count <= root_count + 4'd1;
        case (state)
          SEARCH_SCAN: begin
            if (block_finished) begin
              served <= 8'h00;
              block  <= block + 5'd1;
              if (block == LAST_BLOCK) begin
                state <= SEARCH_DRAIN;
                drain <= 2'd0;
              end
            end else
              served <= served | pick;
          end
          SEARCH_DRAIN: begin
            drain <= drain + 2'd1;
            if (drain == 2'd1)
              state <= SEARCH_DONE;
          end
          default: ;
        endcase
      end

      if (clear)
        state <= SEARCH_IDLE;
    end
  end

  // Forney, stage 1: selected root
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      root_valid    <= 1'b0;
      root_position <= 8'd0;
      root_omega    <= 8'h00;
      root_odd      <= 8'h00;
    end else begin
      root_valid    <= pick_valid;
      root_position <= {block, pick_index};
      root_omega    <= omega_value[pick_index];
      root_odd      <= lambda_odd[pick_index];
    end
  end

  // stage 2: inverse of x * Lambda'(x)
  inner_gf_inverse u_inverse (
    .value   (root_odd),
    .inverse (odd_inverse)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      value_valid    <= 1'b0;
      value_position <= 8'd0;
      value_omega    <= 8'h00;
      value_inverse  <= 8'h00;
    end else begin
      value_valid    <= root_valid;
      value_position <= root_position;
      value_omega    <= root_omega;
      value_inverse  <= odd_inverse;
    end
  end

  // stage 3: error value and column
  assign value      = gf_mul(value_omega, value_inverse);
  assign fix_valid  = value_valid & (value != 8'h00);
  assign fix_column = last_position - value_position;
  assign fix_value  = value;

endmodule
