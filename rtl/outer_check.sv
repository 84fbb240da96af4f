// ----------------------------------------------------------------------------
// outer_check.sv   Locator root count before correction
// ----------------------------------------------------------------------------

module outer_check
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
  input  logic [LANES-1:0]            lane_valid,
  input  logic [LANES-1:0][8:0][7:0]  sigma_in,
  input  logic [LANES-1:0][4:0]       length_in,
  input  logic [LANES-1:0][15:0][7:0] omega_in,
  input  logic [4:0]                  erasure_count,
  input  logic [207:0]                erase_map,
  output logic                        finished,
  output logic [LANES-1:0]            lane_ok,
  output logic [LANES-1:0][8:0][7:0]  sigma_out,
  output logic [LANES-1:0][15:0][7:0] omega_out,
  output logic                        idle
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

  // The locator is evaluated at positions 207 down to 0, two per cycle, and
  // then scaled back to its loaded coefficients for the correction stage.

  logic       running;
  logic [6:0] step;
  logic [7:0] position;
  logic       erased_high;
  logic       erased_low;

  assign position = 8'd207 - {step, 1'b0};
  assign erased_high = erase_map[position];
  assign erased_low = erase_map[position - 8'd1];

  logic [LANES-1:0][8:0][7:0] term;
  logic [LANES-1:0][4:0]      length;
  logic [LANES-1:0][3:0]      degree;
  logic [LANES-1:0][4:0]      roots;
  logic [LANES-1:0]           collide;
  logic [LANES-1:0]           valid;

  // loaded values behind their own clock gate
  logic clk_load;

  mantis_clock_gate u_gate_load (
    .clk_in      (clk),
    .enable      (load),
    .test_enable (scan_en),
    .clk_out     (clk_load)
  );

  assign idle = !running;

  // search registers, clocked only while loading or running
  logic clk_run;

  mantis_clock_gate u_gate_run (
    .clk_in      (clk),
    .enable      (load || running),
    .test_enable (scan_en),
    .clk_out     (clk_run)
  );

  always_ff @(posedge clk_run or negedge rst_n) begin
    if (!rst_n) begin
      step <= 7'd0;
      running <= 1'b0;
      finished <= 1'b0;
    end else begin
      if (load) begin
        step <= 7'd0;
        running <= 1'b1;
        finished <= 1'b0;
      end else begin
        step <= step + 7'd1;
        if (step == 7'd104) begin
          running <= 1'b0;
          finished <= 1'b1;
        end
      end

      if (clear)
        running <= 1'b0;
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane

    // evaluation at both positions
    logic [7:0] value_high;
    logic [7:0] value_low;

    always_comb begin
      value_high = term[l][0];
      value_low = term[l][0];
      for (int k = 1; k < 9; k++) begin
        value_high = value_high ^ term[l][k];
        value_low = value_low ^ gf_mul(term[l][k], POWER[255 - k]);
      end
    end

    // highest nonzero coefficient
    logic [3:0] load_degree;

    always_comb begin
      load_degree = 4'd0;
      for (int k = 1; k < 9; k++)
        if (sigma_in[l][k] != 8'h00)
          load_degree = 4'(k);
    end

    always_ff @(posedge clk_run or negedge rst_n) begin
      if (!rst_n) begin
        term[l] <= '0;
        roots[l] <= 5'd0;
        collide[l] <= 1'b0;
      end else if (load) begin
        term[l] <= sigma_in[l];
        roots[l] <= 5'd0;
        collide[l] <= 1'b0;
      end else begin
        if (step == 7'd104) begin
          for (int k = 1; k < 9; k++)
            term[l][k] <= gf_mul(term[l][k], POWER[(208 * k) % 255]);
        end else begin
          for (int k = 1; k < 9; k++)
            term[l][k] <= gf_mul(term[l][k], POWER[255 - 2 * k]);
          roots[l] <= roots[l] + 5'(value_high == 8'h00) + 5'(value_low == 8'h00);
          if ((value_high == 8'h00 && erased_high) || (value_low == 8'h00 && erased_low))
            collide[l] <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk_load or negedge rst_n) begin
      if (!rst_n) begin
        length[l] <= 5'd0;
        degree[l] <= 4'd0;
        valid[l] <= 1'b0;
        omega_out[l] <= '0;
      end else begin
        length[l] <= length_in[l];
        degree[l] <= load_degree;
        valid[l] <= lane_valid[l];
        omega_out[l] <= omega_in[l];
      end
    end

    // A locator shorter than its register length is no errata locator, so
    // the column fails even when the root count matches.
    assign lane_ok[l] = valid[l] && !collide[l]
                     && roots[l] == 5'(degree[l])
                     && length[l] == 5'(degree[l])
                     && {1'b0, degree[l], 1'b0} + {1'b0, erasure_count} <= 6'd16;
    assign sigma_out[l] = term[l];

  end

endmodule
