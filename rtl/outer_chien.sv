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
  input  logic                        clear,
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
  // erasure or a locator root in any lane is picked, and each Forney unit
  // takes one errata lane of its four per cycle, so the search holds until
  // every errata lane of the picked position has been taken. The evaluator
  // terms lag the locator terms by one pair, and each unit evaluates them
  // for its own lane only.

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
  logic move;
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
      gamma_term <= '0;
      ok <= '0;
    end else if (load) begin
      step <= 7'd0;
      gamma_term <= gamma;
      ok <= lane_ok;
    end else begin
      step <= step + 7'd1;
      for (int k = 1; k < 17; k++)
        gamma_term[k] <= gf_mul(gamma_term[k], POWER[255 - 2 * k]);
    end
  end

  // The search flag runs on the block's own clock rather than the step
  // clock, so that the march clear reaches it while no pair is taken.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      searching <= 1'b0;
    else if (clear)
      searching <= 1'b0;
    else if (load)
      searching <= 1'b1;
    else if (pair_take && step == 7'd103)
      searching <= 1'b0;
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

  assign pair_take = move && searching && (!pair_valid || pair_done);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      pair_half <= 1'b0;
    end else if (load || clear) begin
      pair_valid <= 1'b0;
      pair_half <= 1'b0;
    end else if (move) begin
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
  // Picked position and lane dispatch
  // ----------------------------------------------------------------------------

  localparam int UNITS = LANES / 4;

  // denominator x * Lambda'(x) = Gamma_odd * sigma + Gamma * sigma_odd,
  // of which one term is zero at an errata position
  logic [LANES-1:0]      pick_errata;
  logic [7:0]            pick_left;
  logic [LANES-1:0][7:0] pick_right;
  logic [7:0]            pick_position;

  always_comb begin
    pick_left = pick_low ? (pair_erased_low ? pair_gamma_odd_low : pair_gamma_low)
                         : (pair_erased_high ? pair_gamma_odd_high : pair_gamma_high);
    pick_position = pick_low ? pair_position - 8'd1 : pair_position;
    for (int l = 0; l < LANES; l++) begin
      if (pick_low) begin
        pick_errata[l] = ok[l] && (pair_erased_low || pair_sigma_low[l] == 8'h00);
        pick_right[l] = pair_erased_low ? pair_sigma_low[l] : pair_sigma_odd_low[l];
      end else begin
        pick_errata[l] = ok[l] && (pair_erased_high || pair_sigma_high[l] == 8'h00);
        pick_right[l] = pair_erased_high ? pair_sigma_high[l] : pair_sigma_odd_high[l];
      end
    end
  end

  // lowest waiting lane of each unit
  logic [LANES-1:0]      taken;
  logic [LANES-1:0]      pending;
  logic [UNITS-1:0]      dispatch_valid;
  logic [UNITS-1:0][1:0] dispatch_lane;
  logic [LANES-1:0]      dispatch_mask;
  logic                  free;

  always_comb begin
    pending = pick_valid ? pick_errata & ~taken : '0;
    dispatch_mask = '0;
    for (int u = 0; u < UNITS; u++) begin
      dispatch_valid[u] = 1'b0;
      dispatch_lane[u] = 2'd0;
      for (int i = 3; i >= 0; i--) begin
        if (pending[4 * u + i]) begin
          dispatch_valid[u] = 1'b1;
          dispatch_lane[u] = 2'(i);
        end
      end
      if (dispatch_valid[u])
        dispatch_mask[4 * u + int'(dispatch_lane[u])] = 1'b1;
    end
    free = (pending & ~dispatch_mask) == '0;
  end

  assign move = advance && free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      taken <= '0;
    else if (load || move || clear)
      taken <= '0;
    else if (advance)
      taken <= taken | dispatch_mask;
  end

  // evaluator of the dispatched lane at the picked position
  logic [UNITS-1:0][15:0][7:0] unit_term;
  logic [UNITS-1:0][7:0]       unit_omega;

  always_comb begin
    for (int u = 0; u < UNITS; u++) begin
      unit_term[u] = omega_term[4 * u + int'(dispatch_lane[u])];
      unit_omega[u] = unit_term[u][0];
      for (int k = 1; k < 16; k++)
        unit_omega[u] = unit_omega[u] ^ (pick_low ? gf_mul(unit_term[u][k], POWER[255 - k])
                                                  : unit_term[u][k]);
    end
  end

  // ----------------------------------------------------------------------------
  // Forney units: denominator, inverse, value
  // ----------------------------------------------------------------------------

  logic                  denominator_last;
  logic [7:0]            denominator_position;
  logic [UNITS-1:0]      denominator_valid;
  logic [UNITS-1:0][1:0] denominator_lane;
  logic [UNITS-1:0][7:0] denominator;
  logic [UNITS-1:0][7:0] denominator_omega;

  logic                  inverse_last;
  logic [7:0]            inverse_position;
  logic [UNITS-1:0]      inverse_valid;
  logic [UNITS-1:0][1:0] inverse_lane;
  logic [UNITS-1:0][7:0] inverse;
  logic [UNITS-1:0][7:0] inverse_omega;

  logic                  value_valid;
  logic [7:0]            value_position;
  logic [LANES-1:0]      value_mask;
  logic [LANES-1:0][7:0] value;

  logic [UNITS-1:0][7:0] right;
  logic [UNITS-1:0][7:0] lookup;
  logic [UNITS-1:0][7:0] product;

  for (genvar u = 0; u < UNITS; u++) begin : g_unit
    assign right[u] = pick_right[4 * u + int'(dispatch_lane[u])];
    assign product[u] = gf_mul(inverse_omega[u], inverse[u]);

    outer_gf_inverse u_inverse (
      .value   (denominator[u]),
      .inverse (lookup[u])
    );
  end

  // merged entry, cleared once it is taken
  logic [LANES-1:0]      merge_mask;
  logic [LANES-1:0][7:0] merge_value;

  always_comb begin
    merge_mask = value_valid ? '0 : value_mask;
    merge_value = value;
    for (int u = 0; u < UNITS; u++) begin
      if (inverse_valid[u]) begin
        merge_mask[4 * u + int'(inverse_lane[u])] = product[u] != 8'h00;
        merge_value[4 * u + int'(inverse_lane[u])] = product[u];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      denominator_valid <= '0;
      denominator_last <= 1'b0;
      inverse_valid <= '0;
      inverse_last <= 1'b0;
      value_valid <= 1'b0;
      value_mask <= '0;
    end else if (load || clear) begin
      denominator_valid <= '0;
      denominator_last <= 1'b0;
      inverse_valid <= '0;
      inverse_last <= 1'b0;
      value_valid <= 1'b0;
      value_mask <= '0;
    end else if (advance) begin
      denominator_valid <= dispatch_valid;
      denominator_last <= pending != '0 && free;
      inverse_valid <= denominator_valid;
      inverse_last <= denominator_last;
      value_valid <= inverse_last && merge_mask != '0;
      value_mask <= merge_mask;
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
      denominator_lane <= '0;
      denominator <= '0;
      denominator_omega <= '0;
      inverse_position <= 8'd0;
      inverse_lane <= '0;
      inverse <= '0;
      inverse_omega <= '0;
      value_position <= 8'd0;
      value <= '0;
    end else begin
      denominator_position <= pick_position;
      denominator_lane <= dispatch_lane;
      for (int u = 0; u < UNITS; u++)
        denominator[u] <= gf_mul(pick_left, right[u]);
      denominator_omega <= unit_omega;

      inverse_position <= denominator_position;
      inverse_lane <= denominator_lane;
      inverse <= lookup;
      inverse_omega <= denominator_omega;

      value_position <= inverse_position;
      value <= merge_value;
    end
  end

  assign advance = !value_valid || entry_taken;
  assign entry_valid = value_valid;
  assign entry_position = value_position;
  assign entry_mask = value_mask;
  assign entry_value = value;
  assign running = searching || pair_valid || denominator_valid != '0
                || inverse_valid != '0 || value_valid;

endmodule
