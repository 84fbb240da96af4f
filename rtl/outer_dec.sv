// ----------------------------------------------------------------------------
// outer_dec.sv   RS(208,192) column decoder
// ----------------------------------------------------------------------------

module outer_dec
  import mantis_pkg::*;
#(
  parameter int OUTER_LANES = 8
)
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         bist_en_sync,

  // descriptor
  input  logic         dec_start,
  input  logic         dec_buf,
  input  logic [207:0] row_fail,
  output logic         col_set,
  output logic [7:0]   col_idx,
  output logic         outer_end,
  output logic         dec_done,

  // buffer client 2
  output logic         oua_req,
  output logic         oua_we,
  output logic         oua_buf,
  output logic [7:0]   oua_row,
  output logic [4:0]   oua_word,
  output logic [63:0]  oua_wdata,
  output logic [7:0]   oua_wmask,
  input  logic         oua_gnt,
  input  logic [63:0]  oua_rdata,
  input  logic         oua_rvalid,

  // buffer client 3
  output logic         oub_req,
  output logic         oub_we,
  output logic         oub_buf,
  output logic [7:0]   oub_row,
  output logic [4:0]   oub_word,
  output logic [63:0]  oub_wdata,
  output logic [7:0]   oub_wmask,
  input  logic         oub_gnt,
  input  logic [63:0]  oub_rdata,
  input  logic         oub_rvalid,

  // inner pass 2 jobs
  output logic         p2_req,
  output logic         p2_buf,
  output logic [7:0]   p2_row,
  input  logic         p2_gnt,
  input  logic         p2_done,
  input  logic         p2_ok,
  output logic [4:0]   p2_sectors,

  output logic         busy,
  output logic         idle
);

  localparam int LANES  = OUTER_LANES;
  localparam int HALVES = LANES / 8;
  localparam int GROUPS = (WORDS_PER_ROW + HALVES - 1) / HALVES;
  localparam int READS  = ROWS * HALVES / 2;
  localparam int FOLDS  = READS;

  // ----------------------------------------------------------------------------
  // Position to recording row
  // ----------------------------------------------------------------------------

  function automatic logic [7:0] row_of(input logic [7:0] position);
    logic [7:0] sector;
    logic [7:0] offset;
    if (position >= 8'd192) begin
      row_of = 8'((position - 8'd192) * 8'd13 + 8'd12);
    end else begin
      sector = position / 8'd12;
      offset = position - sector * 8'd12;
      row_of = 8'(sector * 8'd13 + offset);
    end
  endfunction

  // row_fail in codeword order
  logic [207:0] fail_map;
  logic [207:0] erase_map;
  logic         errors_only;

  for (genvar j = 0; j < ROWS; j++) begin : g_map
    localparam int ROW = (j >= 192) ? 13 * (j - 192) + 12 : 13 * (j / 12) + j % 12;
    assign fail_map[j] = row_fail[ROW];
  end

  assign erase_map = errors_only ? '0 : fail_map;

  // ----------------------------------------------------------------------------
  // Block sequence
  // ----------------------------------------------------------------------------

  typedef enum logic [2:0] {
    IDLE,
    OUTER,
    JOB_SCAN,
    JOB_REQUEST,
    JOB_WAIT,
    FINISH
  } phase_t;

  phase_t     phase;
  logic       clear;
  logic       block_buf;
  logic       outer_done;
  logic       outer_finished;
  logic       engines_idle;
  logic [7:0] job_row;
  logic [3:0] job_offset;
  logic       row_finished;

  // march clear
  // A copy of the MBIST march flag, loaded from the same synchronized
  // bist_en and placed beside the decoder. It rises with bist_active, so the
  // decoder is idle from the second march cycle, and the flag's own tree to
  // the macros gains no loads. It overrides the control state only, so the
  // data registers keep their logic.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      clear <= 1'b0;
    else
      clear <= bist_en_sync;
  end

  assign outer_finished = phase == OUTER && outer_done && engines_idle && !col_set;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      block_buf <= 1'b0;
      job_row <= 8'd0;
      outer_end <= 1'b0;
      dec_done <= 1'b0;
    end else begin
      outer_end <= 1'b0;
      dec_done <= 1'b0;
      case (phase)
        IDLE: begin
          if (dec_start) begin
            phase <= OUTER;
            block_buf <= dec_buf;
          end
        end
        OUTER: begin
          if (outer_finished) begin
            phase <= JOB_SCAN;
            job_row <= 8'd0;
            outer_end <= 1'b1;
          end
        end
        JOB_SCAN: begin
          if (row_fail[job_row])
            phase <= JOB_REQUEST;
          else if (job_row == 8'd207)
            phase <= FINISH;
          else
            job_row <= job_row + 8'd1;
        end
        JOB_REQUEST: begin
          if (p2_gnt)
            phase <= p2_done ? JOB_SCAN : JOB_WAIT;
          if (p2_gnt && p2_done) begin
            if (job_row == 8'd207)
              phase <= FINISH;
            job_row <= job_row + 8'd1;
          end
        end
        JOB_WAIT: begin
          if (p2_done) begin
            phase <= (job_row == 8'd207) ? FINISH : JOB_SCAN;
            job_row <= job_row + 8'd1;
          end
        end
        FINISH: begin
          dec_done <= 1'b1;
          phase <= IDLE;
        end
        default: phase <= IDLE;
      endcase

      if (clear) begin
        phase <= IDLE;
        outer_end <= 1'b0;
        dec_done <= 1'b0;
      end
    end
  end

  // pass-2 progress for readout
  // p2_sectors counts the leading sectors whose 13 rows pass 2 is done with,
  // and reads 16 while no pass 2 is pending.
  assign row_finished = (phase == JOB_SCAN && !row_fail[job_row])
                     || (phase == JOB_REQUEST && p2_gnt && p2_done)
                     || (phase == JOB_WAIT && p2_done);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_offset <= 4'd0;
      p2_sectors <= 5'd16;
    end else begin
      if (outer_finished) begin
        job_offset <= 4'd0;
        p2_sectors <= 5'd0;
      end else if (row_finished) begin
        job_offset <= (job_offset == 4'd12) ? 4'd0 : job_offset + 4'd1;
        if (job_offset == 4'd12)
          p2_sectors <= p2_sectors + 5'd1;
      end

      if (clear)
        p2_sectors <= 5'd16;
    end
  end

  assign busy = phase != IDLE;
  assign p2_req = phase == JOB_REQUEST;
  assign p2_buf = block_buf;
  assign p2_row = job_row;

  // ----------------------------------------------------------------------------
  // Erasure locator
  // ----------------------------------------------------------------------------

  logic              erasure_ready;
  logic [4:0]        erasure_count;
  logic [16:0][7:0]  gamma;
  logic [15:0][7:0]  erasure_x;
  logic              start;

  assign start = phase == IDLE && dec_start;

  outer_erasure u_erasure (
    .clk           (clk),
    .rst_n         (rst_n),
    .clear         (clear),
    .start         (start),
    .erase_map     (fail_map),
    .ready         (erasure_ready),
    .errors_only   (errors_only),
    .erasure_count (erasure_count),
    .gamma         (gamma),
    .erasure_x     (erasure_x)
  );

  // ----------------------------------------------------------------------------
  // Client ports: read tags and read data register
  // ----------------------------------------------------------------------------

  logic [1:0]        port_req;
  logic [1:0]        port_we;
  logic [1:0][7:0]   port_row;
  logic [1:0][4:0]   port_word;
  logic [1:0][63:0]  port_wdata;
  logic [1:0][7:0]   port_wmask;
  logic [1:0]        port_gnt;
  logic [1:0][63:0]  port_rdata;
  logic [1:0]        port_rvalid;
  logic [1:0]        port_patch;

  assign oua_req   = port_req[0];
  assign oua_we    = port_we[0];
  assign oua_buf   = block_buf;
  assign oua_row   = port_row[0];
  assign oua_word  = port_word[0];
  assign oua_wdata = port_wdata[0];
  assign oua_wmask = port_wmask[0];
  assign oub_req   = port_req[1];
  assign oub_we    = port_we[1];
  assign oub_buf   = block_buf;
  assign oub_row   = port_row[1];
  assign oub_word  = port_word[1];
  assign oub_wdata = port_wdata[1];
  assign oub_wmask = port_wmask[1];
  assign port_gnt    = {oub_gnt, oua_gnt};
  assign port_rdata  = {oub_rdata, oua_rdata};
  assign port_rvalid = {oub_rvalid, oua_rvalid};

  // read data is registered before use, with a tag telling syndrome reads
  // from correction reads
  logic [1:0]       tag_issue;
  logic [1:0]       tag_wait;
  logic [1:0][63:0] read_data;
  logic [1:0]       read_valid;
  logic [1:0]       read_patch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_issue <= '0;
      tag_wait <= '0;
      read_data <= '0;
      read_valid <= '0;
      read_patch <= '0;
    end else begin
      tag_issue <= port_patch;
      tag_wait <= tag_issue;
      read_valid <= port_rvalid;
      read_patch <= tag_wait;
      for (int c = 0; c < 2; c++)
        if (port_rvalid[c])
          read_data[c] <= port_rdata[c];

      if (clear) begin
        tag_issue <= '0;
        tag_wait <= '0;
        read_valid <= '0;
        read_patch <= '0;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Syndrome reads
  // ----------------------------------------------------------------------------

  logic       issue_active;
  logic [4:0] issue_group;
  logic [7:0] issue_a;
  logic [7:0] issue_b;
  logic       want_a;
  logic       want_b;
  logic       take_a;
  logic       take_b;
  logic       issue_complete;
  logic       ring_idle;
  logic       last_issue_group;
  logic [7:0] position_a;
  logic [7:0] position_b;

  assign last_issue_group = issue_group == 5'(GROUPS - 1);

  always_comb begin
    if (HALVES == 1) begin
      want_a = issue_active && issue_a != 8'(READS) && issue_a <= issue_b;
      want_b = issue_active && issue_b != 8'(READS) && issue_b <= issue_a;
      position_a = {issue_a[6:0], 1'b0};
      position_b = {issue_b[6:0], 1'b1};
      issue_complete = issue_a == 8'(READS) && issue_b == 8'(READS);
    end else begin
      // upper lanes run one row behind, so both words of a cycle are in different macros
      want_a = issue_active && issue_a != 8'(READS);
      want_b = issue_active && issue_b != 8'(READS) && !last_issue_group
            && (issue_b < issue_a || issue_a == 8'(READS));
      position_a = issue_a;
      position_b = issue_b;
      issue_complete = issue_a == 8'(READS) && (issue_b == 8'(READS) || last_issue_group);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_active <= 1'b0;
      issue_group <= 5'd0;
      issue_a <= 8'd0;
      issue_b <= 8'd0;
    end else begin
      if (start) begin
        issue_active <= 1'b1;
        issue_group <= 5'd0;
        issue_a <= 8'd0;
        issue_b <= 8'd0;
      end else if (issue_active) begin
        if (take_a)
          issue_a <= issue_a + 8'd1;
        if (take_b)
          issue_b <= issue_b + 8'd1;
        // next group once the ring is free to take this one
        if (issue_complete) begin
          if (last_issue_group) begin
            issue_active <= 1'b0;
          end else if (ring_idle && erasure_ready) begin
            issue_group <= issue_group + 5'd1;
            issue_a <= 8'd0;
            issue_b <= 8'd0;
          end
        end
      end

      if (clear)
        issue_active <= 1'b0;
    end
  end

  // ----------------------------------------------------------------------------
  // Syndrome folds
  // ----------------------------------------------------------------------------

  logic [1:0]        fold_data_valid;
  logic [1:0][63:0]  fold_data;
  logic [1:0]        hold_valid;
  logic [1:0][63:0]  hold_data;
  logic              fold_a;
  logic              fold_b;
  logic [7:0]        fold_count_a;
  logic [7:0]        fold_count_b;
  logic [4:0]        fold_group;
  logic              syndrome_ready;
  logic [4:0]        syndrome_group;
  logic              ring_load;
  logic              group_folded;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      fold_data_valid[c] = hold_valid[c] || (read_valid[c] && !read_patch[c]);
      fold_data[c] = hold_valid[c] ? hold_data[c] : read_data[c];
    end
    if (HALVES == 1) begin
      fold_a = fold_data_valid[0] && fold_data_valid[1];
      fold_b = fold_a;
      group_folded = fold_a && fold_count_a == 8'(FOLDS - 1);
    end else begin
      fold_a = read_valid[0] && !read_patch[0];
      fold_b = read_valid[1] && !read_patch[1];
      group_folded = (fold_count_a == 8'(FOLDS) || (fold_a && fold_count_a == 8'(FOLDS - 1)))
                  && (fold_group == 5'(GROUPS - 1) || fold_count_b == 8'(FOLDS)
                      || (fold_b && fold_count_b == 8'(FOLDS - 1)));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= '0;
      hold_data <= '0;
      fold_count_a <= 8'd0;
      fold_count_b <= 8'd0;
      fold_group <= 5'd0;
      syndrome_ready <= 1'b0;
      syndrome_group <= 5'd0;
    end else begin
      if (start) begin
        hold_valid <= '0;
        fold_count_a <= 8'd0;
        fold_count_b <= 8'd0;
        fold_group <= 5'd0;
        syndrome_ready <= 1'b0;
      end else begin
        // a read that arrives before its partner waits in the hold register
        if (HALVES == 1) begin
          for (int c = 0; c < 2; c++) begin
            if (fold_a) begin
              if (hold_valid[c]) begin
                hold_valid[c] <= read_valid[c] && !read_patch[c];
                hold_data[c] <= read_data[c];
              end
            end else if (read_valid[c] && !read_patch[c]) begin
              hold_valid[c] <= 1'b1;
              hold_data[c] <= read_data[c];
            end
          end
        end

        if (group_folded) begin
          fold_count_a <= 8'd0;
          fold_count_b <= 8'd0;
          fold_group <= fold_group + 5'd1;
        end else begin
          if (fold_a)
            fold_count_a <= fold_count_a + 8'd1;
          if (fold_b && HALVES == 2)
            fold_count_b <= fold_count_b + 8'd1;
        end

        if (group_folded) begin
          syndrome_ready <= 1'b1;
          syndrome_group <= fold_group;
        end else if (ring_load) begin
          syndrome_ready <= 1'b0;
        end
      end

      if (clear) begin
        hold_valid <= '0;
        syndrome_ready <= 1'b0;
      end
    end
  end

  // syndrome array, one clock gate per client half
  logic [HALVES-1:0] clk_syndrome;

  for (genvar h = 0; h < HALVES; h++) begin : g_gate_syndrome
    mantis_clock_gate u_gate_syndrome (
      .clk_in      (clk),
      .enable      (h == 0 ? fold_a : fold_b),
      .test_enable (scan_en),
      .clk_out     (clk_syndrome[h])
    );
  end

  logic [LANES-1:0][15:0][7:0] syndrome;

  for (genvar l = 0; l < LANES; l++) begin : g_syndrome
    localparam int CLIENT = l / 8;
    localparam int BYTE   = l % 8;
    if (HALVES == 1) begin : g_pair
      outer_syndrome_lane #(.FOLD(2)) u_lane (
        .clk      (clk_syndrome[0]),
        .rst_n    (rst_n),
        .first    (fold_count_a == 8'd0),
        .byte_a   (fold_data[0][63 - 8 * BYTE -: 8]),
        .byte_b   (fold_data[1][63 - 8 * BYTE -: 8]),
        .syndrome (syndrome[l])
      );
    end else begin : g_single
      outer_syndrome_lane #(.FOLD(1)) u_lane (
        .clk      (clk_syndrome[CLIENT]),
        .rst_n    (rst_n),
        .first    (CLIENT == 0 ? fold_count_a == 8'd0 : fold_count_b == 8'd0),
        .byte_a   (fold_data[CLIENT][63 - 8 * BYTE -: 8]),
        .byte_b   (8'h00),
        .syndrome (syndrome[l])
      );
    end
  end

  // ----------------------------------------------------------------------------
  // Key equation ring
  // ----------------------------------------------------------------------------

  logic                        ring_full;
  logic [4:0]                  ring_group;
  logic                        ring_finished;
  logic [LANES-1:0][8:0][7:0]  ring_sigma;
  logic [LANES-1:0][15:0][7:0] ring_omega;
  logic [LANES-1:0][4:0]       ring_length;
  logic                        check_load;
  logic                        ring_stopped;

  assign ring_idle = !ring_full;
  assign ring_load = syndrome_ready && !ring_full && erasure_ready;

  outer_bm #(.RING(LANES)) u_ring (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .clear         (clear),
    .load          (ring_load),
    .syndrome      (syndrome),
    .erasure_count (erasure_count),
    .erasure_x     (erasure_x),
    .finished      (ring_finished),
    .sigma         (ring_sigma),
    .omega         (ring_omega),
    .length        (ring_length),
    .idle          (ring_stopped)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_full <= 1'b0;
      ring_group <= 5'd0;
    end else begin
      if (ring_load) begin
        ring_full <= 1'b1;
        ring_group <= syndrome_group;
      end else if (check_load) begin
        ring_full <= 1'b0;
      end

      if (clear)
        ring_full <= 1'b0;
    end
  end

  // ----------------------------------------------------------------------------
  // Root check
  // ----------------------------------------------------------------------------

  logic                        check_full;
  logic [4:0]                  check_group;
  logic                        check_finished;
  logic [LANES-1:0]            check_ok;
  logic [LANES-1:0][8:0][7:0]  check_sigma;
  logic [LANES-1:0][15:0][7:0] check_omega;
  logic [LANES-1:0]            ring_lanes;
  logic                        chien_load;
  logic                        check_stopped;

  always_comb begin
    for (int l = 0; l < LANES; l++)
      ring_lanes[l] = LANES * int'(ring_group) + l < COLS;
  end

  assign check_load = ring_full && ring_finished && !check_full;

  outer_check #(.LANES(LANES)) u_check (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .clear         (clear),
    .load          (check_load),
    .lane_valid    (ring_lanes),
    .sigma_in      (ring_sigma),
    .length_in     (ring_length),
    .omega_in      (ring_omega),
    .erasure_count (erasure_count),
    .erase_map     (erase_map),
    .finished      (check_finished),
    .lane_ok       (check_ok),
    .sigma_out     (check_sigma),
    .omega_out     (check_omega),
    .idle          (check_stopped)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_full <= 1'b0;
      check_group <= 5'd0;
    end else begin
      if (check_load) begin
        check_full <= 1'b1;
        check_group <= ring_group;
      end else if (chien_load) begin
        check_full <= 1'b0;
      end

      if (clear)
        check_full <= 1'b0;
    end
  end

  // ----------------------------------------------------------------------------
  // Correction search and failed columns
  // ----------------------------------------------------------------------------

  logic                  chien_full;
  logic [4:0]            chien_group;
  logic                  chien_running;
  logic                  entry_valid;
  logic [7:0]            entry_position;
  logic [LANES-1:0]      entry_mask;
  logic [LANES-1:0][7:0] entry_value;
  logic                  entry_taken;
  logic [LANES-1:0]      column_pending;
  logic [LANES-1:0]      check_lanes;
  logic                  clk_chien;

  always_comb begin
    for (int l = 0; l < LANES; l++)
      check_lanes[l] = LANES * int'(check_group) + l < COLS;
  end

  assign chien_load = check_full && check_finished && !chien_full && column_pending == '0;

  mantis_clock_gate u_gate_chien (
    .clk_in      (clk),
    .enable      (chien_load || chien_running),
    .test_enable (scan_en),
    .clk_out     (clk_chien)
  );

  outer_chien #(.LANES(LANES)) u_chien (
    .clk            (clk_chien),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .clear          (clear),
    .load           (chien_load),
    .lane_ok        (check_ok),
    .sigma          (check_sigma),
    .omega          (check_omega),
    .gamma          (gamma),
    .erase_map      (erase_map),
    .running        (chien_running),
    .entry_valid    (entry_valid),
    .entry_position (entry_position),
    .entry_mask     (entry_mask),
    .entry_value    (entry_value),
    .entry_taken    (entry_taken)
  );

  // failed columns, one per cycle
  logic [$clog2(LANES)-1:0] column_lane;

  always_comb begin
    column_lane = '0;
    for (int l = LANES - 1; l >= 0; l--)
      if (column_pending[l])
        column_lane = l[$clog2(LANES)-1:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chien_full <= 1'b0;
      chien_group <= 5'd0;
      column_pending <= '0;
      col_set <= 1'b0;
      col_idx <= 8'd0;
      outer_done <= 1'b0;
    end else begin
      if (start) begin
        outer_done <= 1'b0;
      end else begin
        col_set <= 1'b0;
        if (chien_load) begin
          chien_full <= 1'b1;
          chien_group <= check_group;
          column_pending <= check_lanes & ~check_ok;
        end else begin
          if (chien_full && !chien_running) begin
            chien_full <= 1'b0;
            if (chien_group == 5'(GROUPS - 1))
              outer_done <= 1'b1;
          end
          if (column_pending != '0) begin
            col_set <= 1'b1;
            col_idx <= 8'(LANES * int'(chien_group) + int'(column_lane));
            column_pending[column_lane] <= 1'b0;
          end
        end
      end

      if (clear) begin
        chien_full <= 1'b0;
        column_pending <= '0;
        col_set <= 1'b0;
        outer_done <= 1'b0;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Read-modify-write engines, one per client
  // ----------------------------------------------------------------------------

  typedef enum logic [1:0] {
    PATCH_IDLE,
    PATCH_READ,
    PATCH_WAIT,
    PATCH_WRITE
  } patch_t;

  patch_t           patch_state [2];
  logic [1:0][7:0]  patch_row;
  logic [1:0][4:0]  patch_word;
  logic [1:0][7:0]  patch_mask;
  logic [1:0][63:0] patch_value;
  logic [1:0]       patch_send;
  logic [1:0]       half_sent;
  logic [7:0]       entry_row;

  assign entry_row = row_of(entry_position);

  // entry halves to engines
  always_comb begin
    patch_send = '0;
    if (HALVES == 1) begin
      if (entry_valid) begin
        if (patch_state[0] == PATCH_IDLE)
          patch_send[0] = 1'b1;
        else if (patch_state[1] == PATCH_IDLE)
          patch_send[1] = 1'b1;
      end
      entry_taken = |patch_send;
    end else begin
      entry_taken = entry_valid;
      for (int h = 0; h < HALVES; h++) begin
        if (entry_valid && !half_sent[h] && entry_mask[8 * h +: 8] != 8'h00) begin
          if (patch_state[h] == PATCH_IDLE)
            patch_send[h] = 1'b1;
          else
            entry_taken = 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int e = 0; e < 2; e++)
        patch_state[e] <= PATCH_IDLE;
      patch_row <= '0;
      patch_word <= '0;
      patch_mask <= '0;
      patch_value <= '0;
      half_sent <= '0;
    end else begin
      half_sent <= entry_taken ? '0 : half_sent | patch_send;
      for (int e = 0; e < 2; e++) begin
        case (patch_state[e])
          PATCH_IDLE: begin
            if (patch_send[e]) begin
              patch_state[e] <= PATCH_READ;
              patch_row[e] <= entry_row;
              for (int k = 0; k < 8; k++) begin
                if (HALVES == 1) begin
                  patch_word[e] <= chien_group;
                  patch_mask[e][k] <= entry_mask[k];
                  patch_value[e][63 - 8 * k -: 8] <= entry_mask[k] ? entry_value[k] : 8'h00;
                end else begin
                  patch_word[e] <= 5'(2 * int'(chien_group) + e);
                  patch_mask[e][k] <= entry_mask[8 * e + k];
                  patch_value[e][63 - 8 * k -: 8] <= entry_mask[8 * e + k] ? entry_value[8 * e + k] : 8'h00;
                end
              end
            end
          end
          PATCH_READ: begin
            if (port_gnt[e])
              patch_state[e] <= PATCH_WAIT;
          end
          PATCH_WAIT: begin
            if (port_rvalid[e] && tag_wait[e]) begin
              patch_state[e] <= PATCH_WRITE;
              patch_value[e] <= patch_value[e] ^ port_rdata[e];
            end
          end
          PATCH_WRITE: begin
            if (port_gnt[e])
              patch_state[e] <= PATCH_IDLE;
          end
          default: patch_state[e] <= PATCH_IDLE;
        endcase
      end

      if (clear) begin
        for (int e = 0; e < 2; e++)
          patch_state[e] <= PATCH_IDLE;
        half_sent <= '0;
      end
    end
  end

  assign engines_idle = patch_state[0] == PATCH_IDLE && patch_state[1] == PATCH_IDLE && !entry_valid;

  assign idle = phase == IDLE && !issue_active && hold_valid == '0 && !syndrome_ready && erasure_ready
             && !ring_full && ring_stopped && !check_full && check_stopped && !chien_full && !chien_running
             && column_pending == '0 && !col_set && engines_idle && tag_issue == '0 && tag_wait == '0
             && read_valid == '0;

  // ----------------------------------------------------------------------------
  // Port requests: corrections first, then syndrome reads
  // ----------------------------------------------------------------------------

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      port_req[c] = 1'b0;
      port_we[c] = 1'b0;
      port_row[c] = patch_row[c];
      port_word[c] = patch_word[c];
      port_wdata[c] = patch_value[c];
      port_wmask[c] = patch_mask[c];
      port_patch[c] = 1'b0;
      if (patch_state[c] == PATCH_READ) begin
        port_req[c] = 1'b1;
        port_patch[c] = port_gnt[c];
      end else if (patch_state[c] == PATCH_WRITE) begin
        port_req[c] = 1'b1;
        port_we[c] = 1'b1;
      end else if (c == 0 ? want_a : want_b) begin
        port_req[c] = 1'b1;
        port_row[c] = row_of(c == 0 ? position_a : position_b);
        port_word[c] = (HALVES == 1) ? issue_group : 5'(2 * int'(issue_group) + c);
        port_wmask[c] = 8'h00;
      end
    end
    take_a = want_a && patch_state[0] != PATCH_READ && patch_state[0] != PATCH_WRITE && port_gnt[0];
    take_b = want_b && patch_state[1] != PATCH_READ && patch_state[1] != PATCH_WRITE && port_gnt[1];
  end

  // pass 2 result is kept by the inner decoder
  logic unused;
  assign unused = p2_ok;

endmodule
