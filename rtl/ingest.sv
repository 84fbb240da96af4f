// ----------------------------------------------------------------------------
// ingest.sv   Packet parser, block writer and pass-1 feed
// ----------------------------------------------------------------------------

module ingest
  import mantis_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,

  // input FIFO
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [9:0]  in_data,
  input  logic        drop_event,

  // buffer client 0
  output logic        ing_req,
  output logic        ing_we,
  output logic        ing_buf,
  output logic [7:0]  ing_row,
  output logic [4:0]  ing_word,
  output logic [63:0] ing_wdata,
  output logic [7:0]  ing_wmask,
  input  logic        ing_gnt,

  // descriptor
  output logic        acq_req,
  input  logic        acq_gnt,
  input  logic        acq_buf,
  output config_t     acq_config,
  output logic        acq_discontinuity,
  output logic        fill_done,
  output logic        fill_abort,

  // inner pass 1
  output logic        p1_valid,
  output logic [7:0]  p1_byte,
  output logic        p1_erase,
  output logic [7:0]  p1_col,
  output logic [7:0]  p1_row,
  output logic        p1_buf,
  output logic        p1_row_end,
  input  logic        p1_ready,
  input  logic        p1_idle,

  // status
  output logic        stat_dropped,
  output logic        stat_config_error,
  output logic        block_complete_pulse
);

  typedef enum logic [1:0] {
    PARSE_IDLE   = 2'd0,
    PARSE_BLOCK  = 2'd1,
    PARSE_CONFIG = 2'd2,
    PARSE_SKIP   = 2'd3
  } parse_state_t;

  localparam logic [7:0] LAST_COL  = 8'(COLS - 1);
  localparam logic [7:0] LAST_ROW  = 8'(ROWS - 1);
  localparam logic [4:0] LAST_WORD = 5'(WORDS_PER_ROW - 1);
  localparam int         STORE_WORDS = 4;

  // input register
  logic         byte_valid;
  logic         byte_start;
  logic         byte_erase;
  logic [7:0]   byte_data;

  // parser
  parse_state_t state;
  logic         acquired;
  logic         block_buf;
  logic [7:0]   row;
  logic [7:0]   col;
  logic [4:0]   word;
  logic [2:0]   lane;
  logic         drop_pending;

  // configuration
  config_t      config_reg;
  logic [1:0]   staged_kind;
  logic [2:0]   staged_channels_m1;
  logic [1:0]   staged_width;
  logic [3:0]   staged_limit;
  logic         staged_descramble;
  logic [2:0]   config_count;
  logic         config_ok;
  logic         field_ok;
  config_t      config_new;

  // block writer
  logic         word_clk;
  logic [63:0]  word_data;
  logic [63:0]  word_next;

  // word store
  logic         store_clk;
  logic [63:0]  store_data [STORE_WORDS];
  logic [7:0]   store_row  [STORE_WORDS];
  logic [4:0]   store_word [STORE_WORDS];
  logic [3:0]   store_owned;
  logic [3:0]   owned_next;
  logic [2:0]   store_count;
  logic [2:0]   push_slot;
  logic         store_full;
  logic         store_flush;
  logic         push;
  logic         pop;

  // fill hand-over
  logic         done_pending;
  logic [1:0]   settle;
  logic         fill_busy;

  // status
  logic         dropped_reg;
  logic         config_error_reg;
  logic         discontinuity_reg;

  // decisions
  logic         is_start;
  logic         is_data;
  logic         sink_ready;
  logic         consume;
  logic         load_byte;
  logic         load_buf;
  logic         drop_apply;
  logic         close_packet;
  logic         block_cut;
  logic         config_cut;
  logic         no_buffer;
  logic         last_byte;
  logic         word_end;
  logic         config_byte;
  logic         config_extra;
  logic         p1_transfer;

  // ==========================================================================
  // Byte decisions
  // ==========================================================================

  assign is_start = byte_valid & byte_start;
  assign is_data = byte_valid & ~byte_start;
  assign sink_ready = (~word_end | ~store_full) & (~p1_valid | p1_ready);
  assign fill_busy = done_pending | fill_done | fill_abort;

  // While the previous block is being handed over, a new block's bytes go on
  // to pass 1 and its words wait in the store. Only the acquisition waits,
  // because fill_done and fill_abort apply to the most recent one.
  always_comb begin
    consume = 1'b0;
    acq_req = 1'b0;
    if (!enable) begin
      consume = byte_valid;
    end else if (is_start) begin
      consume = 1'b1;
    end else if (is_data) begin
      if (state != PARSE_BLOCK) begin
        consume = 1'b1;
      end else if (sink_ready) begin
        consume = 1'b1;
        acq_req = ~acquired & ~fill_busy;
      end
    end
  end

  assign in_ready = ~byte_valid | consume;
  assign no_buffer = acq_req & ~acq_gnt;
  assign load_byte = enable & is_data & state == PARSE_BLOCK & consume & (acquired | fill_busy | acq_gnt);
  // Bytes taken before the acquisition carry the buffer still being filled,
  // so that a pass-1 job reloaded from them in scan capture stays there.
  assign load_buf = (acquired | fill_busy) ? block_buf : acq_buf;
  assign last_byte = row == LAST_ROW && col == LAST_COL;
  assign word_end = lane == 3'd7 || col == LAST_COL;
  assign p1_transfer = p1_valid & p1_ready;

  // A drop is applied once every byte ahead of it has left the FIFO; a start
  // byte read before then closes the packet that the drop belonged to.
  assign drop_apply = drop_pending & ~in_valid & ~byte_valid;
  assign close_packet = !enable || (is_start && consume) || drop_apply;
  assign block_cut = close_packet && state == PARSE_BLOCK;
  assign config_cut = close_packet && state == PARSE_CONFIG && config_count != 3'd4;
  assign config_byte = enable && is_data && state == PARSE_CONFIG && config_count != 3'd4;
  assign config_extra = enable && is_data && state == PARSE_CONFIG && config_count == 3'd4;

  // ==========================================================================
  // Input register
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_valid <= 1'b0;
      byte_start <= 1'b0;
      byte_erase <= 1'b0;
      byte_data <= '0;
    end else if (in_ready) begin
      byte_valid <= in_valid;
      byte_start <= in_data[9];
      byte_erase <= in_data[8];
      byte_data <= in_data[7:0];
    end
  end

  // ==========================================================================
  // Packet parser
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= PARSE_IDLE;
      acquired <= 1'b0;
      block_buf <= 1'b0;
      row <= '0;
      col <= '0;
      word <= '0;
      lane <= '0;
    end else if (close_packet) begin
      state <= PARSE_IDLE;
      acquired <= 1'b0;
      row <= '0;
      col <= '0;
      word <= '0;
      lane <= '0;
      if (enable && is_start) begin
        if (byte_data == PKT_BLOCK)
          state <= PARSE_BLOCK;
        else if (byte_data == PKT_CONFIG)
          state <= PARSE_CONFIG;
        else
          state <= PARSE_SKIP;
      end
    end else if (no_buffer) begin
      state <= PARSE_SKIP;
    end else if (config_extra) begin
      state <= PARSE_SKIP;
    end else if (load_byte) begin
      if (acq_gnt) begin
        acquired <= 1'b1;
        block_buf <= acq_buf;
      end

      // byte position
      if (col == LAST_COL) begin
        col <= '0;
        word <= '0;
        lane <= '0;
        row <= row + 1'b1;
      end else begin
        col <= col + 1'b1;
        lane <= lane + 1'b1;
        if (lane == 3'd7)
          word <= word + 1'b1;
      end

      if (last_byte) begin
        state <= PARSE_IDLE;
        acquired <= 1'b0;
      end
    end
  end

  // pending drop
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      drop_pending <= 1'b0;
    else if (drop_event)
      drop_pending <= 1'b1;
    else if (!enable || drop_apply || (is_start && consume))
      drop_pending <= 1'b0;
  end

  // ==========================================================================
  // Configuration packet
  // ==========================================================================

  // field checks
  always_comb begin
    case (config_count)
      3'd0:    field_ok = byte_data[1:0] != 2'd3 && byte_data[4:2] <= 3'd5 && byte_data[6:5] != 2'd3 && !byte_data[7];
      3'd1:    field_ok = byte_data[7:4] == 4'd0;
      3'd2:    field_ok = byte_data[7:1] == 7'd0;
      default: field_ok = byte_data == 8'h00;
    endcase
  end

  always_comb begin
    config_new = CONFIG_RESET;
    config_new.kind = staged_kind;
    config_new.channels_m1 = staged_channels_m1;
    config_new.width = staged_width;
    config_new.limit = staged_limit;
    config_new.descramble = staged_descramble;
  end

  // staged fields
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staged_kind <= '0;
      staged_channels_m1 <= '0;
      staged_width <= '0;
      staged_limit <= '0;
      staged_descramble <= 1'b0;
    end else if (config_byte) begin
      if (config_count == 3'd0) begin
        staged_kind <= byte_data[1:0];
        staged_channels_m1 <= byte_data[4:2];
        staged_width <= byte_data[6:5];
      end
      if (config_count == 3'd1)
        staged_limit <= byte_data[3:0];
      if (config_count == 3'd2)
        staged_descramble <= byte_data[0];
    end
  end

  // A valid packet takes effect at its fourth byte. Bytes after it lie
  // outside any packet and are skipped by the parser without status.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_count <= '0;
      config_ok <= 1'b0;
      config_reg <= CONFIG_RESET;
      config_error_reg <= 1'b0;
    end else begin
      if (enable && is_start && consume) begin
        config_count <= '0;
        config_ok <= 1'b1;
      end else if (config_byte) begin
        config_count <= config_count + 1'b1;
        config_ok <= config_ok & field_ok;
      end

      // commit and errors
      if (config_byte && config_count == 3'd3) begin
        if (config_ok && field_ok) begin
          config_reg <= config_new;
          config_error_reg <= 1'b0;
        end else begin
          config_error_reg <= 1'b1;
        end
      end else if (config_cut) begin
        config_error_reg <= 1'b1;
      end else if (enable && is_start && consume && byte_data != PKT_BLOCK && byte_data != PKT_CONFIG) begin
        config_error_reg <= 1'b1;
      end
    end
  end

  assign acq_config = config_reg;

  // ==========================================================================
  // Block writer and pass-1 feed
  // ==========================================================================

  mantis_clock_gate u_word_gate (
    .clk_in      (clk),
    .enable      (load_byte),
    .test_enable (scan_en),
    .clk_out     (word_clk)
  );

  // byte k of a word sits in bits [63-8k -: 8]
  // Decode the lane onto fixed slices. A slice at a variable offset
  // becomes a shift that the flattened netlist simulates as all zeros.
  always_comb begin
    word_next = word_data;
    for (int k = 0; k < 8; k++) begin
      if (lane == 3'(k))
        word_next[63 - 8 * k -: 8] = byte_data;
    end
  end

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_data <= '0;
      p1_byte <= '0;
      p1_erase <= 1'b0;
      p1_col <= '0;
      p1_row <= '0;
      p1_buf <= 1'b0;
      p1_row_end <= 1'b0;
    end else begin
      word_data <= word_next;
      p1_byte <= byte_data;
      p1_erase <= byte_erase;
      p1_col <= col;
      p1_row <= row;
      p1_buf <= load_buf;
      p1_row_end <= col == LAST_COL;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      p1_valid <= 1'b0;
    else if (load_byte)
      p1_valid <= 1'b1;
    else if (p1_ready)
      p1_valid <= 1'b0;
  end

  // ==========================================================================
  // Word store
  // ==========================================================================

  // Words leave from entry 0 once their block owns a buffer. A block's words
  // are all out before the next block can acquire, so the buffer written is
  // always block_buf. A block waiting for its acquisition cannot reach the
  // end of a row, because the store holds fewer words than a row, so pass 1
  // never finishes a row that has no buffer.
  assign store_full = store_count == 3'(STORE_WORDS);
  assign push = load_byte & word_end;
  assign pop = ing_req & ing_gnt;
  assign push_slot = store_count - 3'(pop);
  assign store_flush = !enable || no_buffer || (block_cut && !acquired);

  mantis_clock_gate u_store_gate (
    .clk_in      (clk),
    .enable      (push | pop),
    .test_enable (scan_en),
    .clk_out     (store_clk)
  );

  always_ff @(posedge store_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < STORE_WORDS; i++) begin
        store_data[i] <= '0;
        store_row[i] <= '0;
        store_word[i] <= '0;
      end
    end else begin
      if (pop) begin
        for (int i = 0; i < STORE_WORDS - 1; i++) begin
          store_data[i] <= store_data[i + 1];
          store_row[i] <= store_row[i + 1];
          store_word[i] <= store_word[i + 1];
        end
      end
      for (int i = 0; i < STORE_WORDS; i++) begin
        if (push && push_slot == 3'(i)) begin
          store_data[i] <= word_next;
          store_row[i] <= row;
          store_word[i] <= word;
        end
      end
    end
  end

  // owned entries
  always_comb begin
    owned_next = pop ? store_owned >> 1 : store_owned;
    if (push)
      owned_next[push_slot[1:0]] = acquired;
    if (acq_gnt)
      owned_next = '1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_count <= '0;
      store_owned <= '0;
    end else if (store_flush) begin
      store_count <= '0;
      store_owned <= '0;
    end else begin
      store_count <= store_count + 3'(push) - 3'(pop);
      store_owned <= owned_next;
    end
  end

  assign ing_req = store_count != 3'd0 && store_owned[0];
  assign ing_we = 1'b1;
  assign ing_buf = block_buf;
  assign ing_row = store_row[0];
  assign ing_word = store_word[0];
  assign ing_wmask = 8'hFF;
  assign ing_wdata = store_word[0] == LAST_WORD ? {store_data[0][63:16], 16'h0000} : store_data[0];

  // ==========================================================================
  // Fill hand-over
  // ==========================================================================

  // p1_idle is trusted only two cycles after a row's last byte, so that the
  // decoder has registered the row as busy. The next block's bytes may pass
  // meanwhile.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      settle <= '0;
    else if (p1_transfer && p1_row_end)
      settle <= '0;
    else if (settle != 2'd2)
      settle <= settle + 1'b1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_pending <= 1'b0;
      fill_done <= 1'b0;
      fill_abort <= 1'b0;
      block_complete_pulse <= 1'b0;
    end else begin
      fill_done <= 1'b0;
      fill_abort <= block_cut & acquired;
      block_complete_pulse <= load_byte & last_byte;

      if (!enable) begin
        done_pending <= 1'b0;
      end else if (load_byte && last_byte) begin
        done_pending <= 1'b1;
      end else if (done_pending && !ing_req && !(p1_valid && p1_row_end) && settle == 2'd2 && p1_idle) begin
        done_pending <= 1'b0;
        fill_done <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Status
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped_reg <= 1'b0;
      discontinuity_reg <= 1'b0;
    end else begin
      if (drop_event || block_cut || no_buffer || (!enable && done_pending))
        dropped_reg <= 1'b1;
      else if (load_byte && last_byte)
        dropped_reg <= 1'b0;

      if (drop_event || block_cut || no_buffer || (!enable && done_pending))
        discontinuity_reg <= 1'b1;
      else if (acq_req && acq_gnt)
        discontinuity_reg <= 1'b0;
    end
  end

  assign stat_dropped = dropped_reg;
  assign stat_config_error = config_error_reg;
  assign acq_discontinuity = discontinuity_reg;

endmodule
