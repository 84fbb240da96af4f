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
  localparam int PREFETCH_DEPTH = 48;
  localparam int SEARCHES = 8;
  localparam int START_FILL = 44;

  localparam logic [1:0] MODE_INTERP = 2'd1;
  localparam logic [1:0] MODE_MUTE   = 2'd2;

  localparam logic [1:0] CLASS_CLEAN    = 2'd0;
  localparam logic [1:0] CLASS_FLAGGED  = 2'd1;
  localparam logic [1:0] CLASS_REPLACED = 2'd2;

  // ==========================================================================
  // Window reads
  // ==========================================================================

  logic [10:0] read_ptr;
  logic [10:0] return_ptr;
  logic [1:0]  main_inflight;
  logic        main_want;
  logic        main_read;
  logic        search_read;
  logic [2:0]  search_index;
  logic [9:0]  search_addr;
  logic        tag1_valid;
  logic        tag1_search;
  logic [2:0]  tag1_index;
  logic        tag2_valid;
  logic        tag2_search;
  logic [2:0]  tag2_index;
  logic        main_return;
  logic        search_return;

  logic [SEARCHES-1:0] search_req;
  logic [9:0]          search_req_addr [SEARCHES];
  logic [2:0]          search_head;
  logic [2:0]          search_tail;
  logic [3:0]          search_count;

  logic [5:0]  prefetch_head;
  logic [5:0]  prefetch_tail;
  logic [5:0]  prefetch_count;

  // Every fetched entry may start a run, so a fetch also needs a free search.
  assign main_inflight = 2'(tag1_valid && !tag1_search) + 2'(tag2_valid && !tag2_search);
  assign main_want = !clear && read_ptr != win_write_ptr
                  && 7'(prefetch_count) + 7'(main_inflight) < 7'(PREFETCH_DEPTH)
                  && 5'(search_count) + 5'(main_inflight) < 5'(SEARCHES);

  // oldest search first, then the in-order stream
  always_comb begin
    search_read = 1'b0;
    search_index = search_head;
    for (int i = SEARCHES - 1; i >= 0; i--) begin
      if (search_req[3'(search_head + 3'(i))]) begin
        search_read = 1'b1;
        search_index = 3'(search_head + 3'(i));
      end
    end
  end

  assign search_addr = search_req_addr[search_index];
  assign main_read = main_want && !search_read;

  assign win_re = main_read || (search_read && !clear);
  assign win_raddr = search_read ? search_addr : read_ptr[9:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_ptr <= '0;
      return_ptr <= '0;
      tag1_valid <= 1'b0;
      tag1_search <= 1'b0;
      tag1_index <= '0;
      tag2_valid <= 1'b0;
      tag2_search <= 1'b0;
      tag2_index <= '0;
    end else if (clear) begin
      read_ptr <= '0;
      return_ptr <= '0;
      tag1_valid <= 1'b0;
      tag2_valid <= 1'b0;
    end else begin
      read_ptr <= read_ptr + 11'(main_read);
      return_ptr <= return_ptr + 11'(main_return);
      tag1_valid <= win_re;
      tag1_search <= search_read;
      tag1_index <= search_index;
      tag2_valid <= tag1_valid;
      tag2_search <= tag1_search;
      tag2_index <= tag1_index;
    end
  end

  assign main_return = tag2_valid && !tag2_search;
  assign search_return = tag2_valid && tag2_search;

  // ==========================================================================
  // Prefetch buffer
  // ==========================================================================

  // PREFETCH_DEPTH covers the longest burst of searches. A sector flagged
  // whole starts a run in each of six channels within one frame, and with
  // L = 15 the six searches read 90 entries, which takes the port about 95
  // cycles. The head takes a 16-bit entry every 2.1 cycles at the DSP rate, so
  // the 48 entries ahead of the first run start last about 100 cycles.

  logic [31:0] prefetch_entry [PREFETCH_DEPTH];
  logic        head_valid;
  logic        head_load;
  logic        head_clk;
  logic [31:0] head_next_entry;
  logic [31:0] head;
  logic        consume;

  for (genvar i = 0; i < PREFETCH_DEPTH; i++) begin : g_prefetch
    logic        entry_clk;
    logic [31:0] entry;

    mantis_clock_gate u_entry_gate (
      .clk_in      (clk),
      .enable      (main_return && prefetch_tail == 6'(i)),
      .test_enable (scan_en),
      .clk_out     (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n)
        entry <= '0;
      else
        entry <= win_rdata;
    end

    assign prefetch_entry[i] = entry;
  end

  assign head_load = prefetch_count != 6'd0 && (!head_valid || consume);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefetch_head <= '0;
      prefetch_tail <= '0;
      prefetch_count <= '0;
      head_valid <= 1'b0;
      win_retire_ptr <= '0;
    end else if (clear) begin
      prefetch_head <= '0;
      prefetch_tail <= '0;
      prefetch_count <= '0;
      head_valid <= 1'b0;
      win_retire_ptr <= '0;
    end else begin
      if (main_return)
        prefetch_tail <= prefetch_tail == 6'(PREFETCH_DEPTH - 1) ? 6'd0 : prefetch_tail + 6'd1;
      if (head_load)
        prefetch_head <= prefetch_head == 6'(PREFETCH_DEPTH - 1) ? 6'd0 : prefetch_head + 6'd1;
      prefetch_count <= prefetch_count + 6'(main_return) - 6'(head_load);
      head_valid <= head_load || (head_valid && !consume);
      win_retire_ptr <= win_retire_ptr + 11'(consume);
    end
  end

  // head entry
  mantis_clock_gate u_head_gate (
    .clk_in      (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .clk_out     (head_clk)
  );

  always_comb begin
    head_next_entry = '0;
    for (int i = 0; i < PREFETCH_DEPTH; i++)
      if (prefetch_head == 6'(i))
        head_next_entry = prefetch_entry[i];
  end

  always_ff @(posedge head_clk or negedge rst_n) begin
    if (!rst_n)
      head <= '0;
    else
      head <= head_next_entry;
  end

  // ==========================================================================
  // Entry decode
  // ==========================================================================

  logic        advance;
  logic [1:0]  block_kind;
  logic [1:0]  block_width;
  logic [3:0]  block_limit;
  logic [15:0] header_high;

  logic [2:0]  head_kind;
  logic [2:0]  head_channel;
  logic        head_flag;
  logic        lpcm;
  logic        wide;
  logic [23:0] keep_mask;

  logic        head_block_mark;
  logic        block_mark;
  logic        sample_pass;
  logic        sample_interp;
  logic        sample_mute_new;
  logic        run_wait;
  logic        first_entry;
  logic        start_hold;
  logic [5:0]  marks_ahead;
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

  // a run start waits here for its search, which began at the fetch
  assign consume = advance && head_valid && !run_wait && !start_hold;

  assign head_block_mark = head_kind == ENTRY_START || head_kind == ENTRY_END;
  assign block_mark = consume && head_block_mark;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_kind <= CONFIG_RESET.kind;
      block_width <= CONFIG_RESET.width;
      block_limit <= CONFIG_RESET.limit;
      header_high <= '0;
    end else if (clear) begin
      block_kind <= CONFIG_RESET.kind;
      block_width <= CONFIG_RESET.width;
      block_limit <= CONFIG_RESET.limit;
    end else if (consume) begin
      if (head_kind == ENTRY_START) begin
        block_kind <= head[1:0];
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

  // Run starts are found as entries return in order, with the same rule as
  // the head applies (a flagged sample after an unflagged one of its channel
  // in the block, L not 0), so the searches finish in the order of the head.
  logic [2:0]  fetch_last_channel;
  logic [3:0]  fetch_limit;
  logic        fetch_clean   [CHANNELS];
  logic        fetch_flagged [CHANNELS];
  logic [2:0]  return_kind;
  logic [2:0]  return_channel;
  logic        return_clean;
  logic        return_flagged;
  logic        run_start;

  assign return_kind = win_rdata[31:29];
  assign return_channel = win_rdata[27:25];

  always_comb begin
    return_clean = fetch_clean[0];
    return_flagged = fetch_flagged[0];
    for (int c = 1; c < CHANNELS; c++) begin
      if (return_channel == 3'(c)) begin
        return_clean = fetch_clean[c];
        return_flagged = fetch_flagged[c];
      end
    end
  end

  assign run_start = main_return && return_kind == ENTRY_SAMPLE && win_rdata[24]
                  && return_clean && !return_flagged && fetch_limit != 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_last_channel <= CONFIG_RESET.channels_m1;
      fetch_limit <= CONFIG_RESET.limit;
      for (int c = 0; c < CHANNELS; c++) begin
        fetch_clean[c] <= 1'b0;
        fetch_flagged[c] <= 1'b0;
      end
    end else if (clear) begin
      fetch_last_channel <= CONFIG_RESET.channels_m1;
      fetch_limit <= CONFIG_RESET.limit;
      for (int c = 0; c < CHANNELS; c++) begin
        fetch_clean[c] <= 1'b0;
        fetch_flagged[c] <= 1'b0;
      end
    end else if (main_return) begin
      if (return_kind == ENTRY_START) begin
        fetch_last_channel <= win_rdata[4:2];
        fetch_limit <= win_rdata[11:8];
      end
      for (int c = 0; c < CHANNELS; c++) begin
        if (return_kind == ENTRY_START || return_kind == ENTRY_END) begin
          fetch_clean[c] <= 1'b0;
          fetch_flagged[c] <= 1'b0;
        end else if (return_kind == ENTRY_SAMPLE && return_channel == 3'(c)) begin
          fetch_flagged[c] <= win_rdata[24];
          if (!win_rdata[24])
            fetch_clean[c] <= 1'b1;
        end
      end
    end
  end

  // Block start hold. The entry after a block's START waits until START_FILL
  // entries are buffered behind it, so that the searches of the block's first
  // runs end before the head reaches them. A block end in the buffer, or eight
  // searches that stop the fetch, let it go at once.
  assign start_hold = first_entry && head_valid && !head_block_mark
                   && prefetch_count < 6'(START_FILL)
                   && marks_ahead == 6'd0 && search_count != 4'(SEARCHES);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_entry <= 1'b0;
      marks_ahead <= '0;
    end else if (clear) begin
      first_entry <= 1'b0;
      marks_ahead <= '0;
    end else begin
      if (consume)
        first_entry <= head_kind == ENTRY_START;
      marks_ahead <= marks_ahead
                   + 6'(main_return && (return_kind == ENTRY_START || return_kind == ENTRY_END))
                   - 6'(block_mark);
    end
  end

  // SEARCHES holds one run per channel of such a frame, plus the two fetches
  // in flight that may each start one more.
  logic [SEARCHES-1:0] search_done;
  logic                search_found [SEARCHES];
  logic [2:0]          search_channel [SEARCHES];
  logic [23:0]         search_value [SEARCHES];
  logic [3:0]          search_length [SEARCHES];

  for (genvar e = 0; e < SEARCHES; e++) begin : g_search
    conceal_lookahead u_lookahead (
      .clk           (clk),
      .rst_n         (rst_n),
      .clear         (clear),
      .start         (run_start && search_tail == 3'(e)),
      .taken         (scan_done && search_head == 3'(e)),
      .start_channel (return_channel),
      .start_addr    (return_ptr),
      .start_parity  (win_rdata[28]),
      .last_channel  (fetch_last_channel),
      .limit         (fetch_limit),
      .write_ptr     (win_write_ptr),
      .read_req      (search_req[e]),
      .grant         (search_read && search_index == 3'(e)),
      .read_addr     (search_req_addr[e]),
      .data_valid    (search_return && tag2_index == 3'(e)),
      .data          (win_rdata),
      .done          (search_done[e]),
      .found         (search_found[e]),
      .channel       (search_channel[e]),
      .value         (search_value[e]),
      .length        (search_length[e])
    );
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_head <= '0;
      search_tail <= '0;
      search_count <= '0;
    end else if (clear) begin
      search_head <= '0;
      search_tail <= '0;
      search_count <= '0;
    end else begin
      search_tail <= search_tail + 3'(run_start);
      search_head <= search_head + 3'(scan_done);
      search_count <= search_count + 4'(run_start) - 4'(scan_done);
    end
  end

  // the oldest result goes to the run at the head
  assign scan_done = run_wait && search_done[search_head];
  assign scan_found = search_found[search_head];
  assign scan_channel = search_channel[search_head];
  assign scan_value = search_value[search_head];
  assign scan_length = search_length[search_head];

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
