// ----------------------------------------------------------------------------
// conceal.sv   Sample concealment and DSP word packing
// ----------------------------------------------------------------------------

module conceal
  import mantis_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,

  // window read port
  output logic        win_re,
  output logic [9:0]  win_raddr,
  input  logic [31:0] win_rdata,
  input  logic [10:0] win_write_ptr,
  output logic [10:0] win_retire_ptr,

  // out_fifo
  output logic        of_valid,
  input  logic        of_ready,
  output logic [33:0] of_data
);

  localparam int CHANNELS = 6;
  localparam int RETURN_DEPTH = 4;

  localparam logic [1:0] MODE_INTERP = 2'd1;
  localparam logic [1:0] MODE_MUTE   = 2'd2;

  localparam logic [1:0] CLASS_CLEAN    = 2'd0;
  localparam logic [1:0] CLASS_FLAGGED  = 2'd1;
  localparam logic [1:0] CLASS_REPLACED = 2'd2;

  // ==========================================================================
  // Window reads
  // ==========================================================================

  logic [10:0] read_ptr;
  logic [1:0]  main_inflight;
  logic        main_read;
  logic        scan_read;
  logic [9:0]  scan_addr;
  logic        tag1_valid;
  logic        tag1_scan;
  logic        tag2_valid;
  logic        tag2_scan;
  logic        main_return;
  logic        scan_return;

  logic [31:0] return_entry [RETURN_DEPTH];
  logic [1:0]  return_head;
  logic [1:0]  return_tail;
  logic [2:0]  return_count;
  logic        return_clk;
  logic        head_valid;
  logic [31:0] head;
  logic        consume;

  // the search has the port while it runs
  assign main_inflight = 2'(tag1_valid && !tag1_scan) + 2'(tag2_valid && !tag2_scan);
  assign main_read = !scan_read && !clear && read_ptr != win_write_ptr
                  && 3'(return_count) + 3'(main_inflight) < 3'(RETURN_DEPTH);

  assign win_re = main_read || (scan_read && !clear);
  assign win_raddr = scan_read ? scan_addr : read_ptr[9:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_ptr <= '0;
      tag1_valid <= 1'b0;
      tag1_scan <= 1'b0;
      tag2_valid <= 1'b0;
      tag2_scan <= 1'b0;
    end else if (clear) begin
      read_ptr <= '0;
      tag1_valid <= 1'b0;
      tag2_valid <= 1'b0;
    end else begin
      read_ptr <= read_ptr + 11'(main_read);
      tag1_valid <= win_re;
      tag1_scan <= scan_read;
      tag2_valid <= tag1_valid;
      tag2_scan <= tag1_scan;
    end
  end

  assign main_return = tag2_valid && !tag2_scan;
  assign scan_return = tag2_valid && tag2_scan;

  // return buffer
  mantis_clock_gate u_return_gate (
    .clk_in      (clk),
    .enable      (main_return),
    .test_enable (scan_en),
    .clk_out     (return_clk)
  );

  always_ff @(posedge return_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < RETURN_DEPTH; i++)
        return_entry[i] <= '0;
    end else begin
      return_entry[return_tail] <= win_rdata;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_head <= '0;
      return_tail <= '0;
      return_count <= '0;
      win_retire_ptr <= '0;
    end else if (clear) begin
      return_head <= '0;
      return_tail <= '0;
      return_count <= '0;
      win_retire_ptr <= '0;
    end else begin
      return_tail <= return_tail + 2'(main_return);
      return_head <= return_head + 2'(consume);
      return_count <= return_count + 3'(main_return) - 3'(consume);
      win_retire_ptr <= win_retire_ptr + 11'(consume);
    end
  end

  assign head_valid = return_count != 3'd0;
  assign head = return_entry[return_head];

  // ==========================================================================
  // Entry decode
  // ==========================================================================

  logic        advance;
  logic [1:0]  block_kind;
  logic [2:0]  last_channel;
  logic [1:0]  block_width;
  logic [3:0]  block_limit;
  logic [15:0] header_high;

  logic [2:0]  head_kind;
  logic [2:0]  head_channel;
  logic        head_flag;
  logic        lpcm;
  logic        wide;
  logic [23:0] keep_mask;

  logic        block_mark;
  logic        sample_pass;
  logic        sample_interp;
  logic        sample_mute_new;
  logic        run_wait;
  logic        scan_start;
  logic        scan_busy;
  logic        scan_done;
  logic        scan_found;
  logic [2:0]  scan_channel;
  logic [23:0] scan_value;
  logic [3:0]  scan_length;

  logic [23:0] previous       [CHANNELS];
  logic        previous_valid [CHANNELS];
  logic [1:0]  mode           [CHANNELS];
  logic [23:0] next           [CHANNELS];
  logic [3:0]  run_length     [CHANNELS];
  logic [3:0]  run_index      [CHANNELS];

  logic [23:0] head_previous;
  logic        head_previous_valid;
  logic [1:0]  head_mode;
  logic [23:0] head_next;
  logic [3:0]  head_length;
  logic [3:0]  head_index;

  assign head_kind = head[31:29];
  assign head_channel = head[27:25];
  assign head_flag = head[24];
  assign lpcm = block_kind == KIND_LPCM;
  assign wide = block_width != 2'd0;
  assign keep_mask = block_width == 2'd1 ? 24'hFFFFF0 : 24'hFFFFFF;

  always_comb begin
    head_previous = previous[0];
    head_previous_valid = previous_valid[0];
    head_mode = mode[0];
    head_next = next[0];
    head_length = run_length[0];
    head_index = run_index[0];
    for (int c = 1; c < CHANNELS; c++) begin
      if (head_channel == 3'(c)) begin
        head_previous = previous[c];
        head_previous_valid = previous_valid[c];
        head_mode = mode[c];
        head_next = next[c];
        head_length = run_length[c];
        head_index = run_index[c];
      end
    end
  end

  // sample decisions
  always_comb begin
    sample_interp = 1'b0;
    sample_mute_new = 1'b0;
    run_wait = 1'b0;
    if (head_valid && head_kind == ENTRY_SAMPLE && head_flag) begin
      if (head_mode == MODE_INTERP) begin
        sample_interp = 1'b1;
      end else if (head_mode != MODE_MUTE) begin
        if (block_limit == 4'd0 || !head_previous_valid)
          sample_mute_new = 1'b1;
        else
          run_wait = 1'b1;
      end
    end
  end

  assign sample_pass = head_valid && head_kind == ENTRY_SAMPLE && !head_flag;
  assign scan_start = run_wait && !scan_busy;

  // a run start waits here for the search
  assign consume = advance && head_valid && !run_wait;

  assign block_mark = consume && (head_kind == ENTRY_START || head_kind == ENTRY_END);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_kind <= CONFIG_RESET.kind;
      last_channel <= CONFIG_RESET.channels_m1;
      block_width <= CONFIG_RESET.width;
      block_limit <= CONFIG_RESET.limit;
      header_high <= '0;
    end else if (clear) begin
      block_kind <= CONFIG_RESET.kind;
      last_channel <= CONFIG_RESET.channels_m1;
      block_width <= CONFIG_RESET.width;
      block_limit <= CONFIG_RESET.limit;
    end else if (consume) begin
      if (head_kind == ENTRY_START) begin
        block_kind <= head[1:0];
        last_channel <= head[4:2];
        block_width <= head[6:5];
        block_limit <= head[11:8];
      end
      if (head_kind == ENTRY_HEADER && head[16])
        header_high <= head[15:0];
    end
  end

  // ==========================================================================
  // Channels and run search
  // ==========================================================================

  conceal_lookahead u_lookahead (
    .clk           (clk),
    .rst_n         (rst_n),
    .clear         (clear),
    .start         (scan_start),
    .start_channel (head_channel),
    .start_addr    (win_retire_ptr),
    .start_parity  (head[28]),
    .last_channel  (last_channel),
    .limit         (block_limit),
    .write_ptr     (win_write_ptr),
    .read_req      (scan_read),
    .read_addr     (scan_addr),
    .data_valid    (scan_return),
    .data          (win_rdata),
    .busy          (scan_busy),
    .done          (scan_done),
    .found         (scan_found),
    .channel       (scan_channel),
    .value         (scan_value),
    .length        (scan_length)
  );

  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    logic selected;

    assign selected = head_channel == 3'(c) && consume;

    conceal_channel u_channel (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .block_reset    (clear || block_mark),
      .pass           (selected && sample_pass),
      .pass_value     (head[23:0] & keep_mask),
      .mute           (selected && sample_mute_new),
      .interp_step    (selected && sample_interp),
      .scan_done      (scan_done && scan_channel == 3'(c)),
      .scan_found     (scan_found),
      .scan_value     (scan_value & keep_mask),
      .scan_length    (scan_length),
      .previous       (previous[c]),
      .previous_valid (previous_valid[c]),
      .mode           (mode[c]),
      .next           (next[c]),
      .run_length     (run_length[c]),
      .run_index      (run_index[c])
    );
  end

  // ==========================================================================
  // Pipeline to the packer
  // ==========================================================================

  typedef struct packed {
    logic        header;
    logic        interp;
    logic        nibble;
    logic [1:0]  count;
    logic [5:0]  classes;
    logic [31:0] data;
  } item_t;

  item_t       new_item;
  logic        item_valid [5];
  item_t       item       [5];

  logic        new_valid;
  logic        new_header;
  logic [1:0]  new_count;
  logic [5:0]  new_classes;
  logic [31:0] new_data;
  logic [2:0]  byte_flags;
  logic [1:0]  sample_class;
  logic [23:0] interp_value;
  logic [23:0] final_value;
  logic [31:0] pack_word;

  assign byte_flags = head[26:24];
  assign sample_class = sample_pass ? CLASS_CLEAN : CLASS_REPLACED;

  // item from the head entry
  always_comb begin
    new_valid = 1'b0;
    new_header = 1'b0;
    new_count = '0;
    new_classes = '0;
    new_data = '0;
    case (head_kind)
      ENTRY_HEADER: begin
        new_valid = !head[16];
        new_header = 1'b1;
        new_data = {header_high, head[15:0]};
      end
      ENTRY_BYTES: begin
        new_valid = 1'b1;
        new_count = head[28:27];
        for (int j = 0; j < 3; j++) begin
          new_data[23 - 8 * j -: 8] = head[23 - 8 * j -: 8];
          if (byte_flags[j] && lpcm) begin
            new_data[23 - 8 * j -: 8] = 8'h00;
            new_classes[5 - 2 * j -: 2] = CLASS_REPLACED;
          end else if (byte_flags[j]) begin
            new_classes[5 - 2 * j -: 2] = CLASS_FLAGGED;
          end
        end
      end
      ENTRY_SAMPLE: begin
        new_valid = 1'b1;
        new_count = wide ? 2'd3 : 2'd2;
        new_classes = {3{sample_class}};
        new_data = sample_pass ? {8'h00, head[23:0]} : 32'h0;
      end
      default: begin
        new_valid = 1'b0;
      end
    endcase
  end

  assign new_item = '{
    header:  new_header,
    interp:  sample_interp,
    nibble:  head_kind == ENTRY_SAMPLE && block_width == 2'd1 && !sample_pass,
    count:   new_count,
    classes: new_classes,
    data:    new_data
  };

  assign item_valid[0] = consume && new_valid;
  assign item[0] = new_item;

  for (genvar s = 1; s < 5; s++) begin : g_stage
    conceal_stage #(
      .WIDTH ($bits(item_t))
    ) u_stage (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .clear     (clear),
      .advance   (advance),
      .in_valid  (item_valid[s - 1]),
      .in_data   (item[s - 1]),
      .out_valid (item_valid[s]),
      .out_data  (item[s])
    );
  end

  // neighbours of an interpolated sample, stage 0
  logic [23:0] interp_previous;
  logic [23:0] interp_next;
  logic [3:0]  interp_length;
  logic [3:0]  interp_index;
  logic        interp_clk;

  mantis_clock_gate u_interp_gate (
    .clk_in      (clk),
    .enable      (advance && consume && sample_interp),
    .test_enable (scan_en),
    .clk_out     (interp_clk)
  );

  always_ff @(posedge interp_clk or negedge rst_n) begin
    if (!rst_n) begin
      interp_previous <= '0;
      interp_next <= '0;
      interp_length <= '0;
      interp_index <= '0;
    end else begin
      interp_previous <= head_previous;
      interp_next <= head_next;
      interp_length <= head_length;
      interp_index <= head_index + 4'd1;
    end
  end

  conceal_interp u_interp (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .advance    (advance),
    .in_valid   (item_valid[1] && item[1].interp),
    .previous   (interp_previous),
    .next       (interp_next),
    .run_length (interp_length),
    .run_index  (interp_index),
    .value      (interp_value)
  );

  // 20-bit replacements end in a zero nibble
  assign final_value = item[4].interp ? interp_value : item[4].data[23:0];
  assign pack_word = item[4].header ? item[4].data
                   : {8'h00, final_value[23:4], item[4].nibble ? 4'h0 : final_value[3:0]};

  conceal_packer u_packer (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .clear      (clear),
    .in_valid   (item_valid[4]),
    .in_header  (item[4].header),
    .in_word    (pack_word),
    .in_count   (item[4].count),
    .in_classes (item[4].classes),
    .advance    (advance),
    .of_valid   (of_valid),
    .of_ready   (of_ready),
    .of_data    (of_data)
  );

endmodule
