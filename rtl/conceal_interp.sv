// ----------------------------------------------------------------------------
// conceal_interp.sv   Linear interpolation of a flagged sample
// ----------------------------------------------------------------------------

module conceal_interp
  import mantis_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        advance,
  input  logic        in_valid,
  input  logic [23:0] previous,
  input  logic [23:0] next,
  input  logic [3:0]  run_length,
  input  logic [3:0]  run_index,

  output logic [23:0] value
);

  // round(65536 / (n + 1)) for run length n = 1 .. 15
  localparam logic [15:0] RECIPROCAL [16] = '{
    16'd0,     16'd32768, 16'd21845, 16'd16384, 16'd13107, 16'd10923, 16'd9362, 16'd8192,
    16'd7282,  16'd6554,  16'd5958,  16'd5461,  16'd5041,  16'd4681,  16'd4369, 16'd4096
  };

  logic        diff_valid;
  logic [24:0] difference;
  logic [15:0] weight;
  logic [23:0] diff_previous;
  logic        product_valid;
  logic [32:0] product_low;
  logic [32:0] product_high;
  logic [23:0] product_previous;
  logic [41:0] total;
  logic        diff_clk;
  logic        product_clk;
  logic        value_clk;

  // stage 1: difference and k * R[n + 1]
  mantis_clock_gate u_diff_gate (
    .clk_in      (clk),
    .enable      (advance && in_valid),
    .test_enable (scan_en),
    .clk_out     (diff_clk)
  );

  always_ff @(posedge diff_clk or negedge rst_n) begin
    if (!rst_n) begin
      difference <= '0;
      weight <= '0;
      diff_previous <= '0;
    end else begin
      difference <= 25'($signed({next[23], next}) - $signed({previous[23], previous}));
      weight <= 16'(run_index * RECIPROCAL[run_length]);
      diff_previous <= previous;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      diff_valid <= 1'b0;
      product_valid <= 1'b0;
    end else if (advance) begin
      diff_valid <= in_valid;
      product_valid <= diff_valid;
    end
  end

  // stage 2: the weight split in two bytes keeps each multiply small
  mantis_clock_gate u_product_gate (
    .clk_in      (clk),
    .enable      (advance && diff_valid),
    .test_enable (scan_en),
    .clk_out     (product_clk)
  );

  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_low <= '0;
      product_high <= '0;
      product_previous <= '0;
    end else begin
      product_low <= 33'($signed(difference) * $signed({1'b0, weight[7:0]}));
      product_high <= 33'($signed(difference) * $signed({1'b0, weight[15:8]}));
      product_previous <= diff_previous;
    end
  end

  // stage 3: previous + floor(difference * weight / 65536)
  assign total = {{2{product_previous[23]}}, product_previous, 16'h0}
               + {{1{product_high[32]}}, product_high, 8'h00}
               + {{9{product_low[32]}}, product_low};

  mantis_clock_gate u_value_gate (
    .clk_in      (clk),
    .enable      (advance && product_valid),
    .test_enable (scan_en),
    .clk_out     (value_clk)
  );

  always_ff @(posedge value_clk or negedge rst_n) begin
    if (!rst_n)
      value <= '0;
    else
      value <= 24'(total >> 16);
  end

endmodule
