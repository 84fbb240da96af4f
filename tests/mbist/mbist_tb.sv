// ----------------------------------------------------------------------------
// mbist_tb.sv   Memory BIST run on all eleven macros
// ----------------------------------------------------------------------------

module mbist_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Timing and limits
  // ==========================================================================

  localparam real CORE_HIGH    = 4.761;
  localparam real CORE_LOW     = 4.762;
  localparam real FE_HALF      = 10.0;
  localparam real DSP_HALF     = 20.0;

  localparam real RESET_AT     = 5.0;
  localparam real RESET_NS     = 120.0;
  localparam int  SETTLE       = 20;

  // March C- on 1024 words takes 10 x 1024 operations; the run may not end
  // far from that
  localparam int  MIN_CYCLES   = 10240;
  localparam int  MAX_CYCLES   = 11500;
  localparam int  HOLD_CYCLES  = 50;

  // bist_en passes a synchronizer and a register before scan_out shows BIST
  localparam int  START_CYCLES = 8;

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
  // Clocks and reset
  // ==========================================================================

  always begin
    #(CORE_HIGH) core_clk = 1'b1;
    #(CORE_LOW)  core_clk = 1'b0;
  end

  always #(FE_HALF) fe_clk = ~fe_clk;

  always #(DSP_HALF) dsp_clk = ~dsp_clk;

  initial begin
    #(RESET_AT);
    rst_n     = 1'b0;
    dsp_rst_n = 1'b0;
    #(RESET_NS);
    rst_n     = 1'b1;
    dsp_rst_n = 1'b1;
  end

  // ==========================================================================
  // BIST run
  // ==========================================================================

  // Outputs are sampled at the falling core_clk edge
  int failures = 0;
  int cycles   = 0;

  task automatic fail(string message);
    failures++;
    $error("%s at %t (cycle %0d): scan_out %b", message, $realtime, cycles, scan_out);
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 0);
    wait (rst_n === 1'b0);
    wait (rst_n === 1'b1);
    repeat (SETTLE) @(negedge core_clk);

    bist_en = 1'b1;
    repeat (START_CYCLES) begin
      @(negedge core_clk);
      cycles++;
    end
    while (cycles < MAX_CYCLES && scan_out[0] !== 1'b1) begin
      @(negedge core_clk);
      cycles++;
      if ($isunknown(scan_out)) begin
        fail("unknown output during BIST");
        break;
      end
      if (scan_out[5:2] !== 4'b0000) begin
        fail("scan_out[5:2] not 0 during BIST");
        break;
      end
    end

    $display("BIST done after %0d core cycles, fail %b", cycles, scan_out[1]);
    if (scan_out[0] !== 1'b1) begin
      fail($sformatf("no BIST done within %0d cycles", MAX_CYCLES));
    end else if (cycles < MIN_CYCLES) begin
      fail($sformatf("BIST done after %0d cycles, fewer than the %0d that the march needs", cycles, MIN_CYCLES));
    end else if (scan_out[1] !== 1'b0) begin
      fail("BIST reports a failing macro");
    end

    // Result held while bist_en stays high
    repeat (HOLD_CYCLES) begin
      @(negedge core_clk);
      if (scan_out !== 6'b000001) begin
        fail("result not done without fail");
        break;
      end
    end

    if (failures == 0) begin
      $display("MBIST PASS");
    end else begin
      $display("MBIST FAIL");
    end
    $finish;
  end

endmodule
