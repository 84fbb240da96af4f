// ----------------------------------------------------------------------------
// reset_x_tb.sv   Unknown-value check of the outputs after reset
// ----------------------------------------------------------------------------

module reset_x_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Timing
  // ==========================================================================

  localparam real CORE_HIGH    = 4.761;
  localparam real CORE_LOW     = 4.762;
  localparam real FE_HALF      = 10.0;
  localparam real DSP_HALF     = 20.0;

  // Reset edges clear of clock edges
  localparam real RESET_AT     = 5.0;
  localparam real RESET_NS     = 120.0;
  localparam real RUN_NS       = 2000.0;

  // The outputs come from registers with an asynchronous clear, so they are
  // known once the reset is asserted. One dsp_clk period lets the clear pass
  // the pads and the output multiplexers before the first sample.
  localparam real CHECK_FROM   = RESET_AT + 2.0 * DSP_HALF;

  localparam int  MIN_CHECKS   = 200;
  localparam int  ERROR_PRINTS = 10;

  // ==========================================================================
  // Pins and design
  // ==========================================================================

  logic        core_clk   = 1'b0;
  logic        fe_clk     = 1'b0;
  logic        dsp_clk    = 1'b0;
  logic        rst_n      = 1'b1;
  logic        dsp_rst_n  = 1'b1;
  logic [7:0]  fe_data    = 8'h00;
  logic        fe_valid   = 1'b0;
  logic        fe_erase   = 1'b0;
  logic        fe_start   = 1'b0;
  logic        dsp_ready  = 1'b1;
  logic        test_mode  = 1'b0;
  logic        scan_en    = 1'b0;
  logic        bist_en    = 1'b0;
  logic        scan_clk_a = 1'b0;
  logic        scan_clk_b = 1'b0;
  logic        scan_clk_c = 1'b0;
  logic [5:0]  scan_in    = 6'b000000;
  wire  [31:0] dsp_data;
  wire         dsp_valid;
  wire  [1:0]  dsp_tag;
  wire  [5:0]  scan_out;

  mantis_chip dut (
    .core_clk   (core_clk),
    .fe_clk     (fe_clk),
    .dsp_clk    (dsp_clk),
    .rst_n      (rst_n),
    .dsp_rst_n  (dsp_rst_n),
    .fe_data    (fe_data),
    .fe_valid   (fe_valid),
    .fe_erase   (fe_erase),
    .fe_start   (fe_start),
    .dsp_data   (dsp_data),
    .dsp_valid  (dsp_valid),
    .dsp_ready  (dsp_ready),
    .dsp_tag    (dsp_tag),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .bist_en    (bist_en),
    .scan_clk_a (scan_clk_a),
    .scan_clk_b (scan_clk_b),
    .scan_clk_c (scan_clk_c),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Unequal halves keep the core period at exactly 9.523 ns
  always begin
    #(CORE_HIGH) core_clk = 1'b1;
    #(CORE_LOW)  core_clk = 1'b0;
  end

  always #(FE_HALF) fe_clk = ~fe_clk;

  always #(DSP_HALF) dsp_clk = ~dsp_clk;

  // ==========================================================================
  // Reset
  // ==========================================================================

  // With +no_reset the reset pins stay high and the check has to fail
  bit skip_reset = 1'b0;

  initial begin
    $timeformat(-9, 3, " ns", 0);
    skip_reset = $test$plusargs("no_reset");
    #(RESET_AT);
    if (!skip_reset) begin
      rst_n     = 1'b0;
      dsp_rst_n = 1'b0;
    end
    #(RESET_NS);
    rst_n     = 1'b1;
    dsp_rst_n = 1'b1;
  end

  // ==========================================================================
  // Output check
  // ==========================================================================

  int checks   = 0;
  int failures = 0;

  always @(negedge core_clk or negedge dsp_clk) begin
    if ($realtime >= CHECK_FROM) begin
      checks++;
      if ($isunknown({dsp_valid, dsp_tag, dsp_data, scan_out})) begin
        failures++;
        if (failures <= ERROR_PRINTS) begin
          $error("unknown output at %t: dsp_valid %b dsp_tag %b dsp_data %h scan_out %b",
                 $realtime, dsp_valid, dsp_tag, dsp_data, scan_out);
        end
      end
    end
  end

  // ==========================================================================
  // Result
  // ==========================================================================

  initial begin
    #(RESET_AT + RESET_NS + RUN_NS);
    $display("checked %0d samples from %0.1f ns, %0d with unknown outputs",
             checks, CHECK_FROM, failures);
    if (checks < MIN_CHECKS) begin
      $error("only %0d samples checked, %0d expected", checks, MIN_CHECKS);
    end
    if (failures == 0 && checks >= MIN_CHECKS) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
    end
    $finish;
  end

endmodule
