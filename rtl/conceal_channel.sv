// ----------------------------------------------------------------------------
// conceal_channel.sv   Run state of one audio channel
// ----------------------------------------------------------------------------

module conceal_channel
  import mantis_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        block_reset,
  input  logic        pass,
  input  logic [23:0] pass_value,
  input  logic        mute,
  input  logic        interp_step,
  input  logic        scan_done,
  input  logic        scan_found,
  input  logic [23:0] scan_value,
  input  logic [3:0]  scan_length,

  output logic [23:0] previous,
  output logic        previous_valid,
  output logic [1:0]  mode,
  output logic [23:0] next,
  output logic [3:0]  run_length,
  output logic [3:0]  run_index
);

  localparam logic [1:0] MODE_NONE   = 2'd0;
  localparam logic [1:0] MODE_INTERP = 2'd1;
  localparam logic [1:0] MODE_MUTE   = 2'd2;

  logic value_enable;
  logic value_clk;

  // run control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_valid <= 1'b0;
      mode <= MODE_NONE;
      run_length <= '0;
      run_index <= '0;
    end else if (block_reset) begin
      previous_valid <= 1'b0;
      mode <= MODE_NONE;
    end else if (scan_done) begin
      mode <= scan_found ? MODE_INTERP : MODE_MUTE;
      run_length <= scan_length;
      run_index <= '0;
    end else if (pass) begin
      previous_valid <= 1'b1;
      mode <= MODE_NONE;
    end else if (mute) begin
      mode <= MODE_MUTE;
    end else if (interp_step) begin
      run_index <= run_index + 4'd1;
      if (run_index + 4'd1 == run_length)
        mode <= MODE_NONE;
    end
  end

  // neighbour samples
  assign value_enable = pass || (scan_done && scan_found);

  mantis_clock_gate u_value_gate (
    .clk_in      (clk),
    .enable      (value_enable),
    .test_enable (scan_en),
    .clk_out     (value_clk)
  );

  always_ff @(posedge value_clk or negedge rst_n) begin
    if (!rst_n) begin
      previous <= '0;
      next <= '0;
    end else begin
      if (pass)
        previous <= pass_value;
      if (scan_done && scan_found)
        next <= scan_value;
    end
  end

endmodule
