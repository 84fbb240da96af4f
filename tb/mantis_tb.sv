// ----------------------------------------------------------------------------
// mantis_tb.sv   Self-checking testbench of the Mantis-ECC chip
// ----------------------------------------------------------------------------

module mantis_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Sizes and limits
  // ==========================================================================

  localparam int BLOCK_BYTES   = 37856;
  localparam int PACKET_BYTES  = BLOCK_BYTES + 1;
  localparam int SECTOR_WORDS  = 513;
  localparam int BLOCK_WORDS   = 16 * SECTOR_WORDS;
  localparam int IN_DEPTH      = 1 << 20;
  localparam int OUT_DEPTH     = 1 << 18;
  localparam int PACKET_DEPTH  = 64;
  localparam int SENT_DEPTH    = 256;
  localparam int ERROR_PRINTS  = 25;

  // A packet event shows on scan_out within a few fe and core cycles. The delays
  // leave room for a full in_fifo behind a stalled inner decoder.
  localparam int STATUS_DELAY  = 100;
  localparam int CLEAR_DELAY   = 400;

  // Bytes still sent after a chip reset before the stream moves to a fresh block
  localparam int TAIL_BYTES    = 16;

  // Fewer words than this at the DSP means readout still holds the block
  localparam int HELD_WORDS    = BLOCK_WORDS - 1200;

  // Bursts run fe_clk far faster than the core takes bytes. A burst of
  // ABSORBED_BYTES fits in the 16-entry in_fifo even if the core takes none,
  // and one of OVERRUN_BYTES overruns it whatever the core takes meanwhile.
  localparam real FAST_FE_NS     = 2.0;
  localparam int  ABSORBED_BYTES = 15;
  localparam int  OVERRUN_BYTES  = 24;
  localparam int  DRAIN_CYCLES   = 60;

  // Overrun start in the cut_short case, with in_fifo's pointer at 4 mod 8
  localparam int  OVERRUN_AT     = 5004;

  // A DSP faster than readout keeps concealment at the window's write pointer
  localparam real FAST_DSP_NS    = 12.0;

  localparam real FE_DELAY     = 2.0;
  localparam real READY_DELAY  = 3.0;
  localparam real SAMPLE_LEAD  = 0.05;
  localparam real RESET_NS     = 120.0;
  localparam real ASSERT_NS    = 5.0;

  // Last byte to release, from the requirements
  localparam int BLOCK_BUDGET  = 40000;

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
  // Run settings
  // ==========================================================================

  string   test_name   = "workload";
  string   run_name    = "workload";
  string   case_name   = "";
  int      seed        = 1;
  real     core_period = 9.523;
  real     fe_period   = 20.0;
  real     dsp_period  = 40.0;
  real     fe_nominal  = 20.0;
  real     dsp_nominal = 40.0;
  real     fe_phase    = 3.217;
  real     dsp_phase   = 11.731;
  int      errors      = 0;
  int      part_errors = 0;
  realtime part_start  = 0.0;
  bit      finished    = 1'b0;
  realtime deadline    = 20.0e6;

  task automatic fail(input string text);
    errors++;
    if (errors - part_errors <= ERROR_PRINTS)
      $display("ERROR %0.3f ns  %s", $realtime, text);
    else if (errors - part_errors == ERROR_PRINTS + 1)
      $display("ERROR %0.3f ns  further errors not printed", $realtime);
  endtask

  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    if (part_names.size() < 2)
      print_summary();
    close_part();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // The high phase is cut to whole picoseconds so that the mean period is exact
  function automatic real high_time(input real period);
    return $floor(period * 500.0) / 1000.0;
  endfunction

  event dsp_sample;
  longint core_cycle = 0;

  task automatic run_core_clock();
    real high;
    real low;
    high = high_time(core_period);
    low  = core_period - high;
    forever begin
      core_clk = 1'b1;
      #(high);
      core_clk = 1'b0;
      #(low);
    end
  endtask

  // The front-end and DSP periods are read at every cycle, so that a run can
  // change them
  task automatic run_fe_clock();
    real period;
    real high;
    #(fe_phase);
    forever begin
      period = fe_period;
      high   = high_time(period);
      fe_clk = 1'b1;
      #(high);
      fe_clk = 1'b0;
      #(period - high);
    end
  endtask

  // dsp_sample fires just ahead of each rising edge, when the port shows
  // what that edge transfers
  task automatic run_dsp_clock();
    real period;
    real high;
    #(dsp_phase);
    forever begin
      period  = dsp_period;
      high    = high_time(period);
      dsp_clk = 1'b1;
      #(high);
      dsp_clk = 1'b0;
      #(period - high - SAMPLE_LEAD);
      ->dsp_sample;
      #(SAMPLE_LEAD);
    end
  endtask

  always @(posedge core_clk)
    core_cycle++;

  // ==========================================================================
  // Case data
  // ==========================================================================

  logic [11:0] in_bytes   [IN_DEPTH];
  logic [35:0] out_words  [OUT_DEPTH];
  logic [31:0] block_list [PACKET_DEPTH];
  int          in_count    = 0;
  int          out_count   = 0;
  int          block_count = 0;
  int          whole_count = 0;
  int          block_first          [PACKET_DEPTH];
  bit          block_uncorrectable  [PACKET_DEPTH];
  int          block_out            [PACKET_DEPTH];

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case(input string name);
    string in_path;
    string out_path;
    string block_path;
    int    whole;
    in_path    = {"tests/cases/", name, ".in.hex"};
    out_path   = {"tests/cases/", name, ".out.hex"};
    block_path = {"tests/cases/", name, ".blocks.hex"};
    if (!file_exists(in_path) || !file_exists(out_path) || !file_exists(block_path)) begin
      fail({"missing case files for ", name});
      finish_run();
    end

    // fill, then read
    for (int i = 0; i < IN_DEPTH; i++)
      in_bytes[i] = '1;
    for (int i = 0; i < OUT_DEPTH; i++)
      out_words[i] = '1;
    for (int i = 0; i < PACKET_DEPTH; i++)
      block_list[i] = '1;
    $readmemh(in_path, in_bytes);
    $readmemh(out_path, out_words);
    $readmemh(block_path, block_list);

    // count up to the end markers
    in_count = 0;
    while (in_count < IN_DEPTH && in_bytes[in_count] != 12'hFFF)
      in_count++;
    out_count = 0;
    while (out_count < OUT_DEPTH && out_words[out_count] != 36'hF_FFFF_FFFF)
      out_count++;
    block_count = 0;
    while (block_count < PACKET_DEPTH && block_list[block_count][27:0] != 28'hFFF_FFFF)
      block_count++;

    // blocks the stream delivers whole
    whole_count = 0;
    for (int k = 0; k < block_count; k++) begin
      // the listed index is that of the first byte after the type byte
      block_first[k]         = int'(block_list[k][27:0]) - 1;
      block_uncorrectable[k] = block_list[k][28];
      whole = (block_first[k] + PACKET_BYTES <= in_count) ? 1 : 0;
      if (block_first[k] < 0 || block_first[k] >= in_count
          || in_bytes[block_first[k]][9:0] != 10'h2B5
          && in_bytes[block_first[k]][9:0] != 10'h3B5)
        fail($sformatf("case %s: block %0d does not start with a block type byte", name, k));
      for (int i = block_first[k] + 1; whole != 0 && i < block_first[k] + PACKET_BYTES; i++)
        if (in_bytes[i][9])
          whole = 0;
      block_out[k] = (whole != 0) ? whole_count : -1;
      if (whole != 0)
        whole_count++;
    end
    if (out_count != whole_count * BLOCK_WORDS)
      fail($sformatf("case %s: %0d expected words for %0d whole blocks", name, out_count, whole_count));
    $display("case %s: %0d bytes, %0d block packets, %0d whole, %0d words",
             name, in_count, block_count, whole_count, out_count);
  endtask

  // ==========================================================================
  // Blocks sent
  // ==========================================================================

  int     sent_count = 0;
  int     sent_packet        [SENT_DEPTH];
  int     sent_out           [SENT_DEPTH];
  longint sent_start_cycle   [SENT_DEPTH];
  longint sent_last_cycle    [SENT_DEPTH];
  bit     sent_whole         [SENT_DEPTH];
  bit     sent_required      [SENT_DEPTH];
  bit     sent_checked       [SENT_DEPTH];
  bit     sent_expect_drop   [SENT_DEPTH];
  bit     sent_delivered     [SENT_DEPTH];
  bit     sent_skipped       [SENT_DEPTH];
  bit     sent_released      [SENT_DEPTH];
  longint sent_header_cycle  [SENT_DEPTH];
  bit     default_required = 1'b1;

  // ==========================================================================
  // Status expected from the input stream
  // ==========================================================================

  bit     status_model   = 1'b1;
  bit     expect_dropped = 1'b0;
  bit     expect_config  = 1'b0;
  bit     check_armed [6];
  bit     check_value [6];
  longint check_cycle [6];
  int     status_checks = 0;

  task automatic schedule_status(input int bit_index, input bit value, input int delay);
    if (!status_model)
      return;
    check_armed[bit_index] = 1'b1;
    check_value[bit_index] = value;
    check_cycle[bit_index] = core_cycle + delay;
  endtask

  function automatic bit config_valid(input logic [7:0] c1, input logic [7:0] c2,
                                      input logic [7:0] c3, input logic [7:0] c4);
    return c1[1:0] != 2'd3 && c1[4:2] <= 3'd5 && c1[6:5] != 2'd3 && !c1[7]
        && c2 <= 8'd15 && c3[7:1] == 7'd0 && c4 == 8'd0;
  endfunction

  // ==========================================================================
  // Front-end source
  // ==========================================================================

  int         packet_type      = -1;   // -1 none open, -2 block complete
  int         packet_length    = 0;
  int         open_sent        = -1;
  logic [7:0] config_bytes [4];
  int         gap_before_start = 0;
  int         gap_after_start  = 0;
  int         bytes_sent       = 0;
  int         stream_abort     = -1;
  bit         mark_required    = 1'b0;
  int         marked_sent      = -1;

  task automatic close_packet();
    if (packet_type == 8'hB5) begin
      sent_out[open_sent]   = -1;
      sent_whole[open_sent] = 1'b0;
      expect_dropped = 1'b1;
      schedule_status(2, 1'b1, STATUS_DELAY);
    end
    else if (packet_type == 8'hC3) begin
      expect_config = !(packet_length >= 5
                        && config_valid(config_bytes[0], config_bytes[1],
                                        config_bytes[2], config_bytes[3]));
      schedule_status(3, expect_config, STATUS_DELAY);
    end
    else if (packet_type >= 0) begin
      expect_config = 1'b1;
      schedule_status(3, 1'b1, STATUS_DELAY);
    end
    packet_type = -1;
    open_sent   = -1;
  endtask

  task automatic open_block(input int index);
    int k;
    k = -1;
    for (int j = 0; j < block_count; j++)
      if (block_first[j] == index)
        k = j;
    if (sent_count >= SENT_DEPTH) begin
      fail("too many blocks sent");
      finish_run();
    end
    sent_packet[sent_count]        = k;
    sent_out[sent_count]           = (k >= 0) ? block_out[k] : -1;
    sent_start_cycle[sent_count]   = core_cycle;
    sent_last_cycle[sent_count]    = -1;
    sent_whole[sent_count]         = 1'b0;
    sent_required[sent_count]      = default_required || mark_required;
    sent_checked[sent_count]       = mark_required;
    sent_expect_drop[sent_count]   = 1'b0;
    sent_delivered[sent_count]     = 1'b0;
    sent_skipped[sent_count]       = 1'b0;
    sent_released[sent_count]      = 1'b0;
    sent_header_cycle[sent_count]  = -1;
    if (mark_required) begin
      marked_sent   = sent_count;
      mark_required = 1'b0;
    end
    open_sent = sent_count;
    sent_count++;
    schedule_status(3, expect_config, STATUS_DELAY);
  endtask

  task automatic note_byte(input int index);
    logic [11:0] value;
    value = in_bytes[index];
    if (value[9]) begin
      close_packet();
      packet_type   = int'(value[7:0]);
      packet_length = 1;
      if (value[7:0] == 8'hB5)
        open_block(index);
      else if (value[7:0] != 8'hC3)
        schedule_status(3, 1'b1, STATUS_DELAY);
    end
    else if (packet_type >= 0) begin
      packet_length++;
      if (packet_type == 8'hC3 && packet_length <= 5)
        config_bytes[packet_length - 2] = value[7:0];

      // a buffer is taken by the first bytes of the block
      if (packet_type == 8'hB5 && packet_length == 64) begin
        schedule_status(4, 1'b1, STATUS_DELAY);
        schedule_status(5, 1'b1, STATUS_DELAY);
      end
      if (packet_type == 8'hB5 && packet_length == PACKET_BYTES) begin
        sent_last_cycle[open_sent] = core_cycle;
        sent_whole[open_sent]      = 1'b1;
        if (sent_expect_drop[open_sent]) begin
          schedule_status(2, 1'b1, STATUS_DELAY);
        end
        else begin
          expect_dropped = 1'b0;
          schedule_status(2, 1'b0, CLEAR_DELAY);
        end
        packet_type = -2;
        open_sent   = -1;
      end
    end
  endtask

  // Bytes are driven after the rising edge and sampled by the next one.
  // Idle cycles carry random data to catch a byte taken without fe_valid.
  function automatic real drive_delay();
    return (fe_period > 4.0 * FE_DELAY) ? FE_DELAY : fe_period / 4.0;
  endfunction

  task automatic drive_idle(input int cycles);
    for (int i = 0; i < cycles; i++) begin
      @(posedge fe_clk);
      #(drive_delay());
      fe_valid = 1'b0;
      fe_start = 1'($urandom);
      fe_erase = 1'($urandom);
      fe_data  = 8'($urandom);
    end
  endtask

  int     driven_index = -1;
  longint driven_cycle = 0;

  task automatic drive_byte(input int index);
    @(posedge fe_clk);
    #(drive_delay());
    fe_valid = 1'b1;
    fe_start = in_bytes[index][9];
    fe_erase = in_bytes[index][8];
    fe_data  = in_bytes[index][7:0];
    note_byte(index);
    bytes_sent++;
    driven_index = index;
    driven_cycle = core_cycle;
  endtask

  // Sends [first, last). A pending abort count ends the range early.
  task automatic send_range(input int first, input int last);
    for (int i = first; i < last; i++) begin
      if (stream_abort == 0) begin
        stream_abort = -1;
        return;
      end
      if (stream_abort > 0)
        stream_abort--;
      if (gap_before_start > 0 && in_bytes[i][9])
        drive_idle(gap_before_start);
      drive_byte(i);
      if (gap_after_start > 0 && in_bytes[i][9])
        drive_idle(gap_after_start);
    end
    stream_abort = -1;
  endtask

  task automatic end_stream();
    drive_idle(1);
    close_packet();
  endtask

  // ==========================================================================
  // Front-end bursts
  // ==========================================================================

  // Packet-less bytes at the burst rate, then idle until in_fifo is empty
  task automatic burst_loose(input int count);
    fe_period = FAST_FE_NS;
    for (int i = 0; i < count; i++) begin
      @(posedge fe_clk);
      #(drive_delay());
      fe_valid = 1'b1;
      fe_start = 1'b0;
      fe_erase = 1'($urandom);
      fe_data  = 8'($urandom);
      bytes_sent++;
    end
    fe_period = fe_nominal;
    drive_idle(DRAIN_CYCLES);
  endtask

  // Case bytes [first, last) at the burst rate
  task automatic burst_range(input int first, input int last);
    fe_period = FAST_FE_NS;
    for (int i = first; i < last; i++)
      drive_byte(i);
    fe_period = fe_nominal;
  endtask

  function automatic int segment_first(input int k);
    return (k == 0) ? 0 : block_first[k - 1] + PACKET_BYTES;
  endfunction

  function automatic int segment_last(input int k);
    return block_first[k] + PACKET_BYTES;
  endfunction

  // Segment k is block packet k with the packets in front of it
  task automatic send_segment(input int k);
    send_range(segment_first(k), segment_last(k));
  endtask

  // Segments back to back, wrapping over the case, until stream_segments run out
  int  stream_next     = 0;
  int  stream_segments = 0;
  bit  stream_busy     = 1'b0;

  task automatic run_stream();
    stream_busy = 1'b1;
    while (stream_segments > 0) begin
      stream_segments--;
      send_segment(stream_next % block_count);
      stream_next++;
    end
    end_stream();
    stream_busy = 1'b0;
  endtask

  // ==========================================================================
  // DSP ready patterns
  // ==========================================================================

  localparam int READY_ALWAYS = 0;
  localparam int READY_STALL  = 1;
  localparam int READY_TOGGLE = 2;
  localparam int READY_RANDOM = 3;
  localparam int READY_BURSTS = 4;

  int ready_mode    = READY_ALWAYS;
  int ready_percent = 50;
  int burst_left    = 0;

  task automatic run_ready();
    forever begin
      @(posedge dsp_clk);
      #(READY_DELAY);
      case (ready_mode)
        READY_ALWAYS: dsp_ready = 1'b1;
        READY_STALL:  dsp_ready = 1'b0;
        READY_TOGGLE: dsp_ready = !dsp_ready;
        READY_RANDOM: dsp_ready = ($urandom_range(99) < ready_percent);
        default: begin
          if (burst_left == 0) begin
            dsp_ready  = !dsp_ready;
            burst_left = $urandom_range(dsp_ready ? 40 : 12, 1);
          end
          burst_left--;
        end
      endcase
    end
  endtask

  // ==========================================================================
  // DSP port checker
  // ==========================================================================

  bit         in_block         = 1'b0;
  int         current_sent     = -1;
  int         word_index       = 0;
  int         next_sent        = 0;
  bit         after_reset      = 1'b0;
  bit         expect_gap_bit   = 1'b0;
  bit         outside_noted    = 1'b0;
  longint     last_drop_cycle  = -1;
  int         words_taken      = 0;
  int         blocks_started   = 0;
  int         blocks_delivered = 0;
  int         blocks_skipped   = 0;
  int         blocks_abandoned = 0;
  int         word_errors      = 0;
  logic [7:0] sector_status    = 8'h00;
  int         release_queue [$];
  bit         release_ignore   = 1'b0;
  int         releases         = 0;
  longint     max_block_cycles = 0;

  // Checks armed by some runs alone
  bit         watch_lost       = 1'b0;
  bit         watch_config     = 1'b0;
  bit         check_stream     = 1'b0;
  bit         check_budget     = 1'b0;
  bit         lost_noted       = 1'b0;
  bit         config_noted     = 1'b0;
  int         stream_gaps      = 0;

  function automatic logic [33:0] expected_word(input int sent_index, input int word);
    return out_words[sent_out[sent_index] * BLOCK_WORDS + word][33:0];
  endfunction

  function automatic string word_text(input logic [33:0] word);
    return $sformatf("%02b_%08h", word[33:32], word[31:0]);
  endfunction

  task automatic start_block(input logic [1:0] tag, input logic [31:0] data);
    int          found;
    bit          dropped_gap;
    logic [33:0] first;

    // a block begins with its first header
    if (!(tag == 2'b11 && data[29])) begin
      if (!outside_noted)
        fail($sformatf("word %s outside a block", word_text({tag, data})));
      outside_noted = 1'b1;
      return;
    end
    outside_noted = 1'b0;

    // the next block sent with this header
    found = -1;
    for (int j = next_sent; j < sent_count && found < 0; j++) begin
      if (sent_out[j] >= 0) begin
        first = expected_word(j, 0);
        if ({first[33:29], first[27:0]} == {tag, data[31:29], data[27:0]})
          found = j;
      end
    end
    if (found < 0) begin
      fail($sformatf("header %s matches no block sent", word_text({tag, data})));
      return;
    end

    // blocks passed over
    dropped_gap = 1'b0;
    for (int j = next_sent; j < found; j++) begin
      if (sent_out[j] >= 0 || sent_expect_drop[j]) begin
        sent_skipped[j] = 1'b1;
        blocks_skipped++;
        if (sent_checked[j])
          fail($sformatf("block %0d (packet %0d) sent whole after a reset is missing", j, sent_packet[j]));
        else if (last_drop_cycle >= sent_start_cycle[j])
          dropped_gap = 1'b1;
        else if (sent_required[j])
          fail($sformatf("block %0d (packet %0d) missing and no drop reported", j, sent_packet[j]));
      end
    end

    // discontinuity bit
    if (dropped_gap && !after_reset && !data[28])
      fail($sformatf("block %0d follows a dropped block without the discontinuity bit", found));
    else if (expect_gap_bit && !data[28])
      fail($sformatf("block %0d follows a lost block without the discontinuity bit", found));
    else if (!dropped_gap && !after_reset && !expect_gap_bit && data[28] != first[28])
      fail($sformatf("block %0d discontinuity bit %0b, expected %0b", found, data[28], first[28]));

    after_reset    = 1'b0;
    expect_gap_bit = 1'b0;
    release_ignore = 1'b0;
    in_block       = 1'b1;
    current_sent   = found;
    word_index     = 0;
    next_sent      = found + 1;
    sent_header_cycle[found] = core_cycle;
    blocks_started++;
    release_queue.push_back(found);
  endtask

  task automatic take_word(input logic [1:0] tag, input logic [31:0] data);
    logic [33:0] expected;
    logic [33:0] observed;

    words_taken++;
    if (!in_block) begin
      start_block(tag, data);
      if (!in_block)
        return;
    end

    // word for word against the model
    expected = expected_word(current_sent, word_index);
    observed = {tag, data};
    if (word_index == 0) begin
      expected[28] = 1'b0;
      observed[28] = 1'b0;
    end
    if (observed != expected) begin
      word_errors++;
      fail($sformatf("block %0d (packet %0d) word %0d: expected %s, observed %s",
                     current_sent, sent_packet[current_sent], word_index,
                     word_text(expected), word_text(observed)));
    end

    // sector structure
    if ((word_index % SECTOR_WORDS) == 0) begin
      if (tag != 2'b11 || data[29] != (word_index == 0) || data[25:24] != 2'b00)
        fail($sformatf("block %0d word %0d: bad header %s", current_sent, word_index,
                       word_text(observed)));
      sector_status = data[31:24];
    end
    else begin
      if (tag == 2'b11)
        fail($sformatf("block %0d word %0d: header tag on a payload word", current_sent, word_index));
      if (sector_status[3:2] == 2'd0 && tag == 2'b01)
        fail($sformatf("block %0d word %0d: pass-through tag in an LPCM sector", current_sent, word_index));
      if (sector_status[3:2] != 2'd0 && tag == 2'b10)
        fail($sformatf("block %0d word %0d: concealment tag in a DSD or compressed sector",
                       current_sent, word_index));

      // a failed EDC with no row-and-column flags marks the whole sector
      if (sector_status[7] && !sector_status[6] && tag == 2'b00)
        fail($sformatf("block %0d word %0d: untagged word in a sector with failed EDC",
                       current_sent, word_index));
    end

    word_index++;
    if (word_index == BLOCK_WORDS) begin
      in_block = 1'b0;
      sent_delivered[current_sent] = 1'b1;
      blocks_delivered++;
    end
  endtask

  // Called as a reset is asserted
  task automatic note_reset(input bit core, input bit dsp);
    if (in_block) begin
      blocks_abandoned++;
      if (dsp && !core && word_index < HELD_WORDS)
        expect_gap_bit = 1'b1;
      in_block = 1'b0;
    end
    after_reset    = 1'b1;
    release_ignore = 1'b1;
    release_queue.delete();
    if (core) begin
      expect_dropped = 1'b0;
      expect_config  = 1'b0;
    end
  endtask

  // Called once a march has stopped the DSP port's stream
  task automatic note_march();
    if (in_block) begin
      blocks_abandoned++;
      in_block = 1'b0;
    end
    expect_gap_bit = 1'b1;
    release_queue.delete();
  endtask

  // ==========================================================================
  // Port monitors
  // ==========================================================================

  realtime     reset_fall_time = 0.0;
  int          quiet_samples   = 0;
  bit          last_valid      = 1'b0;
  bit          last_ready      = 1'b0;
  logic [33:0] last_word       = '0;
  bit          reset_seen      = 1'b0;
  bit          bist_quiet      = 1'b0;

  always @(dsp_sample) begin
    bit in_reset;
    in_reset = !rst_n || !dsp_rst_n;

    // no word during or just after a reset, nor while the memory test runs
    if (in_reset && $realtime - reset_fall_time > 1.0 && dsp_valid)
      fail("dsp_valid high during reset");
    if (!in_reset && quiet_samples > 0) begin
      if (dsp_valid)
        fail("dsp_valid high in the first cycles after reset");
      quiet_samples--;
    end
    if (bist_quiet && dsp_valid)
      fail("dsp_valid high during the memory test");
    if (dsp_valid && status_shown() && !scan_out[5])
      fail("dsp_valid high while link up is low");

    // a word offered stays until taken
    if (!in_reset && !reset_seen && last_valid && !last_ready) begin
      if (!dsp_valid || {dsp_tag, dsp_data} != last_word)
        fail($sformatf("word %s withdrawn or changed without dsp_ready", word_text(last_word)));
    end

    // one word in every cycle inside a block while dsp_ready is high
    if (check_stream && !in_reset && in_block && dsp_ready && !dsp_valid) begin
      stream_gaps++;
      if (stream_gaps == 1)
        fail($sformatf("block %0d word %0d: dsp_valid low inside the block with dsp_ready high",
                       current_sent, word_index));
    end

    if (!in_reset && dsp_valid && dsp_ready)
      take_word(dsp_tag, dsp_data);

    last_valid = dsp_valid && !in_reset;
    last_ready = dsp_ready;
    last_word  = {dsp_tag, dsp_data};
    reset_seen = 1'b0;
  end

  // ==========================================================================
  // Status monitor
  // ==========================================================================

  int     up_cycles       = 0;
  int     bist_off_cycles = 100;
  logic   last_done       = 1'b0;
  bit     check_uncorrectable = 1'b0;
  bit     uncorrectable_value = 1'b0;
  longint uncorrectable_cycle = 0;
  int     uncorrectable_checks = 0;

  function automatic bit status_shown();
    return rst_n && up_cycles > 12 && !bist_en && bist_off_cycles > 12 && !test_mode;
  endfunction

  task automatic note_release();
    int j;
    releases++;
    if (release_ignore)
      return;
    if (release_queue.size() == 0) begin
      fail("block released before its first header reached the DSP port");
      return;
    end
    j = release_queue.pop_front();
    sent_released[j]      = 1'b1;
    if (sent_last_cycle[j] >= 0 && core_cycle - sent_last_cycle[j] > max_block_cycles)
      max_block_cycles = core_cycle - sent_last_cycle[j];
    if (check_budget && sent_last_cycle[j] >= 0 && core_cycle - sent_last_cycle[j] > BLOCK_BUDGET)
      fail($sformatf("block %0d released %0d core cycles after its last byte, budget %0d", j,
                     core_cycle - sent_last_cycle[j], BLOCK_BUDGET));
    if (sent_packet[j] >= 0) begin
      check_uncorrectable = 1'b1;
      uncorrectable_value = block_uncorrectable[sent_packet[j]];
      uncorrectable_cycle = core_cycle + 4;
    end
  endtask

  always @(posedge core_clk) begin
    up_cycles       = rst_n ? up_cycles + 1 : 0;
    bist_off_cycles = bist_en ? 0 : bist_off_cycles + 1;

    if (status_shown()) begin
      if (scan_out[2])
        last_drop_cycle = core_cycle;
      if (watch_lost && scan_out[2] && !lost_noted) begin
        fail("scan_out[2] block lost set");
        lost_noted = 1'b1;
      end
      if (watch_config && scan_out[3] && !config_noted) begin
        fail("scan_out[3] config error set");
        config_noted = 1'b1;
      end
      if (scan_out[0] != last_done)
        note_release();

      // uncorrectable flag of the block just released
      if (check_uncorrectable && core_cycle >= uncorrectable_cycle) begin
        check_uncorrectable = 1'b0;
        uncorrectable_checks++;
        if (scan_out[1] != uncorrectable_value)
          fail($sformatf("scan_out[1] = %0b after a release, expected %0b", scan_out[1],
                         uncorrectable_value));
      end

      // scheduled status checks
      for (int b = 0; b < 6; b++) begin
        if (check_armed[b] && core_cycle >= check_cycle[b]) begin
          check_armed[b] = 1'b0;
          status_checks++;
          if (scan_out[b] != check_value[b])
            fail($sformatf("scan_out[%0d] = %0b, expected %0b", b, scan_out[b], check_value[b]));
        end
      end
    end
    last_done = scan_out[0];
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Asserts the chosen resets for their minimum length
  task automatic pulse_reset(input bit core, input bit dsp, input real length);
    if (core)
      rst_n = 1'b0;
    if (dsp)
      dsp_rst_n = 1'b0;
    reset_fall_time = $realtime;
    reset_seen      = 1'b1;
    note_reset(core, dsp);
    for (int b = 0; b < 6; b++)
      check_armed[b] = 1'b0;

    // The core reset is asynchronous, so the status registers clear without
    // waiting for a core_clk edge.
    #(ASSERT_NS);
    if (core && !bist_en && !test_mode && scan_out[5:1] != 5'b00000)
      fail($sformatf("scan_out[5:1] = %05b %0.1f ns after rst_n fell", scan_out[5:1], ASSERT_NS));

    // link down while held
    #(length - 20.0 - ASSERT_NS);
    if (scan_out[5] && !bist_en)
      fail("scan_out[5] high during reset");
    #(20.0);

    rst_n         = 1'b1;
    dsp_rst_n     = 1'b1;
    quiet_samples = 3;
  endtask

  task automatic wait_link(input realtime limit);
    realtime start;
    start = $realtime;
    while (!(status_shown() && scan_out[5])) begin
      @(posedge core_clk);
      if ($realtime - start > limit) begin
        fail("link up not shown after reset");
        return;
      end
    end
  endtask

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  task automatic run_watchdog();
    int     last_words;
    int     last_bytes;
    realtime still;
    last_words = 0;
    last_bytes = 0;
    still      = 0.0;
    forever begin
      #(100000.0);
      if ($realtime > deadline) begin
        fail("watchdog: run exceeded its time limit");
        finish_run();
      end
      if (words_taken == last_words && bytes_sent == last_bytes && !bist_en) begin
        still += 100000.0;
        if (still > 3.0e6) begin
          fail("watchdog: no progress at either port");
          finish_run();
        end
      end
      else
        still = 0.0;
      last_words = words_taken;
      last_bytes = bytes_sent;
    end
  endtask

  // ==========================================================================
  // Common steps
  // ==========================================================================

  // The resets fall after time zero, so that an asynchronous reset sees its edge
  // in a design that starts from a random state
  task automatic chip_reset(input real length);
    #(0.5);
    rst_n           = 1'b0;
    dsp_rst_n       = 1'b0;
    reset_fall_time = $realtime;
    #(length);
    rst_n           = 1'b1;
    dsp_rst_n       = 1'b1;
    quiet_samples   = 3;
    wait_link(5000.0);
  endtask

  // Waits until every required block is out or the limit has passed
  task automatic wait_delivered(input realtime limit);
    realtime start;
    bit      pending;
    start = $realtime;
    forever begin
      pending = 1'b0;
      for (int j = 0; j < sent_count; j++)
        if (sent_required[j] && sent_out[j] >= 0 && !sent_delivered[j] && !sent_skipped[j])
          pending = 1'b1;
      if (!pending)
        break;
      if ($realtime - start > limit) begin
        for (int j = 0; j < sent_count; j++)
          if (sent_required[j] && sent_out[j] >= 0 && !sent_delivered[j] && !sent_skipped[j])
            fail($sformatf("block %0d (packet %0d) never delivered", j, sent_packet[j]));
        return;
      end
      #(1000.0);
    end
  endtask

  task automatic check_idle();
    repeat (CLEAR_DELAY + 50)
      @(posedge core_clk);
    if (!status_shown()) begin
      fail("status not shown at the end of the run");
      return;
    end
    if (scan_out[4])
      fail("scan_out[4] busy with every block delivered");
    if (!scan_out[5])
      fail("scan_out[5] link down at the end of the run");
    if (status_model && scan_out[2] != expect_dropped)
      fail($sformatf("scan_out[2] = %0b at the end, expected %0b", scan_out[2], expect_dropped));
    if (status_model && scan_out[3] != expect_config)
      fail($sformatf("scan_out[3] = %0b at the end, expected %0b", scan_out[3], expect_config));
    if (!release_ignore && release_queue.size() != 0)
      fail($sformatf("%0d delivered blocks never released", release_queue.size()));
    for (int j = 0; j < sent_count; j++)
      if (sent_delivered[j] && sent_expect_drop[j])
        fail($sformatf("block %0d delivered although both buffers were busy", j));
  endtask

  task automatic print_summary();
    $display("summary %s: sent %0d blocks, delivered %0d, skipped %0d, abandoned %0d",
             test_name, sent_count, blocks_delivered, blocks_skipped, blocks_abandoned);
    $display("summary %s: %0d words checked, %0d word errors, %0d releases, %0d status checks",
             test_name, words_taken, word_errors, releases, status_checks + uncorrectable_checks);
    $display("summary %s: largest block cycles %0d, %0.1f us simulated",
             test_name, max_block_cycles, ($realtime - part_start) / 1000.0);
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  // Whole case at the peak input rate
  task automatic test_stream();
    test_stream_from(0);
  endtask

  task automatic test_stream_from(input int first);
    send_range(first, in_count);
    end_stream();
    wait_delivered(3.0e6);
    check_idle();
    for (int j = 0; j < sent_count; j++)
      if (sent_delivered[j] && !sent_released[j])
        fail($sformatf("block %0d delivered without a release toggle", j));
  endtask

  task automatic test_workload();
    test_stream();

    // Counted from the last byte at the fe pins, so the figure includes the
    // input path latency of a few cycles
    $display("FIGURE block_cycles %0d", max_block_cycles);
  endtask

  // Replays the format segments so that every change of interest happens
  // between consecutive blocks: 16-bit stereo to 24-bit six-channel, to DSD,
  // back to LPCM, then compressed and 20-bit five-channel. The DSP runs fast
  // until the six-channel block is out, so that the search for the end of a
  // run meets window entries not yet written.
  task automatic test_formats();
    int order [6] = '{0, 2, 1, 0, 3, 4};
    dsp_period = FAST_DSP_NS;
    fork
      begin
        wait (blocks_delivered >= 2);
        dsp_period = dsp_nominal;
      end
    join_none
    for (int i = 0; i < 6; i++)
      send_segment(order[i] % block_count);
    end_stream();
    wait_delivered(3.0e6);
    check_idle();
  endtask

  // The DSP waits until the second block is in, so that the search for the
  // end of a run at the first block's end finds the next block in the window.
  // Then ready toggles for one block and is random for the next.
  task automatic test_ready_toggle();
    ready_mode = READY_STALL;
    fork
      begin
        wait (sent_count >= 2 && sent_whole[1]);
        ready_mode = READY_TOGGLE;
        wait (blocks_started >= 2);
        ready_mode    = READY_RANDOM;
        ready_percent = 50;
      end
    join_none
    stream_segments = (block_count < 2) ? block_count : 2;
    run_stream();
    wait_delivered(3.0e6);
    check_idle();
  endtask

  // Packet-less bursts that in_fifo holds, one at each pointer phase, then an
  // overrun early in the block that is cut short. The overrun must be
  // reported at once, long before the cut.
  task automatic test_cut_short();
    int overrun_at;
    overrun_at = OVERRUN_AT;
    for (int k = 0; k < 8; k++) begin
      burst_loose(ABSORBED_BYTES);
      if (status_shown() && scan_out[2])
        fail($sformatf("scan_out[2] set by burst %0d of %0d bytes, which in_fifo holds", k,
                       ABSORBED_BYTES));
    end
    gap_before_start = 300;
    gap_after_start  = 300;
    send_range(0, overrun_at);
    burst_range(overrun_at, overrun_at + OVERRUN_BYTES);
    expect_dropped = 1'b1;
    schedule_status(2, 1'b1, STATUS_DELAY);
    test_stream_from(overrun_at + OVERRUN_BYTES);
  endtask

  task automatic test_backpressure();
    int dropped;
    ready_mode      = READY_STALL;
    stream_segments = 4;
    fork
      run_stream();
    join_none

    // third block meets two busy buffers
    wait (sent_count >= 3);
    dropped = 2;
    sent_expect_drop[dropped] = 1'b1;
    sent_required[dropped]    = 1'b0;
    expect_dropped = 1'b1;
    schedule_status(2, 1'b1, STATUS_DELAY);
    schedule_status(4, 1'b1, STATUS_DELAY);
    #(200000.0);
    ready_mode = READY_BURSTS;

    wait (!stream_busy);
    wait_delivered(3.0e6);
    if (!sent_skipped[dropped])
      fail("no block dropped while both buffers were busy");
    check_idle();
  endtask

  // Each event asserts a reset while a block crosses to the DSP and the next
  // one arrives. The offsets of both runs sweep the assertion over one dsp_clk
  // period.
  task automatic test_resets();
    int      kinds   [3];
    real     offsets [3];
    int      check;
    int      words;
    bit      core;
    bit      dsp;

    // Kinds are 0 rst_n, 1 dsp_rst_n and 2 both. A dsp_rst_n event comes last
    // because its check block is already on its way.
    kinds[0] = (seed % 2 == 1) ? 2 : 0;
    kinds[1] = (seed % 2 == 1) ? 0 : 2;
    kinds[2] = 1;
    for (int e = 0; e < 3; e++)
      offsets[e] = 0.5 + dsp_period / 6.0 * real'((2 * e + seed - 1) % 6);

    default_required = 1'b0;
    status_model     = 1'b0;
    ready_mode       = READY_ALWAYS;
    stream_segments  = 1000;
    fork
      run_stream();
    join_none

    check = -1;
    for (int e = 0; e < 3; e++) begin
      core = (kinds[e] != 1);
      dsp  = (kinds[e] != 0);

      // previous check block out, next block in flight at the DSP port
      if (check >= 0)
        wait (sent_delivered[check] || sent_skipped[check]);
      words = $urandom_range(3000, 300);
      wait (in_block && current_sent > check && word_index >= words);
      @(dsp_sample);
      while (!(dsp_valid && dsp_ready))
        @(dsp_sample);
      @(posedge dsp_clk);
      #(offsets[e]);

      $display("reset event %0d: %s%s at %0.3f ns, %0.1f ns after a transfer, block %0d word %0d",
               e, core ? "rst_n " : "", dsp ? "dsp_rst_n " : "", $realtime, offsets[e],
               current_sent, word_index);
      if (core) begin
        stream_abort  = TAIL_BYTES + int'(RESET_NS / fe_period) + 1;
        marked_sent   = -1;
        pulse_reset(core, dsp, RESET_NS);
        mark_required = 1'b1;
        wait (marked_sent >= 0);
        check = marked_sent;
      end
      else begin
        check = (open_sent >= 0) ? open_sent : sent_count;
        if (open_sent >= 0) begin
          sent_required[open_sent] = 1'b1;
          sent_checked[open_sent]  = 1'b1;
        end
        else
          mark_required = 1'b1;
        pulse_reset(core, dsp, RESET_NS);
      end
      wait_link(5000.0);
    end

    wait (sent_count > check);
    wait (sent_delivered[check] || sent_skipped[check]);
    stream_segments = 0;
    wait (!stream_busy);
    wait_delivered(3.0e6);

    // last rst_n just after a core_clk edge, so that the status check in
    // pulse_reset comes before the next edge
    @(posedge core_clk);
    #(0.5);
    $display("reset event 3: rst_n at %0.3f ns, 0.5 ns after a core_clk edge", $realtime);
    pulse_reset(1'b1, 1'b0, RESET_NS);
    wait_link(5000.0);
  endtask

  task automatic test_mbist();
    longint start;
    longint cycles;
    status_model     = 1'b0;
    default_required = 1'b0;
    probe_chains();

    // March C- on every macro
    #(1000.0);
    bist_en    = 1'b1;
    bist_quiet = 1'b0;
    start      = core_cycle;
    fork
      begin
        repeat (40)
          @(posedge core_clk);
        bist_quiet = 1'b1;
      end
    join_none

    // input during the test is dropped
    fork
      send_range(0, 3000);
    join_none
    while (!scan_out[0] && core_cycle - start < 30000)
      @(posedge core_clk);
    cycles = core_cycle - start;
    $display("FIGURE bist_cycles %0d", cycles);
    if (!scan_out[0])
      fail("BIST done not shown");
    if (cycles < 10240 || cycles > 10600)
      fail($sformatf("BIST took %0d core cycles", cycles));
    if (scan_out[1])
      fail("BIST fail shown");
    if (scan_out[5:2] != 4'b0000)
      fail($sformatf("scan_out[5:2] = %04b during BIST", scan_out[5:2]));
    repeat (100)
      @(posedge core_clk);
    if (scan_out[1:0] != 2'b01)
      fail("BIST result not held");
    wait (bytes_sent >= 3000);
    end_stream();
    stop_march();
    if (!chains_found)
      test_stale_word();

    // functional again, buffers free
    bist_en    = 1'b0;
    bist_quiet = 1'b0;
    repeat (40)
      @(posedge core_clk);
    if (scan_out[4])
      fail("buffer busy after BIST");
    if (!scan_out[5])
      fail("link down after BIST");
    after_reset      = 1'b1;
    default_required = 1'b1;
    status_model     = 1'b1;
    stream_segments  = 1;
    run_stream();
    wait_delivered(3.0e6);
    status_model     = 1'b0;
    check_idle();

    if (!chains_found)
      test_window_skip();
    test_marches();
    test_scan_clocks(1'b1, 1'b1);
  endtask

  // ==========================================================================
  // March C- over stale words
  // ==========================================================================

  // scan_en idles every macro, so a march write skipped under it leaves the
  // word a block wrote there. Only a macro whose stale word differs from the
  // march data fails.

  // Core cycles from the bist_en edge to the first write of the march, and
  // from a read to its fail flag on scan_out
  localparam int MARCH_LEAD   = 4;
  localparam int FAIL_LAG     = 5;
  localparam int FAIL_MARGIN  = 3;
  localparam int MARCH_WORDS  = 1024;

  // Row 3 of a block in buffer 1 lies in macro 8 at words 0 to 22
  localparam int ROW_BYTES    = 182;
  localparam int STALE_ROW    = 3;
  localparam int STALE_WORDS  = 23;
  localparam int SKIP_WORDS   = 40;

  // Buffer words above the last one a block uses (row 207, word 22)
  localparam int UNUSED_FIRST = 975;
  localparam int UNUSED_LAST  = 1015;

  // Shifts that fill every chain of the layout's netlist, whose longest
  // chain holds 2,649 flops (route-11); fewer leave the probe's answer to the
  // flops' start state
  localparam int  PROBE_SHIFTS = 4000;
  localparam real SCAN_HALF    = 5.0;

  longint march_start  = 0;
  bit     chains_found = 1'b0;

  // The layout's netlist has scan chains, and there scan_en shifts every flop
  // instead of idling the macros, so the stale-word marches cannot run on
  // it. Ones shifted in show at scan_out only where chains exist. The DSP
  // side stays in reset, so that its flops cannot raise dsp_valid.
  task automatic probe_chains();
    dsp_rst_n       = 1'b0;
    reset_fall_time = $realtime;
    test_mode       = 1'b1;
    scan_en         = 1'b1;
    scan_in         = '1;
    repeat (PROBE_SHIFTS) begin
      #(SCAN_HALF);
      {scan_clk_a, scan_clk_b, scan_clk_c} = '1;
      #(SCAN_HALF);
      {scan_clk_a, scan_clk_b, scan_clk_c} = '0;
    end
    #(SCAN_HALF);
    chains_found = (scan_out != 6'b000000);
    scan_en      = 1'b0;
    scan_in      = '0;
    test_mode    = 1'b0;
    if (chains_found)
      $display("scan chains found (scan_out %06b): stale-word marches left out", scan_out);

    rst_n           = 1'b0;
    reset_fall_time = $realtime;
    #(RESET_NS);
    rst_n           = 1'b1;
    dsp_rst_n       = 1'b1;
    quiet_samples   = 3;
    wait_link(5000.0);
  endtask

  task automatic start_march();
    @(posedge core_clk);
    #(1.0);
    bist_en     = 1'b1;
    bist_quiet  = 1'b1;
    march_start = core_cycle;
  endtask

  task automatic stop_march();
    @(posedge core_clk);
    #(1.0);
    bist_en = 1'b0;
    repeat (20)
      @(posedge core_clk);
    bist_quiet = 1'b0;
  endtask

  task automatic wait_march(input longint cycles);
    while (core_cycle < march_start + cycles)
      @(posedge core_clk);
    #(1.0);
  endtask

  // The fail flag must be clear until the first stale read and set after the
  // last one, with the march still running
  task automatic expect_fail(input string what, input longint first_read, input longint last_read);
    wait_march(first_read + FAIL_LAG - FAIL_MARGIN);
    if (scan_out[1:0] != 2'b00)
      fail($sformatf("%s: scan_out[1:0] = %02b before the stale words are read", what, scan_out[1:0]));
    wait_march(last_read + FAIL_LAG + FAIL_MARGIN);
    if (scan_out[1:0] != 2'b10)
      fail($sformatf("%s: scan_out[1:0] = %02b after the stale words are read, expected 10", what,
                     scan_out[1:0]));
  endtask

  // reads of element 1 (up r0 w1)
  function automatic longint read_zero_cycle(input int address);
    return MARCH_LEAD + MARCH_WORDS + 2 * address;
  endfunction

  // Bytes outside the case files and the block bookkeeping
  task automatic drive_raw(input bit start, input logic [7:0] data);
    @(posedge fe_clk);
    #(drive_delay());
    fe_valid = 1'b1;
    fe_start = start;
    fe_erase = 1'b0;
    fe_data  = data;
    bytes_sent++;
  endtask

  // After a march every macro holds zeros. A block of zeros keeps buffer 0
  // busy, so the next block goes to buffer 1, and only its row 3 carries
  // data. The DSP side stays in reset, so that no readout writes the window.
  task automatic test_stale_word();
    string what;
    what = "stale word in macro 8";

    dsp_rst_n       = 1'b0;
    reset_fall_time = $realtime;
    drive_raw(1'b1, 8'hB5);
    repeat (BLOCK_BYTES)
      drive_raw(1'b0, 8'h00);
    drive_raw(1'b1, 8'hB5);
    for (int i = 0; i < (STALE_ROW + 1) * ROW_BYTES; i++)
      drive_raw(1'b0, (i < STALE_ROW * ROW_BYTES) ? 8'h00 : 8'($urandom_range(255, 1)));
    drive_idle(DRAIN_CYCLES);

    // scan_en rises with bist_en, so no functional write slips in either
    scan_en = 1'b1;
    start_march();
    wait_march(MARCH_LEAD + SKIP_WORDS);
    scan_en = 1'b0;
    expect_fail(what, read_zero_cycle(0), read_zero_cycle(STALE_WORDS - 1));
    stop_march();

    // The march cut into the decoding of the zero block. Without a reset the
    // next block came out with wrong bytes, so both resets clear it here.
    rst_n           = 1'b0;
    reset_fall_time = $realtime;
    #(RESET_NS);
    rst_n           = 1'b1;
    dsp_rst_n       = 1'b1;
    quiet_samples   = 3;
    expect_dropped  = 1'b0;
    expect_config   = 1'b0;
    wait_link(5000.0);
  endtask

  // Held over the first writes to words that no block uses, scan_en leaves
  // the buffers at the zeros of an earlier march and the window with its
  // sample data, so only the window fails.
  task automatic test_window_skip();
    string what;
    what = "stale words in the window";
    start_march();
    wait_march(MARCH_LEAD + UNUSED_FIRST);
    scan_en = 1'b1;
    wait_march(MARCH_LEAD + UNUSED_LAST);
    scan_en = 1'b0;
    expect_fail(what, read_zero_cycle(UNUSED_FIRST), read_zero_cycle(UNUSED_LAST));
    stop_march();
  endtask

  // ==========================================================================
  // Marches in mid-traffic
  // ==========================================================================

  // Each part starts a march at one point in the flow of the march case's
  // block and sends the same block again 200 core cycles after bist_en falls.
  // Block lost must show once the status returns, busy must read 0 until that
  // block is accepted, and the block must come out word for word with the
  // discontinuity bit. The outer-pass part runs first, on a fresh chip, so
  // that its block is decoded in buffer 0 and the block after it lands there.
  // The idle part marches with every block delivered, so there block lost
  // must stay clear and the next block carries the model's discontinuity bit.
  // The early part uses the case's second block and sends it again as soon
  // as the input path takes bytes after the march. The readout and pass-2
  // parts meet a block being read out, so the DSP holds a word as the march
  // starts, and only that word may leave during the march.

  // The front end runs at 100 MHz to keep the run short. The core takes a
  // byte per cycle, and a pass-1 correction (50 cycles) fits in a row (191
  // cycles), so in_fifo does not fill. BLOCK_GAP lets the previous block pass
  // to the outer decoder after the correction of row 207, so that the next
  // block acquires its buffer at its first byte.
  localparam real MARCH_FE_NS   = 10.0;
  localparam int  BLOCK_GAP     = 100;
  localparam int  FOLLOW_CYCLES = 200;
  localparam int  SHOWN_CYCLES  = 30;
  localparam int  MARCH_LIMIT   = 12000;
  localparam real FOLLOW_NS     = 2.0e6;

  // Aims in core cycles from the one in which the bench drives the last byte
  // of a row or of the block, measured on the release 1.3 RTL in the mbist
  // run at MARCH_FE_NS. bist_active rises 3 cycles after bist_en. The pass-1
  // corrections of rows 3, 40 and 207 run from 10 to 52 cycles after their
  // row's last byte, and the outer pass from 56 to 4,654 cycles after the
  // block's last byte. Pass 2 then runs to 6,225 beside the readout, whose
  // first header reaches the DSP port at 5,021 with the concealment hold at
  // a block's first entry (mbist run).
  localparam int  INGEST_ROW    = 3;
  localparam int  READOUT_ROW   = 40;
  localparam int  JOB_AIM       = 28;
  localparam int  OUTER_AIM     = 2000;

  // The pass-2 aim follows the first header of block 0, which the run
  // measures on the first block that no march meets. A change in the
  // decoders' timing moves the header and pass 2 alike. The header's delay
  // also depends on how fast the block's content fills the concealment
  // window, so every later block sent after a march must match the header
  // measured on a block of its own packet.
  localparam int  PASS2_AFTER_HEADER = 450;
  localparam int  FIRST_WORD_SLACK   = 12;

  // Readout and pass-2 parts: words taken before the DSP holds one, cycles
  // ahead of the pass-2 aim at which the DSP stops taking words, and cycles
  // it holds its word into the march
  localparam int  HOLD_WORD     = 200;
  localparam int  HOLD_LEAD     = 10;
  localparam int  HOLD_CYCLES   = 2000;

  // Arrival part: block bytes sent from this cycle of the march on
  localparam int  ARRIVAL_DELAY = 1000;
  localparam int  ARRIVAL_BYTES = 4000;

  // Early part: the case's second block, the march aim after the block's
  // row 0, and cycles from the bist_en fall to the next copy's type byte.
  // Its header reference comes from an unmarched copy on a fresh chip.
  localparam int  EARLY_PACKET    = 1;
  localparam int  EARLY_AIM       = 10;
  localparam int  EARLY_DELAY     = 10;

  string  march_parts      = "all";
  int     follow_sent      = -1;
  longint header_reference = -1;
  longint early_reference  = -1;

  function automatic bit march_selected(input string name);
    return march_parts == "all" || march_parts == name;
  endfunction

  task automatic raise_bist(input string what, input longint cycle, input bit quiet);
    if (core_cycle > cycle)
      fail($sformatf("%s: march aimed at cycle %0d, already at %0d", what, cycle, core_cycle));
    while (core_cycle < cycle)
      @(posedge core_clk);
    #(1.0);
    bist_en     = 1'b1;
    bist_quiet  = quiet;
    march_start = core_cycle;
  endtask

  // Blocks sent from index first on are lost, except the one at the DSP port
  task automatic drop_in_flight(input int first);
    for (int j = first; j < sent_count; j++) begin
      sent_required[j] = 1'b0;
      if (!(in_block && j == current_sent))
        sent_out[j] = -1;
    end
    expect_dropped = 1'b1;
  endtask

  // The block sent after the last march must be out. The first such block of
  // packet 0 sets the header reference, and every later one must match the
  // reference of its packet.
  task automatic check_follow(input string what);
    longint cycles;
    longint measured;
    if (follow_sent < 0)
      return;
    if (!sent_delivered[follow_sent]) begin
      fail($sformatf("%s: block %0d sent after the previous march not delivered", what, follow_sent));
      return;
    end
    cycles = sent_header_cycle[follow_sent] - sent_last_cycle[follow_sent];
    if (header_reference < 0 && sent_packet[follow_sent] != EARLY_PACKET) begin
      header_reference = cycles;
      $display("FIGURE march_header_cycles %0d", cycles);
      return;
    end
    measured = (sent_packet[follow_sent] == EARLY_PACKET) ? early_reference : header_reference;
    if (measured < 0) begin
      fail($sformatf("%s: no header reference before block %0d", what, follow_sent));
      return;
    end
    if (cycles < measured - FIRST_WORD_SLACK || cycles > measured + FIRST_WORD_SLACK)
      fail($sformatf("%s: first header %0d cycles after the last byte, %0d measured; the march aims need measuring again",
                     what, cycles, measured));
  endtask

  task automatic wait_follow(input string what);
    realtime start;
    start = $realtime;
    while (follow_sent >= 0 && !sent_delivered[follow_sent] && $realtime - start < FOLLOW_NS)
      @(posedge core_clk);
    check_follow(what);
  endtask

  // The march runs to its end and bist_en falls
  task automatic end_march(input string what, input bit lost, output longint fall);
    while (core_cycle < march_start + SHOWN_CYCLES)
      @(posedge core_clk);
    while (!scan_out[0] && core_cycle - march_start < MARCH_LIMIT)
      @(posedge core_clk);
    if (!scan_out[0])
      fail({what, ": BIST done not shown"});
    else if (scan_out[1])
      fail({what, ": BIST fail shown"});
    @(posedge core_clk);
    #(1.0);
    bist_en = 1'b0;
    fall    = core_cycle;
    if (lost)
      note_march();
    for (int b = 0; b < 6; b++)
      check_armed[b] = 1'b0;
  endtask

  // Busy must then read 0 up to the next block, and block lost must show
  // exactly when the march met a block.
  task automatic finish_march(input string what, input bit lost);
    longint fall;
    bit     lost_noted;
    end_march(what, lost, fall);

    while (core_cycle < fall + SHOWN_CYCLES)
      @(posedge core_clk);
    if (!status_shown())
      fail({what, ": status not shown after the march"});
    else if (lost && !scan_out[2])
      fail({what, ": block lost not shown after the march"});
    else if (!lost && scan_out[2])
      fail({what, ": block lost shown after a march on an idle chip"});
    else if (scan_out[5] != 1'b1)
      fail({what, ": link down after the march"});

    // block lost holds up to the next block, noted once
    lost_noted = !status_shown() || scan_out[2] != lost;
    while (core_cycle < fall + FOLLOW_CYCLES) begin
      if (scan_out[4])
        fail({what, ": busy set after the march"});
      if (status_shown() && scan_out[2] != lost && !lost_noted) begin
        fail({what, ": block lost changed before the next block"});
        lost_noted = 1'b1;
      end
      @(posedge core_clk);
    end
  endtask

  task automatic send_block();
    send_range(segment_first(0), segment_last(0));
    end_stream();
    drive_idle(BLOCK_GAP);
  endtask

  task automatic send_follow();
    follow_sent = sent_count;
    bist_quiet  = 1'b0;
    send_block();
  endtask

  // Sends the block until a march stops it in the pass-1 correction of the
  // given row. With held set, the DSP must hold a word of the block before.
  task automatic send_into_row(input string what, input int row, input bit held);
    int last;
    int copy;
    last = block_first[0] + (row + 1) * ROW_BYTES - 1;
    copy = sent_count;
    fork
      send_range(segment_first(0), segment_last(0));
      begin
        wait (open_sent == copy && driven_index >= last);
        check_follow(what);
        if (held && !(dsp_valid && !dsp_ready && in_block && current_sent == copy - 1))
          fail({what, ": no word of the block held at the DSP port as the march starts"});
        raise_bist(what, driven_cycle + JOB_AIM, !held);
        stream_abort = 0;
      end
    join
    end_stream();
    drop_in_flight(held ? copy - 1 : copy);
  endtask

  // A block arrives while a march runs on an idle chip
  task automatic march_arrival();
    wait_follow("arrival");
    raise_bist("arrival", core_cycle + 1, 1'b1);
    while (core_cycle < march_start + ARRIVAL_DELAY)
      @(posedge core_clk);
    send_range(0, ARRIVAL_BYTES);
    end_stream();
    if (scan_out[0])
      fail("arrival: the march ended before the block's last byte");
    finish_march("arrival", 1'b1);
    send_follow();
  endtask

  // Within ingest, during the correction of row 3
  task automatic march_ingest();
    wait_follow("ingest");
    send_into_row("ingest", INGEST_ROW, 1'b0);
    finish_march("ingest", 1'b1);
    send_follow();
  endtask

  // Whole block in, aimed at a point after its last byte
  task automatic march_after_block(input string what, input int aim);
    int copy;
    copy = sent_count;
    send_range(segment_first(0), segment_last(0));
    end_stream();
    check_follow(what);
    raise_bist(what, sent_last_cycle[copy] + aim, 1'b1);
    drop_in_flight(copy);
    finish_march(what, 1'b1);
    send_follow();
  endtask

  // The DSP takes its held word, and the stream must then stop: exactly that
  // word leaves during the march
  task automatic release_held(input string what);
    realtime limit;
    int      taken;
    repeat (HOLD_CYCLES)
      @(posedge core_clk);
    if (!dsp_valid)
      fail({what, ": held word withdrawn during the march"});
    taken      = words_taken;
    ready_mode = READY_ALWAYS;
    limit      = $realtime + 10.0 * dsp_period;
    while (dsp_valid && $realtime < limit)
      @(dsp_sample);
    if (dsp_valid)
      fail({what, ": the stream goes on during the march"});
    else if (words_taken != taken + 1)
      fail($sformatf("%s: %0d words taken after the held one was released, expected 1", what,
                     words_taken - taken));
    @(dsp_sample);
    bist_quiet = 1'b1;
  endtask

  // Pass 2 runs beside the readout of the same block, so the DSP holds a word
  // of it as the march starts
  task automatic march_pass2();
    int     copy;
    longint aim;
    copy = sent_count;
    send_range(segment_first(0), segment_last(0));
    end_stream();
    check_follow("pass2");
    aim = sent_last_cycle[copy] + header_reference + PASS2_AFTER_HEADER;
    while (core_cycle < aim - HOLD_LEAD)
      @(posedge core_clk);
    ready_mode = READY_STALL;
    raise_bist("pass2", aim, 1'b0);
    if (!(dsp_valid && in_block && current_sent == copy))
      fail("pass2: no word of the block held at the DSP port as the march starts");
    drop_in_flight(copy);
    release_held("pass2");
    finish_march("pass2", 1'b1);
    send_follow();
  endtask

  // The DSP holds a word of the block being read out while the next copy
  // arrives. The march starts in that copy's correction of row 40, and the
  // held word must stay until the DSP takes it.
  int hold_sent = -1;

  always @(dsp_sample)
    if (hold_sent >= 0 && in_block && current_sent == hold_sent && word_index >= HOLD_WORD) begin
      ready_mode = READY_STALL;
      hold_sent  = -1;
    end

  task automatic march_readout();
    hold_sent = sent_count;
    send_block();
    send_into_row("readout", READOUT_ROW, 1'b1);
    release_held("readout");
    finish_march("readout", 1'b1);
    send_follow();
  endtask

  // Every block out and taken, both buffers free and no byte on the way. Run
  // alone, the part first sends a block of its own.
  task automatic march_idle();
    realtime limit;
    if (follow_sent < 0)
      send_block();
    wait_follow("idle");
    wait_delivered(FOLLOW_NS);

    limit = $realtime + FOLLOW_NS;
    while ((scan_out[4] || in_block || dsp_valid || release_queue.size() != 0) && $realtime < limit)
      @(posedge core_clk);
    if (!status_shown())
      fail("idle: status not shown before the march");
    else if (scan_out[4])
      fail("idle: busy set with every block delivered");
    else if (scan_out[2])
      fail("idle: block lost shown before the march");
    if (in_block || dsp_valid || release_queue.size() != 0 || fe_valid)
      fail("idle: a block still in flight before the march");

    raise_bist("idle", core_cycle + 1, 1'b1);
    finish_march("idle", 1'b0);
    send_follow();
  endtask

  // A march meets the pass-1 job of row 0 in buffer 0, and the block is sent
  // again as soon as the input path takes bytes after it. The march must
  // clear the job. A job left waiting would run when bist_en falls and write
  // its ten corrections about 50 cycles later, over words 0 and 1 of the new
  // copy (written 25 and 33 cycles after the fall), whose columns 0 to 9 are
  // at the outer code's capacity. Row 0's job waits from 7 to 19 cycles
  // after the bench drives the row's last byte, and the march flag rises 3
  // cycles after bist_en.
  task automatic march_early();
    int     copy;
    int     last;
    longint fall;
    wait_follow("early");
    copy = sent_count;
    last = block_first[EARLY_PACKET] + ROW_BYTES;
    fork
      send_range(segment_first(EARLY_PACKET), segment_last(EARLY_PACKET));
      begin
        wait (open_sent == copy && driven_index >= last);
        raise_bist("early", driven_cycle + EARLY_AIM, 1'b1);
        stream_abort = 0;
      end
    join
    end_stream();
    drop_in_flight(copy);
    end_march("early", 1'b1, fall);

    while (core_cycle < fall + EARLY_DELAY)
      @(posedge core_clk);
    follow_sent = sent_count;
    bist_quiet  = 1'b0;
    send_range(segment_first(EARLY_PACKET), segment_last(EARLY_PACKET));
    end_stream();
    drive_idle(BLOCK_GAP);
  endtask

  // Fresh chip with the march case
  task automatic march_setup();
    load_case("march");
    reset_chip();
    status_model     = 1'b1;
    default_required = 1'b1;
    after_reset      = 1'b1;
    expect_dropped   = 1'b0;
    expect_config    = 1'b0;
    ready_mode       = READY_ALWAYS;
    fe_period        = MARCH_FE_NS;
    dsp_period       = FAST_DSP_NS;
    follow_sent      = -1;
    header_reference = -1;
  endtask

  task automatic march_teardown();
    wait_follow("last march");
    wait_delivered(3.0e6);
    check_idle();
    fe_period  = fe_nominal;
    dsp_period = dsp_nominal;
  endtask

  // Header reference from a block of its own
  task automatic march_reference();
    send_follow();
    wait_follow("reference");
  endtask

  // Unmarched block of the loaded case, up to its first header. The chip is
  // then reset, so that the rest of the block is not waited for.
  task automatic measure_header(input string what, input int packet, output longint cycles);
    int      copy;
    realtime start;
    copy       = sent_count;
    cycles     = -1;
    bist_quiet = 1'b0;
    send_range(segment_first(packet), segment_last(packet));
    end_stream();
    start = $realtime;
    while (sent_header_cycle[copy] < 0 && $realtime - start < FOLLOW_NS)
      @(posedge core_clk);
    if (sent_header_cycle[copy] < 0 || sent_last_cycle[copy] < 0)
      fail($sformatf("%s: no header of reference block %0d", what, copy));
    else
      cycles = sent_header_cycle[copy] - sent_last_cycle[copy];
    $display("FIGURE %s_header_cycles %0d", what, cycles);
    reset_chip();
    sent_out[copy] = -1;
  endtask

  task automatic test_marches();
    if (!(march_parts inside {"all", "outer", "ingest", "arrival", "pass1", "pass2", "readout", "idle",
                              "early"})) begin
      fail({"unknown march part ", march_parts});
      return;
    end
    early_reference = -1;
    if (march_selected("early")) begin
      march_setup();
      measure_header("early", EARLY_PACKET, early_reference);
    end
    march_setup();
    if (!march_selected("outer"))
      march_reference();

    if (march_selected("outer"))
      march_after_block("outer", OUTER_AIM);
    if (march_selected("ingest"))
      march_ingest();
    if (march_selected("arrival"))
      march_arrival();
    if (march_selected("pass1"))
      march_after_block("pass1", JOB_AIM);
    if (march_selected("pass2"))
      march_pass2();
    if (march_selected("readout"))
      march_readout();
    if (march_selected("idle"))
      march_idle();
    if (march_selected("early"))
      march_early();
    march_teardown();
  endtask

  // ==========================================================================
  // Capture with the scan clocks apart
  // ==========================================================================

  // In capture each group runs on its own scan clock: group a holds ingest
  // and the inner decoder, group b the buffers and the outer decoder. These
  // runs need the RTL's groups, so they are left out where chains exist.

  // The outer pass takes about 4,650 cycles. Pulses of all three clocks cover
  // its first 4,200, and rounds of one such pulse and a row read on scan_clk_a
  // alone cover the rest and the first pass-2 request. The quiet time after
  // capture runs with the DSP at FAST_DSP_NS and exceeds the release of a
  // block that missed the stall, at most about 17,500 cycles after capture
  // (release 1.3 RTL, capture_stall run without the rounds).
  localparam int SETTLE_PULSES  = 4200;
  localparam int CAPTURE_ROUNDS = 900;
  localparam int ROW_PULSES     = 26;
  localparam int STALL_CYCLES   = 22000;

  // Short pulses, because the functional clocks keep running unselected and
  // their edges cost simulation time
  localparam real CAPTURE_HALF  = 1.0;

  // Pass 2 takes row 31 of the scan_enable block 4,672 pulses after its last
  // byte and searches from 13 to 38 pulses after that. Row 0 of the next block
  // ends 8 pulses after the take, and a byte takes 6 pulses from the pins to
  // pass 1. A change in the decoders' timing moves these, and the scan_en pulse
  // would then miss the search without a visible effect. Block 1's first header
  // after its last byte, counted in pulses and then core cycles, moves with
  // them, so the run checks it instead, against the header of a functional
  // copy of block 1 sent at MARCH_FE_NS just before. The count in capture
  // comes HEADER_LEAD cycles after that copy's header (5,001 against 4,978,
  // mbist run on the RTL with the concealment hold at a block's first entry).
  localparam int PASS2_TAKE     = 4672;
  localparam int ROW_END_AFTER  = 8;
  localparam int BYTE_PULSES    = 6;
  localparam int SEARCH_MIDDLE  = 25;
  localparam int STARTED_BYTES  = 7;
  localparam int HEADER_LEAD    = 23;
  localparam int HEADER_SLACK   = 4;

  int     scan_count     = 0;
  longint scan_reference = -1;

  task automatic scan_pulse(input bit a, input bit b, input bit c);
    #(CAPTURE_HALF);
    scan_count++;
    {scan_clk_a, scan_clk_b, scan_clk_c} = {a, b, c};
    #(CAPTURE_HALF);
    {scan_clk_a, scan_clk_b, scan_clk_c} = 3'b000;
  endtask

  // The clock muxes switch while every functional clock is low
  task automatic set_test_mode(input bit value);
    wait (!core_clk && !fe_clk && !dsp_clk);
    test_mode = value;
  endtask

  // Case bytes [first, last), one at each pulse of all three scan clocks
  task automatic scan_send(input int first, input int last);
    for (int i = first; i < last; i++) begin
      fe_valid = 1'b1;
      fe_start = in_bytes[i][9];
      fe_erase = in_bytes[i][8];
      fe_data  = in_bytes[i][7:0];
      note_byte(i);
      bytes_sent++;
      scan_pulse(1'b1, 1'b1, 1'b1);
    end
    fe_valid = 1'b0;
  endtask

  task automatic reset_chip();
    pulse_reset(1'b1, 1'b1, RESET_NS);
    wait_link(5000.0);
  endtask

  // After each pulse of all three clocks, scan_clk_a alone runs a row read.
  // The first pass-2 row is then read at edges that the buffers never see, no
  // read data returns, and pass 2 waits until the chip is reset. The readout
  // runs beside pass 2, so the sectors that pass 2 has passed can leave and
  // are checked word for word, but the block must not be released.
  task automatic test_capture_stall();
    longint quiet_end;
    bit     done;
    int     stalled;

    status_model     = 1'b0;
    default_required = 1'b0;
    ready_mode       = READY_STALL;
    stalled          = sent_count;
    set_test_mode(1'b1);
    scan_send(0, block_first[0] + PACKET_BYTES);
    repeat (SETTLE_PULSES)
      scan_pulse(1'b1, 1'b1, 1'b1);
    repeat (CAPTURE_ROUNDS) begin
      scan_pulse(1'b1, 1'b1, 1'b1);
      repeat (ROW_PULSES)
        scan_pulse(1'b1, 1'b0, 1'b0);
    end
    set_test_mode(1'b0);
    ready_mode = READY_ALWAYS;
    dsp_period = FAST_DSP_NS;

    // busy and no release
    quiet_end = core_cycle + STALL_CYCLES;
    done      = scan_out[0];
    while (core_cycle < quiet_end && scan_out[0] == done && !sent_delivered[stalled])
      @(posedge core_clk);
    if (scan_out[4] != 1'b1 || scan_out[0] != done)
      fail($sformatf("capture stall: scan_out = %06b, expected busy and no release", scan_out));
    else if (sent_delivered[stalled])
      fail("capture stall: the block left whole after pass-2 reads that the buffers missed");
    dsp_period = dsp_nominal;

    // the reset loses the block, which a later copy must not be taken for
    reset_chip();
    sent_out[stalled] = -1;
    check_idle();
  endtask

  // Block 1 holds pass-2 rows whose search runs over every position and finds
  // no root. While pass 2 searches the first of them, row 0 of block 2 waits
  // for the decoder and row 1 has its first seven bytes in. One scan_clk_a
  // pulse with scan_en high then reloads the waiting job from row 1 of block
  // 2, which fails and marks that row. Block 2 is cut short, and block 1 must
  // come out as the model gives it.
  task automatic test_scan_enable();
    int     second;
    int     started;
    int     last;
    int     first_sent;
    int     pulses;
    longint resumed;
    longint cycles;
    longint measured;

    second     = block_first[0] + PACKET_BYTES;
    first_sent = sent_count;
    started = second + 1 + ROW_BYTES + STARTED_BYTES;
    status_model     = 1'b1;
    default_required = 1'b1;
    ready_mode       = READY_STALL;
    set_test_mode(1'b1);
    scan_send(0, second);
    last = scan_count;
    while (scan_count < last + PASS2_TAKE + ROW_END_AFTER - BYTE_PULSES - 1 - ROW_BYTES)
      scan_pulse(1'b1, 1'b1, 1'b1);
    scan_send(second, started);
    while (scan_count < last + PASS2_TAKE + SEARCH_MIDDLE - 1)
      scan_pulse(1'b1, 1'b1, 1'b1);
    scan_en = 1'b1;
    scan_pulse(1'b1, 1'b0, 1'b0);
    scan_en = 1'b0;
    scan_pulse(1'b1, 1'b1, 1'b1);
    pulses = scan_count - last;
    set_test_mode(1'b0);
    resumed = core_cycle;

    // The DSP runs fast to keep the run short
    ready_mode = READY_ALWAYS;
    dsp_period = FAST_DSP_NS;
    test_stream_from(started);
    dsp_period = dsp_nominal;

    // block 1's first header, counted in capture pulses and then core cycles
    cycles   = pulses + sent_header_cycle[first_sent] - resumed;
    measured = scan_reference + HEADER_LEAD;
    if (scan_reference < 0)
      fail("scan enable: no header reference");
    else if (cycles < measured - HEADER_SLACK || cycles > measured + HEADER_SLACK)
      fail($sformatf("scan enable: first header %0d cycles after the last byte, %0d measured; PASS2_TAKE and the counts after it need measuring again",
                     cycles, measured));
  endtask

  // Block 1 sent in functional mode, for the header reference
  task automatic scan_enable_reference();
    status_model     = 1'b1;
    default_required = 1'b1;
    ready_mode       = READY_ALWAYS;
    fe_period        = MARCH_FE_NS;
    dsp_period       = FAST_DSP_NS;
    measure_header("scan", 0, scan_reference);
    fe_period        = fe_nominal;
    dsp_period       = dsp_nominal;
  endtask

  // Both parts on a fresh chip, with the scan_enable case
  task automatic test_scan_clocks(input bit stall, input bit enable);
    if (chains_found) begin
      $display("scan chains found: capture runs with the scan clocks apart left out");
      return;
    end
    load_case("scan_enable");
    if (stall) begin
      reset_chip();
      test_capture_stall();
    end
    if (enable) begin
      reset_chip();
      scan_enable_reference();
      test_scan_enable();
    end
  endtask

  // ==========================================================================
  // Full rate, configuration tail, DSP resets and DSP rate
  // ==========================================================================

  // A part waits this long for its last block after the last byte
  localparam real PART_WAIT_NS    = 1.0e6;

  // dsp_rst_n runs: core cycles with dsp_ready low after the second block's
  // last byte, words of block 0 taken before the reset, the reset's delay
  // after block 0's release, and the words that must then still be on their
  // way for the window to hold some
  localparam int  WAITING_CYCLES  = 12000;
  localparam int  WAITING_WORDS   = 1000;
  localparam real RELEASED_NS     = 3000.0;
  localparam int  RELEASED_LEFT   = 64;
  localparam real DSP_RESET_PHASE = 5.0;

  // Idle fe_clk cycles between blocks that hide a slow hand-over
  localparam int  HAND_OVER_GAP   = 20;

  // Blocks of the part passed over at the DSP port
  task automatic check_passed_over();
    for (int j = 0; j < sent_count; j++)
      if (sent_required[j] && sent_skipped[j])
        fail($sformatf("block %0d (packet %0d) not delivered", j, sent_packet[j]));
  endtask

  task automatic finish_part();
    wait_delivered(PART_WAIT_NS);
    check_passed_over();
    check_idle();
    for (int j = 0; j < sent_count; j++)
      if (sent_delivered[j] && !sent_released[j])
        fail($sformatf("block %0d delivered without a release toggle", j));
    if (stream_gaps > 0)
      fail($sformatf("%0d dsp_clk cycles without a word inside blocks with dsp_ready high", stream_gaps));
  endtask

  // Block lost must rise once the core has cleared the DSP side
  task automatic wait_lost(input string what);
    longint start;
    start = core_cycle;
    while (!(status_shown() && scan_out[2]) && core_cycle - start < CLEAR_DELAY)
      @(posedge core_clk);
    if (!(status_shown() && scan_out[2]))
      fail({what, ": scan_out[2] block lost not set"});
    expect_dropped = 1'b1;
  endtask

  // Block B's type byte follows the last byte of block A, whose row 207
  // pass 1 corrects
  task automatic test_full_rate();
    watch_lost = 1'b1;
    send_range(0, in_count);
    end_stream();
    finish_part();
  endtask

  // A packet-less byte 100 idle cycles after a configuration packet, then the
  // block 100 idle cycles later
  task automatic test_config_stray();
    int stray;
    stray = block_first[0] - 1;
    if (block_count != 1 || stray != 5 || in_bytes[stray][9] || in_bytes[0][9:0] != 10'h2C3)
      fail("config_stray: case layout");
    watch_lost   = 1'b1;
    watch_config = 1'b1;
    send_range(0, stray);
    drive_idle(100);
    send_range(stray, stray + 1);
    drive_idle(100);
    send_range(stray + 1, in_count);
    end_stream();
    finish_part();
  endtask

  // Both blocks decoded with dsp_ready low, then dsp_rst_n while block 0 is
  // read out. Block 1 must follow whole with the discontinuity bit.
  task automatic test_dsp_reset_waiting();
    int first;
    first = 0;
    ready_mode      = READY_STALL;
    stream_segments = 2;
    run_stream();
    while (core_cycle < sent_last_cycle[first + 1] + WAITING_CYCLES)
      @(posedge core_clk);
    if (!(status_shown() && scan_out[4]))
      fail("dsp_reset_waiting: busy not set with both blocks in");

    ready_mode = READY_ALWAYS;
    wait (in_block && current_sent == first && word_index >= WAITING_WORDS);
    @(posedge dsp_clk);
    #(DSP_RESET_PHASE);
    $display("dsp_rst_n at %0.3f ns, block %0d word %0d", $realtime, current_sent, word_index);
    sent_required[first]    = 1'b0;
    sent_checked[first + 1] = 1'b1;
    pulse_reset(1'b0, 1'b1, RESET_NS);
    expect_gap_bit = 1'b1;
    wait_link(5000.0);
    wait_lost("dsp_reset_waiting");
    finish_part();
  endtask

  // dsp_rst_n shortly after block 0's release, with its last words still
  // on their way, while block 1 arrives
  task automatic test_dsp_reset_window();
    int      first;
    realtime limit;
    first           = 0;
    stream_segments = 2;
    fork
      run_stream();
    join_none

    wait (sent_count > first && sent_released[first]);
    #(RELEASED_NS);
    @(posedge dsp_clk);
    #(DSP_RESET_PHASE);
    $display("dsp_rst_n at %0.3f ns, block %0d word %0d", $realtime, current_sent, word_index);
    if (!(in_block && current_sent == first && word_index <= BLOCK_WORDS - RELEASED_LEFT))
      fail($sformatf("dsp_reset_window: block %0d at word %0d as dsp_rst_n falls, %0d words left expected",
                     first, word_index, RELEASED_LEFT));
    sent_required[first]    = 1'b0;
    sent_checked[first + 1] = 1'b1;
    pulse_reset(1'b0, 1'b1, RESET_NS);
    expect_gap_bit = 1'b1;
    wait_link(5000.0);
    wait_lost("dsp_reset_window");

    limit = $realtime + 2.0e6;
    while (stream_busy && $realtime < limit)
      @(posedge core_clk);
    finish_part();
  endtask

  // Pass 2 runs on every row of a DSD block
  task automatic test_pass2_budget();
    watch_lost   = 1'b1;
    check_budget = 1'b1;
    send_range(0, in_count);
    end_stream();
    finish_part();
  endtask

  // 408 short runs interpolated in one LPCM block
  task automatic test_conceal_rate();
    watch_lost   = 1'b1;
    check_stream = 1'b1;
    send_range(0, in_count);
    end_stream();
    finish_part();
  endtask

  // Three mono blocks at the full input rate, with 15 of every 16 samples
  // interpolated. Every last row fails pass 1, so a few idle cycles go
  // before each type byte to keep the full_rate hand-over out of this run.
  task automatic test_conceal_budget();
    watch_lost       = 1'b1;
    check_stream     = 1'b1;
    check_budget     = 1'b1;
    gap_before_start = HAND_OVER_GAP;
    send_range(0, in_count);
    end_stream();
    finish_part();
  endtask

  // ==========================================================================
  // Parts
  // ==========================================================================

  // A run lists its parts with commas. Each part after the first starts from
  // both resets, with the bench's settings back at their start values.
  string part_names [$];
  bit    part_closed = 1'b0;

  task automatic split_names(input string text);
    int first;
    first = 0;
    for (int i = 0; i <= text.len(); i++)
      if (i == text.len() || text[i] == ",") begin
        part_names.push_back(text.substr(first, i - 1));
        first = i + 1;
      end
  endtask

  function automatic bit fresh_part(input string name);
    return name inside {"full_rate", "config_stray", "dsp_reset_waiting", "dsp_reset_window",
                        "pass2_budget", "conceal_rate", "conceal_budget"};
  endfunction

  task automatic clear_state();
    sent_count       = 0;
    next_sent        = 0;
    words_taken      = 0;
    in_block         = 1'b0;
    after_reset      = 1'b0;
    expect_gap_bit   = 1'b0;
    outside_noted    = 1'b0;
    last_drop_cycle  = -1;
    release_queue.delete();
    release_ignore   = 1'b0;
    status_model     = 1'b1;
    default_required = 1'b1;
    expect_dropped   = 1'b0;
    expect_config    = 1'b0;
    for (int b = 0; b < 6; b++)
      check_armed[b] = 1'b0;
    check_uncorrectable = 1'b0;
    packet_type      = -1;
    open_sent        = -1;
    gap_before_start = 0;
    gap_after_start  = 0;
    stream_abort     = -1;
    mark_required    = 1'b0;
    marked_sent      = -1;
    stream_next      = 0;
    stream_segments  = 0;
    ready_mode       = READY_ALWAYS;
    ready_percent    = 50;
    watch_lost       = 1'b0;
    watch_config     = 1'b0;
    check_stream     = 1'b0;
    check_budget     = 1'b0;
    lost_noted       = 1'b0;
    config_noted     = 1'b0;
    stream_gaps      = 0;
    blocks_started   = 0;
    blocks_delivered = 0;
    blocks_skipped   = 0;
    blocks_abandoned = 0;
    word_errors      = 0;
    releases         = 0;
    status_checks    = 0;
    uncorrectable_checks = 0;
    max_block_cycles = 0;
  endtask

  task automatic close_part();
    if (part_closed)
      return;
    part_closed = 1'b1;
    if (part_names.size() < 2)
      return;
    print_summary();
    if (errors == part_errors)
      $display("part %s: PASS", test_name);
    else
      $display("part %s: FAIL, %0d errors", test_name, errors - part_errors);
    part_errors = errors;
  endtask

  task automatic run_part(input string name);
    case (name)
      "workload":      test_workload();
      "ready_toggle":  test_ready_toggle();
      "backpressure":  test_backpressure();
      "resets":        test_resets();
      "mbist":         test_mbist();
      "march":         test_marches();
      "capture_stall", "scan_enable": begin
        probe_chains();
        test_scan_clocks(name == "capture_stall", name == "scan_enable");
      end
      // A packet's status shows between the next type byte and the fields after it
      "config_errors": begin
        gap_before_start = 300;
        gap_after_start  = 300;
        ready_mode       = READY_BURSTS;
        test_stream();
      end
      "cut_short":     test_cut_short();
      "formats":       test_formats();
      "edc", "passthrough", "capacity":
        test_stream();
      "full_rate":         test_full_rate();
      "config_stray":      test_config_stray();
      "dsp_reset_waiting": test_dsp_reset_waiting();
      "dsp_reset_window":  test_dsp_reset_window();
      "pass2_budget":      test_pass2_budget();
      "conceal_rate":      test_conceal_rate();
      "conceal_budget":    test_conceal_budget();
      default:
        fail({"unknown run ", name});
    endcase
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    real value;
    real fe_setting;
    real dsp_setting;
    bit  dsp_given;

    // settings
    void'($value$plusargs("test=%s", run_name));
    split_names(run_name);
    void'($value$plusargs("seed=%d", seed));
    if ($value$plusargs("period_ns=%f", value))
      core_period = value;
    if ($value$plusargs("fe_ns=%f", value))
      fe_period = value;
    fe_setting = fe_period;
    dsp_given  = $value$plusargs("dsp_ns=%f", dsp_setting);
    void'($urandom(seed));
    fe_phase  = 1.0 + real'($urandom_range(17000)) / 1000.0;
    dsp_phase = 1.0 + real'($urandom_range(37000)) / 1000.0;
    for (int b = 0; b < 6; b++) begin
      check_armed[b] = 1'b0;
      check_value[b] = 1'b0;
      check_cycle[b] = 0;
    end

    foreach (part_names[p]) begin
      test_name = part_names[p];
      fe_period = fe_setting;
      case (test_name)
        "edc", "capacity", "config_errors", "cut_short": dsp_period = 25.0;
        default:                                         dsp_period = 40.0;
      endcase
      if (dsp_given)
        dsp_period = dsp_setting;
      fe_nominal  = fe_period;
      dsp_nominal = dsp_period;

      case (test_name)
        "backpressure", "mbist":                 case_name = "workload";
        "march":                                 case_name = "march";
        "ready_toggle":                          case_name = "conceal";
        "resets", "dsp_reset_waiting",
        "dsp_reset_window":                      case_name = "resets_stream";
        "capture_stall":                         case_name = "scan_enable";
        default:                                 case_name = test_name;
      endcase
      if (part_names.size() == 1)
        void'($value$plusargs("case=%s", case_name));
      void'($value$plusargs("march=%s", march_parts));
      $display("run %s, case %s, seed %0d, periods %0.3f / %0.3f / %0.3f ns",
               test_name, case_name, seed, core_period, fe_period, dsp_period);

      load_case(case_name);
      deadline = $realtime + 1.5e6 * real'(block_count + 4) + 4.0e6;
      part_closed = 1'b0;
      part_start  = $realtime;
      if (p == 0) begin
        fork
          run_core_clock();
          run_fe_clock();
          run_dsp_clock();
          run_ready();
          run_watchdog();
        join_none
        chip_reset((test_name == "resets" || fresh_part(test_name)) ? RESET_NS : 200.0);
      end
      else begin
        reset_chip();
        clear_state();
      end
      run_part(test_name);
      close_part();
    end
    finish_run();
  end

endmodule
