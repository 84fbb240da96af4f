// ----------------------------------------------------------------------------
// scan_shift_tb.sv   Shift through all six scan chains
// ----------------------------------------------------------------------------

module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Timing and pattern
  // ==========================================================================

  localparam int  CHAINS       = 6;
  localparam int  GROUPS       = 3;
  localparam real PERIOD       = 50.0;
  localparam real STAGGER      = PERIOD / 3.0;

  // Inputs change and outputs are sampled in the low half of each group's
  // clock, well clear of all three rising edges
  localparam real DRIVE_AT     = 30.0;
  localparam real SAMPLE_AT    = 45.0;

  localparam int  EXTRA_BITS   = 300;
  localparam int  MAX_LENGTH   = 20000;
  localparam int  SEARCH_SPAN  = 16;
  localparam int  ERROR_PRINTS = 5;

  // Marker at the head of every pattern, then a PRBS-23 stream
  localparam logic [31:0] MARKER = 32'hF0CC_AA5B;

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
  logic        dsp_ready  = 1'b0;
  logic        test_mode  = 1'b1;
  logic        scan_en    = 1'b1;
  logic        bist_en    = 1'b0;
  logic [2:0]  scan_clk   = 3'b000;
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
    .scan_clk_a (scan_clk[0]),
    .scan_clk_b (scan_clk[1]),
    .scan_clk_c (scan_clk[2]),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ==========================================================================
  // Chain table
  // ==========================================================================

  int length [CHAINS];
  int group  [CHAINS];
  int cycles;

  initial begin
    $timeformat(-9, 3, " ns", 0);
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), value)) begin
        $fatal(1, "chain %0d: +length_%0d is required", chain, chain);
      end
      length[chain] = value;
      if (!$value$plusargs($sformatf("group_%0d=%%d", chain), value)) begin
        $fatal(1, "chain %0d: +group_%0d is required", chain, chain);
      end
      group[chain] = value;
      if (length[chain] < 1 || length[chain] > MAX_LENGTH || group[chain] < 0 || group[chain] >= GROUPS) begin
        $fatal(1, "chain %0d: length %0d or group %0d out of range", chain, length[chain], group[chain]);
      end
      if (length[chain] + EXTRA_BITS > cycles) begin
        cycles = length[chain] + EXTRA_BITS;
      end
    end
  end

  // ==========================================================================
  // Pattern
  // ==========================================================================

  bit pattern [CHAINS][];

  function automatic void make_pattern(int chain, int bits);
    logic [22:0] lfsr = 23'h1 + 23'(chain * 40503);
    pattern[chain] = new[bits];
    for (int i = 0; i < bits; i++) begin
      if (i < 32) begin
        pattern[chain][i] = MARKER[31 - i];
      end else begin
        pattern[chain][i] = lfsr[22];
        lfsr = {lfsr[21:0], lfsr[22] ^ lfsr[17]};
      end
    end
  endfunction

  // ==========================================================================
  // Scan clocks
  // ==========================================================================

  // Group g rises at g thirds of the period
  bit clocks_on = 1'b0;

  for (genvar g = 0; g < GROUPS; g++) begin : g_clock
    initial begin
      wait (clocks_on);
      #(g * STAGGER);
      forever begin
        scan_clk[g] = 1'b1;
        #(PERIOD / 2.0);
        scan_clk[g] = 1'b0;
        #(PERIOD / 2.0);
      end
    end
  end

  // ==========================================================================
  // Shift and compare
  // ==========================================================================

  // Bit k is driven after edge k and enters the chain at edge k + 1, so
  // sample k, taken before edge k + 1, holds pattern bit k - length
  logic seen [CHAINS][];
  int   errors [CHAINS];
  int   unknown [CHAINS];

  task automatic shift_chain(int chain);
    for (int k = 0; k < cycles; k++) begin
      #(DRIVE_AT);
      scan_in[chain] = pattern[chain][k];
      #(SAMPLE_AT - DRIVE_AT);
      seen[chain][k] = scan_out[chain];
      #(PERIOD - SAMPLE_AT);
    end
  endtask

  // Delay at which the pattern matches best, to name a lost or an added bit
  function automatic int best_delay(int chain);
    int best = -1;
    int best_errors = cycles;
    for (int delay = length[chain] - SEARCH_SPAN; delay <= length[chain] + SEARCH_SPAN; delay++) begin
      int count = 0;
      if (delay < 1) continue;
      for (int k = delay; k < cycles; k++) begin
        if (seen[chain][k] !== pattern[chain][k - delay]) count++;
      end
      if (count < best_errors) begin
        best_errors = count;
        best = delay;
      end
    end
    return best;
  endfunction

  task automatic check_chain(int chain);
    int delay = length[chain];
    errors[chain] = 0;
    unknown[chain] = 0;
    for (int k = delay; k < cycles; k++) begin
      if ($isunknown(seen[chain][k])) begin
        unknown[chain]++;
      end
      if (seen[chain][k] !== pattern[chain][k - delay]) begin
        errors[chain]++;
        if (errors[chain] <= ERROR_PRINTS) begin
          $error("chain %0d: sample %0d is %b, pattern bit %0d is %b",
                 chain, k, seen[chain][k], k - delay, pattern[chain][k - delay]);
        end
      end
    end
    $display("chain %0d  group %0d  length %5d  compared %5d  mismatches %5d  unknown %5d  best delay %0d",
             chain, group[chain], length[chain], cycles - delay, errors[chain], unknown[chain],
             best_delay(chain));
  endtask

  // ==========================================================================
  // Activity for power
  // ==========================================================================

  // The dump starts once the longest chain holds pattern bits alone, so
  // that it shows steady shift activity. The flat netlist keeps every net
  // at the top level.
  string vcd_file;

  initial begin
    if ($value$plusargs("vcd=%s", vcd_file)) begin
      #1;
      wait (clocks_on);
      #((cycles - EXTRA_BITS) * PERIOD);
      $dumpfile(vcd_file);
      $dumpvars(1, dut);
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  int failures = 0;

  initial begin
    #1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      make_pattern(chain, cycles);
      seen[chain] = new[cycles];
    end

    // Reset with the clocks stopped, then shift
    #(10.0);
    rst_n = 1'b0;
    dsp_rst_n = 1'b0;
    #(100.0);
    rst_n = 1'b1;
    dsp_rst_n = 1'b1;
    #(100.0);
    clocks_on = 1'b1;

    for (int chain = 0; chain < CHAINS; chain++) begin
      fork
        automatic int c = chain;
        begin
          #(group[c] * STAGGER);
          shift_chain(c);
        end
      join_none
    end
    wait fork;

    for (int chain = 0; chain < CHAINS; chain++) begin
      check_chain(chain);
      if (errors[chain] != 0) failures++;
    end
    $display("shifted %0d cycles at %0.1f ns", cycles, PERIOD);
    if (failures == 0) begin
      $display("SCAN PASS");
    end else begin
      $error("%0d of %0d chains failed", failures, CHAINS);
      $display("SCAN FAIL");
    end
    $finish;
  end

endmodule
