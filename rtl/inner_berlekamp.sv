// ----------------------------------------------------------------------------
// inner_berlekamp.sv   Errata locator and evaluator, Chien scaling
// ----------------------------------------------------------------------------

module inner_berlekamp
  import mantis_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             clear,

  input  logic             start,
  input  logic [9:0][7:0]  start_syndromes,
  input  logic [3:0]       start_erasures,
  input  logic [9:0][7:0]  erasure_locators,

  input  logic             chien_step,

  output logic             solved,
  output logic             clean,
  output logic [10:0][7:0] lambda,
  output logic [9:0][7:0]  omega,
  output logic [3:0]       length,
  output logic [3:0]       degree,
  output logic [3:0]       erasures,
  output logic             idle
);

  typedef enum logic [2:0] {
    BM_IDLE,
    BM_ERASE,
    BM_DISCREPANCY,
    BM_UPDATE,
    BM_SOLVED
  } bm_state_t;

  bm_state_t        state;
  logic [3:0]       step;
  logic [3:0]       index;
  logic             branch;

  logic [9:0][7:0]  previous;
  logic [8:0][7:0]  previous_product;
  logic [7:0]       scale;
  logic [7:0]       discrepancy_inverse;
  logic [7:0]       gamma_inverse;

  logic [7:0]       discrepancy;
  logic [7:0]       discrepancy_reciprocal;
  logic             discrepancy_zero;
  logic [7:0]       next_locator;
  logic [10:0][7:0] lambda_updated;
  logic [9:0][7:0]  omega_updated;
  logic [10:0][7:0] lambda_stepped;
  logic [9:0][7:0]  omega_stepped;
  logic             main_enable;
  logic             aux_enable;
  logic             main_clk;
  logic             aux_clk;
  logic             last_step;
  logic [3:0]       new_length;

  assign solved           = (state == BM_SOLVED);
  assign idle             = (state == BM_IDLE) | (state == BM_SOLVED);
  assign discrepancy_zero = (discrepancy == 8'h00);
  assign last_step        = (step == 4'd9);
  assign new_length       = step + 4'd1 + erasures - length;

  inner_gf_inverse u_inverse (
    .value   (discrepancy),
    .inverse (discrepancy_reciprocal)
  );

  // Omega is kept equal to Lambda * S mod x^10, so each discrepancy is one
  // coefficient. Scale holds the next erasure locator during the erasure
  // steps, so every update multiplier starts from a register.
  assign lambda_updated[0] = lambda[0];
  assign omega_updated[0]  = omega[0];

  for (genvar i = 1; i < 11; i++) begin : g_lambda_update
    assign lambda_updated[i] = lambda[i] ^ gf_mul(scale, previous[i - 1]);
  end

  for (genvar i = 1; i < 10; i++) begin : g_omega_update
    assign omega_updated[i] = omega[i] ^ gf_mul(scale, previous_product[i - 1]);
  end

  // Chien scaling by alpha^(-8i)
  for (genvar i = 0; i < 11; i++) begin : g_lambda_step
    localparam logic [7:0] FACTOR = gf_pow(255 - ((8 * i) % 255));

    assign lambda_stepped[i] = gf_mul(lambda[i], FACTOR);
  end

  for (genvar i = 0; i < 10; i++) begin : g_omega_step
    localparam logic [7:0] FACTOR = gf_pow(255 - ((8 * i) % 255));

    assign omega_stepped[i] = gf_mul(omega[i], FACTOR);
  end

  // coefficient selects
  always_comb begin
    discrepancy  = 8'h00;
    next_locator = 8'h00;
    for (int i = 0; i < 10; i++) begin
      if (step == 4'(i))
        discrepancy = omega[i];
      if (index + 4'd1 == 4'(i))
        next_locator = erasure_locators[i];
    end
  end

  // locator degree
  always_comb begin
    degree = 4'd0;
    for (int i = 1; i < 11; i++)
      if (lambda[i] != 8'h00)
        degree = 4'(i);
  end

  // control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state    <= BM_IDLE;
      step     <= 4'd0;
      index    <= 4'd0;
      branch   <= 1'b0;
      length   <= 4'd0;
      erasures <= 4'd0;
      clean    <= 1'b0;
    end else begin
      if (start) begin
        step     <= start_erasures;
        index    <= 4'd0;
        length   <= start_erasures;
        erasures <= start_erasures;
        clean    <= (start_syndromes == '0);
        if (start_syndromes == '0)
          state <= BM_SOLVED;
        else if (start_erasures != 4'd0)
          state <= BM_ERASE;
        else
          state <= BM_DISCREPANCY;
      end else begin
        case (state)
          BM_ERASE: begin
            index <= index + 4'd1;
            if (index == erasures - 4'd1)
              state <= (erasures == 4'd10) ? BM_SOLVED : BM_DISCREPANCY;
          end
          BM_DISCREPANCY: begin
            branch <= ({length, 1'b0} <= 5'(step) + 5'(erasures));
            if (!discrepancy_zero)
              state <= BM_UPDATE;
            else begin
              step <= step + 4'd1;
              if (last_step)
                state <= BM_SOLVED;
            end
          end
          BM_UPDATE: begin
            if (branch)
              length <= new_length;
            step  <= step + 4'd1;
            state <= last_step ? BM_SOLVED : BM_DISCREPANCY;
          end
          default: ;
        endcase
      end

      if (clear)
        state <= BM_IDLE;
    end
  end

  // locator and evaluator bank
  assign main_enable = start | (state == BM_ERASE) | (state == BM_UPDATE) | chien_step;

  mantis_clock_gate u_main_gate (
    .clk_in      (clk),
    .enable      (main_enable),
    .test_enable (scan_en),
    .clk_out     (main_clk)
  );

  always_ff @(posedge main_clk or negedge rst_n) begin
    if (!rst_n) begin
      lambda <= '0;
      omega  <= '0;
    end else if (start) begin
      lambda <= 88'h01;
      omega  <= start_syndromes;
    end else if (chien_step) begin
      lambda <= lambda_stepped;
      omega  <= omega_stepped;
    end else begin
      lambda <= lambda_updated;
      omega  <= omega_updated;
    end
  end

  // previous locator bank
  assign aux_enable = start | (state == BM_ERASE) | (state == BM_DISCREPANCY) | (state == BM_UPDATE);

  mantis_clock_gate u_aux_gate (
    .clk_in      (clk),
    .enable      (aux_enable),
    .test_enable (scan_en),
    .clk_out     (aux_clk)
  );

  always_ff @(posedge aux_clk or negedge rst_n) begin
    if (!rst_n) begin
      previous            <= '0;
      previous_product    <= '0;
      scale               <= 8'h00;
      discrepancy_inverse <= 8'h00;
      gamma_inverse       <= 8'h00;
    end else if (start) begin
      previous            <= 80'h01;
      previous_product    <= start_syndromes[8:0];
      scale               <= erasure_locators[0];
      gamma_inverse       <= 8'h01;
    end else begin
      case (state)
        BM_ERASE: begin
          previous         <= lambda_updated[9:0];
          previous_product <= omega_updated[8:0];
          scale            <= next_locator;
        end
        BM_DISCREPANCY: begin
          scale               <= gf_mul(discrepancy, gamma_inverse);
          discrepancy_inverse <= discrepancy_reciprocal;
          if (discrepancy_zero) begin
            previous         <= {previous[8:0], 8'h00};
            previous_product <= {previous_product[7:0], 8'h00};
          end
        end
        default: begin
          if (branch) begin
            previous         <= lambda[9:0];
            previous_product <= omega[8:0];
            gamma_inverse    <= discrepancy_inverse;
          end else begin
            previous         <= {previous[8:0], 8'h00};
            previous_product <= {previous_product[7:0], 8'h00};
          end
        end
      endcase
    end
  end

endmodule
