// ----------------------------------------------------------------------------
// readout.sv   Sector readout, EDC check and window writer
// ----------------------------------------------------------------------------

module readout
  import mantis_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         clear,

  // descriptor
  input  logic         rd_start,
  input  logic         rd_buf,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]  rd_config,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [207:0] rd_row_fail,
  input  logic [181:0] rd_col_fail,
  input  logic         rd_discontinuity,
  output logic         sec_set,
  output logic [3:0]   sec_idx,
  output logic         rd_release,
  output logic         rd_abort,

  // pass-2 progress
  input  logic         pass2_buf,
  input  logic [4:0]   pass2_sectors,

  // buffer client 4
  output logic         rdo_req,
  output logic         rdo_we,
  output logic         rdo_buf,
  output logic [7:0]   rdo_row,
  output logic [4:0]   rdo_word,
  input  logic         rdo_gnt,
  input  logic [63:0]  rdo_rdata,
  input  logic         rdo_rvalid,

  // window
  output logic         win_we,
  output logic [9:0]   win_addr,
  output logic [31:0]  win_wdata,
  input  logic [10:0]  win_retire_ptr,
  output logic [10:0]  win_write_ptr
);

  localparam int QUEUE_DEPTH = 16;

  localparam logic [1:0] SPAN_NONE = 2'd0;
  localparam logic [1:0] SPAN_ALL  = 2'd1;
  localparam logic [1:0] SPAN_LOW  = 2'd2;
  localparam logic [1:0] SPAN_HIGH = 2'd3;

  // ==========================================================================
  // Block ownership
  // ==========================================================================

  logic        busy;
  logic        block_buf;
  logic [23:0] block_config;
  logic        block_discontinuity;
  logic        begin_block;
  logic        release_now;
  logic [2:0]  last_channel;
  logic        wide;
  logic [4:0]  frame;

  assign begin_block = !busy && rd_start && !clear;

  assign rd_abort = clear && busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      block_buf <= 1'b0;
      block_config <= CONFIG_RESET[23:0];
      block_discontinuity <= 1'b0;
    end else if (clear) begin
      busy <= 1'b0;
    end else if (begin_block) begin
      busy <= 1'b1;
      block_buf <= rd_buf;
      block_config <= rd_config[23:0];
      block_discontinuity <= rd_discontinuity;
    end else if (release_now) begin
      busy <= 1'b0;
    end
  end

  assign last_channel = block_config[4:2];
  assign wide = block_config[6:5] != 2'd0;
  assign frame = wide ? 5'({last_channel, 1'b0}) + 5'(last_channel) + 5'd3 : 5'({last_channel, 1'b0}) + 5'd2;

  // ==========================================================================
  // Read port
  // ==========================================================================

  logic        edc_want;
  logic        out_want;
  logic        accept;
  logic        edc_accept;
  logic        out_accept;
  logic [7:0]  edc_row;
  logic [4:0]  edc_req_word;
  logic [7:0]  out_row;
  logic [4:0]  out_req_word;
  logic        tag1_valid;
  logic        tag1_out;
  logic        tag2_valid;
  logic        tag2_out;
  logic        data_valid;
  logic        data_out;
  logic [63:0] data_word;
  logic        data_enable;
  logic        data_clk;

  // output pass first, the EDC pass takes the free cycles
  assign rdo_req = (out_want || edc_want) && !clear;
  assign rdo_we = 1'b0;
  assign rdo_buf = block_buf;
  assign rdo_row = out_want ? out_row : edc_row;
  assign rdo_word = out_want ? out_req_word : edc_req_word;

  assign accept = rdo_req && rdo_gnt;
  assign out_accept = accept && out_want;
  assign edc_accept = accept && !out_want;

  // read data two cycles after the grant
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag1_valid <= 1'b0;
      tag1_out <= 1'b0;
      tag2_valid <= 1'b0;
      tag2_out <= 1'b0;
      data_valid <= 1'b0;
      data_out <= 1'b0;
    end else if (clear) begin
      tag1_valid <= 1'b0;
      tag2_valid <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      tag1_valid <= accept;
      tag1_out <= out_accept;
      tag2_valid <= tag1_valid;
      tag2_out <= tag1_out;
      data_valid <= tag2_valid && rdo_rvalid;
      data_out <= tag2_out;
    end
  end

  assign data_enable = tag2_valid && rdo_rvalid;

  mantis_clock_gate u_data_gate (
    .clk_in      (clk),
    .enable      (data_enable),
    .test_enable (scan_en),
    .clk_out     (data_clk)
  );

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n)
      data_word <= '0;
    else
      data_word <= rdo_rdata;
  end

  // ==========================================================================
  // EDC pass
  // ==========================================================================

  logic [4:0]  edc_sector;
  logic        edc_active;
  logic        edc_begin;
  logic        edc_finish;
  logic        sector_decoded;
  logic [3:0]  edc_req_index;
  logic        edc_req_done;
  logic [3:0]  edc_data_index;
  logic [4:0]  edc_data_word;
  logic        edc_data_done;
  logic [11:0] edc_rows;
  logic [11:0] sector_rows;
  logic [23:0] edc_number;
  logic        edc_step;
  logic [1:0]  edc_span;
  logic        edc_id_word;
  logic [63:0] edc_plain;
  logic        edc_pass;
  logic        phase_busy;
  logic [2:0]  phase_channel;
  logic [1:0]  phase_offset;

  // result handed to the output pass
  logic        slot_full;
  logic [23:0] slot_number;
  logic        slot_fail;
  logic        slot_rule;
  logic [11:0] slot_rows;
  logic [2:0]  slot_channel;
  logic [1:0]  slot_offset;

  logic        take;
  logic [3:0]  out_sector;

  // A sector is read, and its row bits taken, only once pass 2 is done with
  // its rows, because pass 2 runs beside the readout.
  assign sector_decoded = pass2_buf != block_buf || edc_sector < pass2_sectors;

  assign edc_want = edc_active && !edc_req_done;
  assign edc_begin = busy && !edc_active && !edc_sector[4] && !slot_full && !clear && sector_decoded;
  assign edc_finish = edc_active && edc_data_done && !phase_busy;

  // row bits of the sector to check
  always_comb begin
    sector_rows = '0;
    for (int s = 0; s < SECTORS; s++) begin
      if (edc_sector[3:0] == 4'(s))
        sector_rows = rd_row_fail[13 * s +: 12];
    end
  end

  // request side
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      edc_sector <= '0;
      edc_active <= 1'b0;
      edc_row <= '0;
      edc_req_index <= '0;
      edc_req_word <= '0;
      edc_req_done <= 1'b0;
      edc_rows <= '0;
    end else if (clear || begin_block) begin
      edc_sector <= '0;
      edc_active <= 1'b0;
      edc_req_done <= 1'b0;
    end else if (edc_begin) begin
      edc_active <= 1'b1;
      edc_row <= 8'({edc_sector[3:0], 3'b000}) + 8'({edc_sector[3:0], 2'b00}) + 8'(edc_sector[3:0]);
      edc_req_index <= '0;
      edc_req_word <= '0;
      edc_req_done <= 1'b0;
      edc_rows <= sector_rows;
    end else begin
      if (edc_accept) begin
        if (edc_req_word == 5'd21) begin
          edc_req_word <= '0;
          edc_req_index <= edc_req_index + 4'd1;
          edc_row <= edc_row + 8'd1;
          edc_req_done <= edc_req_index == 4'd11;
        end else begin
          edc_req_word <= edc_req_word + 5'd1;
        end
      end
      if (edc_finish) begin
        edc_active <= 1'b0;
        edc_sector <= edc_sector + 5'd1;
      end
    end
  end

  // data side
  assign edc_step = data_valid && !data_out;
  assign edc_id_word = edc_data_index == 4'd0 && edc_data_word == 5'd0;

  always_comb begin
    edc_span = SPAN_ALL;
    if (edc_id_word)
      edc_span = SPAN_NONE;
    else if (edc_data_index == 4'd0 && edc_data_word == 5'd1)
      edc_span = SPAN_HIGH;
    else if (edc_data_word == 5'd21 && edc_data_index == 4'd11)
      edc_span = SPAN_NONE;
    else if (edc_data_word == 5'd21)
      edc_span = SPAN_LOW;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      edc_data_index <= '0;
      edc_data_word <= '0;
      edc_data_done <= 1'b0;
      edc_number <= '0;
    end else if (clear || edc_begin) begin
      edc_data_index <= '0;
      edc_data_word <= '0;
      edc_data_done <= 1'b0;
    end else if (edc_step) begin
      if (edc_id_word)
        edc_number <= data_word[55:32];
      if (edc_data_word == 5'd21) begin
        edc_data_word <= '0;
        edc_data_index <= edc_data_index + 4'd1;
        edc_data_done <= edc_data_index == 4'd11;
      end else begin
        edc_data_word <= edc_data_word + 5'd1;
      end
    end
  end

  readout_descrambler u_edc_descrambler (
    .clk        (clk),
    .rst_n      (rst_n),
    .seed       (edc_step && edc_id_word),
    .seed_index (data_word[39:36]),
    .enable     (block_config[12]),
    .step       (edc_step),
    .span       (edc_span),
    .data_in    (data_word),
    .data_out   (edc_plain)
  );

  readout_edc u_edc (
    .clk     (clk),
    .rst_n   (rst_n),
    .clear   (edc_begin),
    .update  (edc_step),
    .half    (edc_data_word == 5'd21),
    .data_in (edc_plain),
    .pass    (edc_pass)
  );

  readout_phase u_phase (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (edc_step && edc_id_word),
    .sector_number (data_word[55:32]),
    .frame         (frame),
    .wide          (wide),
    .busy          (phase_busy),
    .channel       (phase_channel),
    .offset        (phase_offset)
  );

  // sector result
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_full <= 1'b0;
      slot_number <= '0;
      slot_fail <= 1'b0;
      slot_rule <= 1'b0;
      slot_rows <= '0;
      slot_channel <= '0;
      slot_offset <= '0;
      sec_set <= 1'b0;
      sec_idx <= '0;
    end else if (clear) begin
      slot_full <= 1'b0;
      sec_set <= 1'b0;
    end else begin
      sec_set <= edc_finish && !edc_pass;
      sec_idx <= edc_sector[3:0];
      if (edc_finish) begin
        slot_full <= 1'b1;
        slot_number <= edc_number;
        slot_fail <= !edc_pass;
        slot_rule <= |edc_rows && |rd_col_fail[DATA_COLS-1:0];
        slot_rows <= edc_rows;
        slot_channel <= phase_channel;
        slot_offset <= phase_offset;
      end else if (take) begin
        slot_full <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Output pass
  // ==========================================================================

  logic        out_active;
  logic [3:0]  out_req_index;
  logic        out_req_done;
  logic [3:0]  out_data_index;
  logic [4:0]  out_data_word;
  logic [11:0] out_rows;
  logic        out_flag_all;
  logic [1:0]  out_inflight;
  logic        out_step;
  logic [1:0]  out_span;
  logic [63:0] out_plain;
  logic [7:0]  column_bits;
  logic [7:0]  byte_flags;
  logic        credit;

  logic [3:0]  push_count;
  logic [63:0] push_data;
  logic [7:0]  push_flags;
  logic [1:0]  pop_count;
  logic [4:0]  queue_count;
  logic [7:0]  head_data [3];
  logic [2:0]  head_flags;

  // a word is read only when the queue can take it on arrival
  assign credit = 6'(queue_count) + 6'({out_inflight, 3'b000}) <= 6'(QUEUE_DEPTH - 8);
  assign out_want = out_active && !out_req_done && credit;
  assign out_step = data_valid && data_out;

  // request side, skipping the ID word and the EDC word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_active <= 1'b0;
      out_row <= '0;
      out_req_index <= '0;
      out_req_word <= '0;
      out_req_done <= 1'b0;
      out_rows <= '0;
      out_flag_all <= 1'b0;
      out_inflight <= '0;
    end else if (clear) begin
      out_active <= 1'b0;
      out_req_done <= 1'b0;
      out_inflight <= '0;
    end else begin
      out_inflight <= out_inflight + 2'(out_accept) - 2'(out_step);
      if (take) begin
        out_active <= 1'b1;
        out_row <= 8'({out_sector, 3'b000}) + 8'({out_sector, 2'b00}) + 8'(out_sector);
        out_req_index <= '0;
        out_req_word <= 5'd1;
        out_req_done <= 1'b0;
        out_rows <= slot_rows;
        out_flag_all <= slot_fail && !slot_rule;
      end else if (out_accept) begin
        if (out_req_word == 5'd21) begin
          out_req_word <= '0;
          out_req_index <= out_req_index + 4'd1;
          out_row <= out_row + 8'd1;
        end else begin
          out_req_word <= out_req_word + 5'd1;
        end
        if (out_req_index == 4'd11 && out_req_word == 5'd20) begin
          out_req_done <= 1'b1;
          out_active <= 1'b0;
        end
      end
    end
  end

  // data side
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_data_index <= '0;
      out_data_word <= '0;
    end else if (take) begin
      out_data_index <= '0;
      out_data_word <= 5'd1;
    end else if (out_step) begin
      if (out_data_word == 5'd21) begin
        out_data_word <= '0;
        out_data_index <= out_data_index + 4'd1;
      end else begin
        out_data_word <= out_data_word + 5'd1;
      end
    end
  end

  always_comb begin
    out_span = SPAN_ALL;
    if (out_data_index == 4'd0 && out_data_word == 5'd1)
      out_span = SPAN_HIGH;
    else if (out_data_word == 5'd21)
      out_span = SPAN_LOW;
  end

  readout_descrambler u_out_descrambler (
    .clk        (clk),
    .rst_n      (rst_n),
    .seed       (take),
    .seed_index (slot_number[7:4]),
    .enable     (block_config[12]),
    .step       (out_step),
    .span       (out_span),
    .data_in    (data_word),
    .data_out   (out_plain)
  );

  // byte flags, byte k of the word in bit 7-k
  always_comb begin
    column_bits = '0;
    for (int w = 0; w < 22; w++) begin
      if (out_data_word == 5'(w))
        column_bits = rd_col_fail[8 * w +: 8];
    end
    for (int k = 0; k < 8; k++)
      byte_flags[7 - k] = out_flag_all || (out_rows[out_data_index] && column_bits[k]);
  end

  // main-data bytes to the front of the word
  always_comb begin
    push_count = '0;
    push_data = out_plain;
    push_flags = byte_flags;
    if (out_step) begin
      case (out_span)
        SPAN_HIGH: begin
          push_count = 4'd4;
          push_data = {out_plain[31:0], 32'h0};
          push_flags = {byte_flags[3:0], 4'h0};
        end
        SPAN_LOW: begin
          push_count = 4'd4;
        end
        default: begin
          push_count = 4'd8;
        end
      endcase
    end
  end

  readout_queue u_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .clear      (clear),
    .push_count (push_count),
    .push_data  (push_data),
    .push_flags (push_flags),
    .pop_count  (pop_count),
    .count      (queue_count),
    .head_data  (head_data),
    .head_flags (head_flags)
  );

  // ==========================================================================
  // Window entries
  // ==========================================================================

  logic [10:0] alloc_ptr;
  logic [10:0] in_use;
  logic        space;
  logic        entry_valid;
  logic [31:0] entry_data;
  logic        entry_last;
  logic        entry_clk;

  assign in_use = alloc_ptr - win_retire_ptr;
  assign space = in_use != 11'd1024;

  readout_writer u_writer (
    .clk                 (clk),
    .rst_n               (rst_n),
    .clear               (clear),
    .begin_block         (begin_block),
    .block_config        (block_config),
    .block_discontinuity (block_discontinuity),
    .slot_full           (slot_full),
    .slot_sector_number  (slot_number),
    .slot_fail           (slot_fail),
    .slot_rule           (slot_rule),
    .slot_channel        (slot_channel),
    .slot_offset         (slot_offset),
    .take                (take),
    .sector              (out_sector),
    .queue_count         (queue_count),
    .head_data           (head_data),
    .head_flags          (head_flags),
    .pop_count           (pop_count),
    .space               (space),
    .entry_valid         (entry_valid),
    .entry_data          (entry_data),
    .entry_last          (entry_last)
  );

  assign release_now = entry_valid && entry_last && !clear;

  // write port registers; the pointer seen by conceal moves after the write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alloc_ptr <= '0;
      win_write_ptr <= '0;
      win_we <= 1'b0;
      win_addr <= '0;
      rd_release <= 1'b0;
    end else if (clear) begin
      alloc_ptr <= '0;
      win_write_ptr <= '0;
      win_we <= 1'b0;
      rd_release <= 1'b0;
    end else begin
      win_we <= entry_valid;
      win_addr <= alloc_ptr[9:0];
      alloc_ptr <= alloc_ptr + 11'(entry_valid);
      win_write_ptr <= win_write_ptr + 11'(win_we);
      rd_release <= release_now;
    end
  end

  mantis_clock_gate u_entry_gate (
    .clk_in      (clk),
    .enable      (entry_valid),
    .test_enable (scan_en),
    .clk_out     (entry_clk)
  );

  always_ff @(posedge entry_clk or negedge rst_n) begin
    if (!rst_n)
      win_wdata <= '0;
    else
      win_wdata <= entry_data;
  end

endmodule
