// ----------------------------------------------------------------------------
// outer_bm.sv   Key equation solver ring for several lanes
// ----------------------------------------------------------------------------

module outer_bm
  import mantis_pkg::*;
#(
  parameter int RING = 4
)
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       clear,
  input  logic                       load,
  input  logic [RING-1:0][15:0][7:0] syndrome,
  input  logic [4:0]                 erasure_count,
  input  logic [15:0][7:0]           erasure_x,
  output logic                       finished,
  output logic [RING-1:0][8:0][7:0]  sigma,
  output logic [RING-1:0][15:0][7:0] omega,
  output logic [RING-1:0][4:0]       length,
  output logic                       idle
);

  // Each lane passes through 22 rounds: erasure steps on the modified
  // syndromes, Berlekamp-Massey steps, then the evaluator, three
  // coefficients per round. The lane state circulates, and the syndrome
  // vector is rotated between rounds so that the taps of both stages stay
  // at fixed indices.

  localparam int ROUNDS = 22;
  localparam int CYCLES = (ROUNDS + 1) * RING;

  typedef struct packed {
    logic [15:0][7:0] vector;
    logic [8:0][7:0]  locator;
    logic [8:0][7:0]  previous;
    logic [7:0]       gamma;
    logic [4:0]       length;
    logic [4:0]       round;
  } lane_t;

  logic       running;
  lane_t      slot      [RING];
  lane_t      next_slot [RING];
  logic [RING-1:1] did;
  logic [7:0] delta;
  logic [$clog2(CYCLES+1)-1:0] cycle;

  // ----------------------------------------------------------------------------
  // Stage 1: discrepancy or evaluator coefficient
  // ----------------------------------------------------------------------------

  logic       s1_do;
  logic [4:0] s1_round;
  logic       s1_omega;
  logic [6:0] s1_top;
  logic [7:0] s1_dot;
  lane_t      s1_in;
  lane_t      s1_out;

  // Only the syndromes and the round are loaded. A lane takes its initial
  // locator here, on its first round, so the load needs no gate on the
  // other fields of every slot.
  always_comb begin
    s1_in = slot[0];
    s1_round = slot[0].round;
    if (s1_round == 5'd0) begin
      s1_in.locator = '0;
      s1_in.locator[0] = 8'h01;
      s1_in.previous = '0;
      s1_in.previous[0] = 8'h01;
      s1_in.gamma = 8'h01;
      s1_in.length = 5'd0;
    end

    s1_do = running && s1_round < 5'(ROUNDS);
    s1_omega = s1_round >= 5'd16;
    s1_top = 7'd63 - 7'(3 * s1_round);

    s1_dot = 8'h00;
    for (int k = 0; k < 9; k++) begin
      if (!s1_omega || 7'(k) <= s1_top)
        s1_dot = s1_dot ^ gf_mul(s1_in.locator[k], s1_in.vector[15-k]);
    end

    s1_out = s1_in;
    if (s1_do) begin
      s1_out.round = s1_round + 5'd1;
      if (s1_omega)
        s1_out.vector[15] = s1_dot;
    end
  end

  // ----------------------------------------------------------------------------
  // Stage 2: erasure step, locator update or evaluator coefficient
  // ----------------------------------------------------------------------------

  logic       s2_erase;
  logic       s2_bm;
  logic       s2_omega;
  logic [4:0] s2_round;
  logic [6:0] s2_top;
  logic       s2_pair;
  logic [7:0] s2_x;
  logic       s2_grow;
  logic [17:0][7:0] operand_a;
  logic [17:0][7:0] operand_b;
  logic [17:0][7:0] product;
  logic [7:0] s2_dot;
  logic [7:0] s2_dot_low;
  lane_t      s2_in;
  lane_t      s2_out;

  always_comb begin
    s2_in = slot[1];
    s2_round = s2_in.round - 5'd1;
    s2_erase = did[1] && s2_round < erasure_count;
    s2_omega = did[1] && s2_round >= 5'd16;
    s2_bm = did[1] && !s2_erase && !s2_omega;
    s2_top = 7'd62 - 7'(3 * s2_round);
    s2_pair = s2_round != 5'(ROUNDS - 1);
    s2_x = erasure_x[s2_round[3:0]];
    s2_grow = delta != 8'h00
           && {1'b0, s2_in.length, 1'b0} <= {2'b00, s2_round - erasure_count};

    // shared multipliers
    for (int k = 0; k < 18; k++) begin
      operand_a[k] = 8'h00;
      operand_b[k] = 8'h00;
    end
    if (s2_erase) begin
      for (int k = 0; k < 16; k++) begin
        operand_a[k] = s2_x;
        operand_b[k] = s2_in.vector[(k + 15) % 16];
      end
    end else if (s2_bm) begin
      for (int k = 0; k < 9; k++) begin
        operand_a[k] = s2_in.gamma;
        operand_b[k] = s2_in.locator[k];
      end
      for (int k = 1; k < 9; k++) begin
        operand_a[8+k] = delta;
        operand_b[8+k] = s2_in.previous[k-1];
      end
    end else if (s2_omega) begin
      for (int k = 0; k < 9; k++) begin
        if (s2_pair && 7'(k) <= s2_top) begin
          operand_a[k] = s2_in.locator[k];
          operand_b[k] = s2_in.vector[14-k];
        end
        if (s2_pair && 7'(k) < s2_top) begin
          operand_a[9+k] = s2_in.locator[k];
          operand_b[9+k] = s2_in.vector[13-k];
        end
      end
    end
    for (int k = 0; k < 18; k++)
      product[k] = gf_mul(operand_a[k], operand_b[k]);

    s2_dot = 8'h00;
    s2_dot_low = 8'h00;
    for (int k = 0; k < 9; k++) begin
      s2_dot = s2_dot ^ product[k];
      s2_dot_low = s2_dot_low ^ product[9+k];
    end

    s2_out = s2_in;
    if (s2_erase) begin
      for (int k = 0; k < 16; k++) begin
        if (5'(k) != 5'd15 - s2_round)
          s2_out.vector[k] = s2_in.vector[k] ^ product[k];
      end
    end else if (s2_bm) begin
      s2_out.locator[0] = product[0];
      for (int k = 1; k < 9; k++)
        s2_out.locator[k] = product[k] ^ product[8+k];
      if (s2_grow) begin
        s2_out.previous = s2_in.locator;
        s2_out.length = s2_round - erasure_count + 5'd1 - s2_in.length;
        s2_out.gamma = delta;
      end else begin
        s2_out.previous = {s2_in.previous[7:0], 8'h00};
      end
    end else if (s2_omega && s2_pair) begin
      s2_out.vector[14] = s2_dot;
      s2_out.vector[13] = s2_dot_low;
    end
  end

  // ----------------------------------------------------------------------------
  // Ring movement and rotation between rounds
  // ----------------------------------------------------------------------------

  logic [4:0] last_round;

  always_comb begin
    for (int p = 0; p < RING; p++)
      next_slot[p] = slot[p];

    next_slot[1] = s1_out;
    next_slot[2] = s2_out;
    for (int p = 3; p < RING; p++)
      next_slot[p] = slot[p-1];
    next_slot[0] = slot[RING-1];

    // top index moves up by one, stays, moves down by three, and by one
    // after the last round
    last_round = slot[RING-1].round - 5'd1;
    if (did[RING-1]) begin
      if (last_round < 5'd15) begin
        for (int i = 0; i < 16; i++)
          next_slot[0].vector[i] = slot[RING-1].vector[(i + 1) % 16];
      end else if (last_round == 5'(ROUNDS - 1)) begin
        for (int i = 0; i < 16; i++)
          next_slot[0].vector[i] = slot[RING-1].vector[(i + 15) % 16];
      end else if (last_round > 5'd15) begin
        for (int i = 0; i < 16; i++)
          next_slot[0].vector[i] = slot[RING-1].vector[(i + 13) % 16];
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Lane state
  // ----------------------------------------------------------------------------

  // clocked only while loading or running, so the lane registers need no hold
  logic clk_ring;

  mantis_clock_gate u_gate_ring (
    .clk_in      (clk),
    .enable      (load || running),
    .test_enable (scan_en),
    .clk_out     (clk_ring)
  );

  always_ff @(posedge clk_ring or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < RING; p++)
        slot[p] <= '0;
      did <= '0;
      delta <= 8'h00;
      cycle <= '0;
      running <= 1'b0;
      finished <= 1'b0;
    end else begin
      if (load) begin
        for (int p = 0; p < RING; p++) begin
          slot[p] <= next_slot[p];
          for (int i = 0; i < 16; i++)
            slot[p].vector[i] <= syndrome[p][(i + 1) % 16];
          slot[p].round <= 5'd0;
        end
        did <= '0;
        delta <= 8'h00;
        cycle <= '0;
        running <= 1'b1;
        finished <= 1'b0;
      end else begin
        for (int p = 0; p < RING; p++)
          slot[p] <= next_slot[p];
        did <= {did[RING-2:1], s1_do};
        delta <= s1_dot;
        cycle <= cycle + 1'b1;
        if (cycle == $bits(cycle)'(CYCLES - 1)) begin
          running <= 1'b0;
          finished <= 1'b1;
        end
      end

      if (clear)
        running <= 1'b0;
    end
  end

  assign idle = !running;

  always_comb begin
    for (int p = 0; p < RING; p++) begin
      sigma[p] = slot[p].locator;
      omega[p] = slot[p].vector;
      length[p] = slot[p].length;
    end
  end

endmodule
