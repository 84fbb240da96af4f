// ----------------------------------------------------------------------------
// outer_chien.sv   Chien search, Forney values and correction entries
// ----------------------------------------------------------------------------

module outer_chien
  import mantis_pkg::*;
#(
  parameter int LANES = 8
)
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        load,
  input  logic [LANES-1:0]            lane_ok,
  input  logic [LANES-1:0][8:0][7:0]  sigma,
  input  logic [LANES-1:0][15:0][7:0] omega,
  input  logic [16:0][7:0]            gamma,
  input  logic [207:0]                erase_map,
  output logic                        running,
  output logic                        entry_valid,
  output logic [7:0]                  entry_position,
  output logic [LANES-1:0]            entry_mask,
  output logic [LANES-1:0][7:0]       entry_value,
  input  logic                        entry_taken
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

  // Positions 207 down to 0 are evaluated two per cycle. A position with an
  // erasure or a locator root in any lane takes one cycle of the Forney
  // pipeline, so a pair of such positions holds the search for a cycle.
  // The evaluator terms lag the locator terms by one pair, so that the
  // evaluator is read straight from its terms for the picked position.

  // ----------------------------------------------------------------------------
  // Search registers
  // ----------------------------------------------------------------------------

  logic [6:0] step;
  logic       searching;
  logic [LANES-1:0][8:0][7:0]  sigma_term;
  logic [LANES-1:0][15:0][7:0] omega_term;
  logic [16:0][7:0]            gamma_term;
  logic [LANES-1:0]            ok;

  logic advance;
  logic pair_take;

  logic [7:0] position;
  assign position = 8'd207 - {step, 1'b0};

  // evaluation at both positions of the pair
  logic [7:0] gamma_high;
  logic [7:0] gamma_odd_high;
  logic [7:0] gamma_low;
  logic [7:0] gamma_odd_low;

  always_comb begin
    gamma_high = gamma_term[0];
    gamma_low = gamma_term[0];
    gamma_odd_high = 8'h00;
    gamma_odd_low = 8'h00;
    for (int k = 1; k < 17; k++) begin
      gamma_high = gamma_high ^ gamma_term[k];
      gamma_low = gamma_low ^ gf_mul(gamma_term[k], POWER[255 - k]);
      if (k % 2 == 1) begin
        gamma_odd_high = gamma_odd_high ^ gamma_term[k];
        gamma_odd_low = gamma_odd_low ^ gf_mul(gamma_term[k], POWER[255 - k]);
      end
    end
  end

  logic [LANES-1:0][7:0] sigma_high;
  logic [LANES-1:0][7:0] sigma_odd_high;
  logic [LANES-1:0][7:0] sigma_low;
  logic [LANES-1:0][7:0] sigma_odd_low;
  logic [LANES-1:0][7:0] omega_high;
  logic [LANES-1:0][7:0] omega_low;

  // clock gates for the term registers
  logic pair_valid;
  logic clk_step;
  logic clk_omega;

  mantis_clock_gate u_gate_step (
    .clk_in      (clk),
    .enable      (load || pair_take),
    .test_enable (scan_en),
    .clk_out     (clk_step)
  );

  mantis_clock_gate u_gate_omega (
    .clk_in      (clk),
    .enable      (load || (pair_take && pair_valid)),
    .test_enable (scan_en),
    .clk_out     (clk_omega)
  );

  for (genvar l = 0; l < LANES; l++) begin : g_search

    always_comb begin
      sigma_high[l] = sigma_term[l][0];
      sigma_low[l] = sigma_term[l][0];
      sigma_odd_high[l] = 8'h00;
      sigma_odd_low[l] = 8'h00;
      for (int k = 1; k < 9; k++) begin
        sigma_high[l] = sigma_high[l] ^ sigma_term[l][k];
        sigma_low[l] = sigma_low[l] ^ gf_mul(sigma_term[l][k], POWER[255 - k]);
        if (k % 2 == 1) begin
          sigma_odd_high[l] = sigma_odd_high[l] ^ sigma_term[l][k];
          sigma_odd_low[l] = sigma_odd_low[l] ^ gf_mul(sigma_term[l][k], POWER[255 - k]);
        end
      end
      omega_high[l] = omega_term[l][0];
      omega_low[l] = omega_term[l][0];
      for (int k = 1; k < 16; k++) begin
        omega_high[l] = omega_high[l] ^ omega_term[l][k];
        omega_low[l] = omega_low[l] ^ gf_mul(omega_term[l][k], POWER[255 - k]);
      end
    end

    always_ff @(posedge clk_step or negedge rst_n) begin
      if (!rst_n) begin
        sigma_term[l] <= '0;
      end else if (load) begin
        sigma_term[l] <= sigma[l];
      end else begin
        for (int k = 1; k < 9; k++)
          sigma_term[l][k] <= gf_mul(sigma_term[l][k], POWER[255 - 2 * k]);
      end
    end

    always_ff @(posedge clk_omega or negedge rst_n) begin
      if (!rst_n) begin
        omega_term[l] <= '0;
      end else if (load) begin
        omega_term[l] <= omega[l];
      end else begin
        for (int k = 1; k < 16; k++)
          omega_term[l][k] <= gf_mul(omega_term[l][k], POWER[255 - 2 * k]);
      end
    end

  end

  always_ff @(posedge clk_step or negedge rst_n) begin
    if (!rst_n) begin
      step <= 7'd0;
      searching <= 1'b0;
      gamma_term <= '0;
      ok <= '0;
    end else if (load) begin
      step <= 7'd0;
      searching <= 1'b1;
      gamma_term <= gamma;
      ok <= lane_ok;
    end else begin
      step <= step + 7'd1;
      if (step == 7'd103)
        searching <= 1'b0;
      for (int k = 1; k < 17; k++)
        gamma_term[k] <= gf_mul(gamma_term[k], POWER[255 - 2 * k]);
    end
  end

  // ----------------------------------------------------------------------------
  // Pair register
  // ----------------------------------------------------------------------------

  logic                  pair_half;
  logic [7:0]            pair_position;
  logic                  pair_erased_high;
  logic                  pair_erased_low;
  logic [7:0]            pair_gamma_high;
  logic [7:0]            pair_gamma_odd_high;
  logic [7:0]            pair_gamma_low;
  logic [7:0]            pair_gamma_odd_low;
  logic [LANES-1:0][7:0] pair_sigma_high;
  logic [LANES-1:0][7:0] pair_sigma_odd_high;
  logic [LANES-1:0][7:0] pair_sigma_low;
  logic [LANES-1:0][7:0] pair_sigma_odd_low;

  // position selection
  logic [LANES-1:0] root_high;
  logic [LANES-1:0] root_low;
  logic             active_high;
  logic             active_low;
  logic             pick_valid;
  logic             pick_low;
  logic             pair_done;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      root_high[l] = ok[l] && pair_sigma_high[l] == 8'h00;
      root_low[l] = ok[l] && pair_sigma_low[l] == 8'h00;
    end
    active_high = pair_erased_high || |root_high;
    active_low = pair_erased_low || |root_low;

    pick_valid = 1'b0;
    pick_low = 1'b0;
    pair_done = 1'b1;
    if (pair_valid) begin
      if (pair_half) begin
        pick_valid = 1'b1;
        pick_low = 1'b1;
      end else if (active_high) begin
        pick_valid = 1'b1;
        pair_done = !active_low;
      end else if (active_low) begin
        pick_valid = 1'b1;
        pick_low = 1'b1;
      end
    end
  end

  assign pair_take = advance && searching && (!pair_valid || pair_done);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      pair_half <= 1'b0;
    end else if (load) begin
      pair_valid <= 1'b0;
      pair_half <= 1'b0;
    end else if (advance) begin
      if (pair_valid && !pair_half && !pair_done)
        pair_half <= 1'b1;
      else
        pair_half <= 1'b0;

      if (pair_take)
        pair_valid <= 1'b1;
      else if (pair_done)
        pair_valid <= 1'b0;
    end
  end

  // pair values, clocked only when a pair is taken
  logic clk_pair;

  mantis_clock_gate u_gate_pair (
    .clk_in      (clk),
    .enable      (pair_take),
    .test_enable (scan_en),
    .clk_out     (clk_pair)
  );

  always_ff @(posedge clk_pair or negedge rst_n) begin
    if (!rst_n) begin
      pair_position <= 8'd0;
      pair_erased_high <= 1'b0;
      pair_erased_low <= 1'b0;
      pair_gamma_high <= 8'h00;
      pair_gamma_odd_high <= 8'h00;
      pair_gamma_low <= 8'h00;
      pair_gamma_odd_low <= 8'h00;
      pair_sigma_high <= '0;
      pair_sigma_odd_high <= '0;
      pair_sigma_low <= '0;
      pair_sigma_odd_low <= '0;
    end else begin
      pair_position <= position;
      pair_erased_high <= erase_map[position];
      pair_erased_low <= erase_map[position - 8'd1];
      pair_gamma_high <= gamma_high;
      pair_gamma_odd_high <= gamma_odd_high;
      pair_gamma_low <= gamma_low;
      pair_gamma_odd_low <= gamma_odd_low;
      pair_sigma_high <= sigma_high;
      pair_sigma_odd_high <= sigma_odd_high;
      pair_sigma_low <= sigma_low;
      pair_sigma_odd_low <= sigma_odd_low;
    end
  end

  // ----------------------------------------------------------------------------
  // Forney pipeline: denominator, inverse, value
  // ----------------------------------------------------------------------------

  logic                  denominator_valid;
  logic [7:0]            denominator_position;
  logic [LANES-1:0]      denominator_errata;
  logic [LANES-1:0][7:0] denominator;
  logic [LANES-1:0][7:0] denominator_omega;

  logic                  inverse_valid;
  logic [7:0]            inverse_position;
  logic [LANES-1:0]      inverse_errata;
  logic [LANES-1:0][7:0] inverse;
  logic [LANES-1:0][7:0] inverse_omega;

  logic                  value_valid;
  logic [7:0]            value_position;
  logic [LANES-1:0]      value_mask;
  logic [LANES-1:0][7:0] value;

  // denominator x * Lambda'(x) = Gamma_odd * sigma + Gamma * sigma_odd,
  // of which one term is zero at an errata position
  logic [LANES-1:0]      pick_errata;
  logic [LANES-1:0][7:0] pick_denominator;
  logic [LANES-1:0][7:0] pick_omega;
  logic [LANES-1:0][7:0] lookup;

  logic [LANES-1:0][7:0] pick_left;
  logic [LANES-1:0][7:0] pick_right;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      if (pick_low) begin
        pick_errata[l] = ok[l] && (pair_erased_low || pair_sigma_low[l] == 8'h00);
        pick_left[l] = pair_erased_low ? pair_gamma_odd_low : pair_gamma_low;
        pick_right[l] = pair_erased_low ? pair_sigma_low[l] : pair_sigma_odd_low[l];
        pick_omega[l] = omega_low[l];
      end else begin
        pick_errata[l] = ok[l] && (pair_erased_high || pair_sigma_high[l] == 8'h00);
        pick_left[l] = pair_erased_high ? pair_gamma_odd_high : pair_gamma_high;
        pick_right[l] = pair_erased_high ? pair_sigma_high[l] : pair_sigma_odd_high[l];
        pick_omega[l] = omega_high[l];
      end
      pick_denominator[l] = gf_mul(pick_left[l], pick_right[l]);
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_inverse
    outer_gf_inverse u_inverse (
      .value   (denominator[l]),
      .inverse (lookup[l])
    );
  end

  logic [LANES-1:0][7:0] product;
  logic [LANES-1:0]      nonzero;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      product[l] = gf_mul(inverse_omega[l], inverse[l]);
      nonzero[l] = inverse_errata[l] && product[l] != 8'h00;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      denominator_valid <= 1'b0;
      inverse_valid <= 1'b0;
      value_valid <= 1'b0;
    end else if (load) begin
      denominator_valid <= 1'b0;
      inverse_valid <= 1'b0;
      value_valid <= 1'b0;
    end else if (advance) begin
      denominator_valid <= pick_valid;
      inverse_valid <= denominator_valid;
      value_valid <= inverse_valid && |nonzero;
    end
  end

  // pipeline values, clocked only when the pipeline moves
  logic clk_forney;

  mantis_clock_gate u_gate_forney (
    .clk_in      (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .clk_out     (clk_forney)
  );

  always_ff @(posedge clk_forney or negedge rst_n) begin
    if (!rst_n) begin
      denominator_position <= 8'd0;
      denominator_errata <= '0;
      denominator <= '0;
      denominator_omega <= '0;
      inverse_position <= 8'd0;
      inverse_errata <= '0;
      inverse <= '0;
      inverse_omega <= '0;
      value_position <= 8'd0;
      value_mask <= '0;
      value <= '0;
    end else begin
      denominator_position <= pick_low ? pair_position - 8'd1 : pair_position;
      denominator_errata <= pick_errata;
      denominator <= pick_denominator;
      denominator_omega <= pick_omega;

      inverse_position <= denominator_position;
      inverse_errata <= denominator_errata;
      inverse <= lookup;
      inverse_omega <= denominator_omega;

      value_position <= inverse_position;
      value_mask <= nonzero;
      value <= product;
    end
  end

  assign advance = !value_valid || entry_taken;
  assign entry_valid = value_valid;
  assign entry_position = value_position;
  assign entry_mask = value_mask;
  assign entry_value = value;
  assign running = searching || pair_valid || denominator_valid || inverse_valid || value_valid;

endmodule
