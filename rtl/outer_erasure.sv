// ----------------------------------------------------------------------------
// outer_erasure.sv   Erasure scan and erasure locator
// ----------------------------------------------------------------------------

module outer_erasure
  import mantis_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              clear,
  input  logic              start,
  input  logic [207:0]      erase_map,
  output logic              ready,
  output logic              errors_only,
  output logic [4:0]        erasure_count,
  output logic [16:0][7:0]  gamma,
  output logic [15:0][7:0]  erasure_x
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

  // Positions are scanned from 207 down, two per cycle, so X = alpha^(207-j)
  // steps by constant factors. At most one erased position is taken per cycle.

  logic [16:0][7:0] locator;
  logic       scanning;
  logic [8:0] position;
  logic [7:0] x_power;
  logic [4:0] found;
  logic       x_valid;
  logic [7:0] x_value;

  // scan step
  logic       erased_high;
  logic       erased_low;
  logic       take;
  logic [7:0] take_x;
  logic       step_one;

  always_comb begin
    erased_high = erase_map[position[7:0]];
    erased_low = position != 9'd0 && erase_map[position[7:0] - 8'd1];
    take = scanning && (erased_high || erased_low);
    take_x = erased_high ? x_power : gf_mul(x_power, POWER[1]);
    step_one = erased_high && erased_low;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scanning <= 1'b0;
      position <= 9'd0;
      x_power <= 8'h01;
      found <= 5'd0;
      x_valid <= 1'b0;
      x_value <= 8'h00;
      erasure_x <= '0;
    end else begin
      if (start) begin
        scanning <= 1'b1;
        position <= 9'd207;
        x_power <= 8'h01;
        found <= 5'd0;
        x_valid <= 1'b0;
      end else begin
        x_valid <= take && found <= 5'd16;
        x_value <= take_x;
        if (take && found < 5'd16)
          erasure_x[found[3:0]] <= take_x;
        if (take && found != 5'd17)
          found <= found + 5'd1;

        if (scanning) begin
          if (step_one) begin
            position <= position - 9'd1;
            x_power <= gf_mul(x_power, POWER[1]);
          end else begin
            position <= position - 9'd2;
            x_power <= gf_mul(x_power, POWER[2]);
          end
          if (!step_one && position <= 9'd1)
            scanning <= 1'b0;
        end
      end

      if (clear) begin
        scanning <= 1'b0;
        x_valid <= 1'b0;
      end
    end
  end

  // Gamma <- Gamma * (1 + X x), one erased position per cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      locator <= '0;
    end else if (start) begin
      locator <= '0;
      locator[0] <= 8'h01;
    end else if (x_valid) begin
      for (int k = 1; k < 17; k++)
        locator[k] <= locator[k] ^ gf_mul(x_value, locator[k-1]);
    end
  end

  // errors only: no erasure locator
  always_comb begin
    gamma = locator;
    if (errors_only) begin
      gamma = '0;
      gamma[0] = 8'h01;
    end
  end

  assign ready = !scanning && !x_valid && !start;
  assign errors_only = found > 5'd16;
  assign erasure_count = errors_only ? 5'd0 : found;

endmodule
