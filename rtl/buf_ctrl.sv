// ----------------------------------------------------------------------------
// buf_ctrl.sv   Block buffers, client arbitration and descriptors
// ----------------------------------------------------------------------------

module buf_ctrl
  import mantis_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  // client 0, ingest
  input  logic          ing_req,
  input  logic          ing_we,
  input  logic          ing_buf,
  input  logic [7:0]    ing_row,
  input  logic [4:0]    ing_word,
  input  logic [63:0]   ing_wdata,
  input  logic [7:0]    ing_wmask,
  output logic          ing_gnt,

  // client 1, inner decoder
  input  logic          inr_req,
  input  logic          inr_we,
  input  logic          inr_buf,
  input  logic [7:0]    inr_row,
  input  logic [4:0]    inr_word,
  input  logic [63:0]   inr_wdata,
  input  logic [7:0]    inr_wmask,
  output logic          inr_gnt,
  output logic [63:0]   inr_rdata,
  output logic          inr_rvalid,

  // client 2, outer decoder even lanes
  input  logic          oua_req,
  input  logic          oua_we,
  input  logic          oua_buf,
  input  logic [7:0]    oua_row,
  input  logic [4:0]    oua_word,
  input  logic [63:0]   oua_wdata,
  input  logic [7:0]    oua_wmask,
  output logic          oua_gnt,
  output logic [63:0]   oua_rdata,
  output logic          oua_rvalid,

  // client 3, outer decoder odd lanes
  input  logic          oub_req,
  input  logic          oub_we,
  input  logic          oub_buf,
  input  logic [7:0]    oub_row,
  input  logic [4:0]    oub_word,
  input  logic [63:0]   oub_wdata,
  input  logic [7:0]    oub_wmask,
  output logic          oub_gnt,
  output logic [63:0]   oub_rdata,
  output logic          oub_rvalid,

  // client 4, readout
  input  logic          rdo_req,
  input  logic          rdo_we,
  input  logic          rdo_buf,
  input  logic [7:0]    rdo_row,
  input  logic [4:0]    rdo_word,
  output logic          rdo_gnt,
  output logic [63:0]   rdo_rdata,
  output logic          rdo_rvalid,

  // fill descriptor
  input  logic          acq_req,
  output logic          acq_gnt,
  output logic          acq_buf,
  input  config_t       acq_config,
  input  logic          acq_discontinuity,
  input  logic          fill_done,
  input  logic          fill_abort,

  // row bits
  input  logic          row_set,
  input  logic          row_clr,
  input  logic          row_buf,
  input  logic [7:0]    row_idx,

  // outer pass
  output logic          dec_start,
  output logic          dec_buf,
  output logic [207:0]  dec_row_fail,
  input  logic          col_set,
  input  logic [7:0]    col_idx,
  input  logic          outer_end,
  input  logic          dec_done,

  // readout
  output logic          rd_start,
  output logic          rd_buf,
  output config_t       rd_config,
  output logic [207:0]  rd_row_fail,
  output logic [181:0]  rd_col_fail,
  output logic          rd_discontinuity,
  input  logic          sec_set,
  input  logic [3:0]    sec_idx,
  input  logic          rd_release,
  input  logic          rd_abort,
  input  logic          window_held,
  input  logic          link_up,

  // status
  output logic          stat_busy,
  output logic          release_pulse,
  output logic          release_uncorrectable,
  output logic          march_lost,
  output logic          link_lost,

  // BIST
  input  logic          bist_active,
  input  logic          bist_men,
  input  logic          bist_wen,
  input  logic          bist_ren,
  input  logic [9:0]    bist_addr,
  input  logic          bist_data,
  input  logic          bist_compare,
  input  logic          bist_expect,
  input  logic          bist_clear,
  output logic [9:0]    bist_fail
);

  localparam int CLIENTS = 5;
  localparam int MACROS  = 10;

  // ==========================================================================
  // Client requests
  // ==========================================================================

  logic [CLIENTS-1:0] client_req;
  logic [CLIENTS-1:0] client_we;
  logic [CLIENTS-1:0] client_buf;
  logic [7:0]         client_row   [CLIENTS];
  logic [4:0]         client_word  [CLIENTS];
  logic [63:0]        client_wdata [CLIENTS];
  logic [7:0]         client_wmask [CLIENTS];

  assign client_req = {rdo_req, oub_req, oua_req, inr_req, ing_req};
  assign client_we  = {rdo_we, oub_we, oua_we, inr_we, ing_we};
  assign client_buf = {rdo_buf, oub_buf, oua_buf, inr_buf, ing_buf};

  assign client_row[0] = ing_row;
  assign client_row[1] = inr_row;
  assign client_row[2] = oua_row;
  assign client_row[3] = oub_row;
  assign client_row[4] = rdo_row;

  assign client_word[0] = ing_word;
  assign client_word[1] = inr_word;
  assign client_word[2] = oua_word;
  assign client_word[3] = oub_word;
  assign client_word[4] = rdo_word;

  assign client_wdata[0] = ing_wdata;
  assign client_wdata[1] = inr_wdata;
  assign client_wdata[2] = oua_wdata;
  assign client_wdata[3] = oub_wdata;
  assign client_wdata[4] = '0;

  assign client_wmask[0] = ing_wmask;
  assign client_wmask[1] = inr_wmask;
  assign client_wmask[2] = oua_wmask;
  assign client_wmask[3] = oub_wmask;
  assign client_wmask[4] = '0;

  // macro and address of each request
  // With row = 16 h + l and 16 = 3 * 5 + 1, the macro is (h + l) mod 5 and
  // row div 5 = 3 h + h div 5 + l div 5 + carry, carry = (h mod 5 + l mod 5 >= 5).
  // The residues are one-hot, which keeps adders off the grant path.
  logic [4:0]         high_residue  [CLIENTS];
  logic [4:0]         low_residue   [CLIENTS];
  logic [4:0]         row_position  [CLIENTS];
  logic               residue_carry [CLIENTS];
  logic [9:0]         high_base     [CLIENTS];
  logic [9:0]         low_base      [CLIENTS];
  logic [9:0]         client_addr   [CLIENTS];
  logic [MACROS-1:0]  client_target [CLIENTS];

  always_comb begin
    for (int k = 0; k < CLIENTS; k++) begin
      high_residue[k] = 5'b00001 << (client_row[k][7:4] % 4'd5);
      low_residue[k] = 5'b00001 << (client_row[k][3:0] % 4'd5);

      row_position[k] = '0;
      residue_carry[k] = 1'b0;
      for (int i = 0; i < 5; i++) begin
        for (int j = 0; j < 5; j++) begin
          if (high_residue[k][i] && low_residue[k][j]) begin
            row_position[k][(i + j) % 5] = 1'b1;
            if (i + j >= 5)
              residue_carry[k] = 1'b1;
          end
        end
      end

      high_base[k] = (10'd3 * 10'(client_row[k][7:4]) + 10'(client_row[k][7:4] / 4'd5)) * 10'd23;
      low_base[k] = (10'(client_row[k][3:0] / 4'd5) + 10'(residue_carry[k])) * 10'd23;
      client_addr[k] = high_base[k] + low_base[k] + 10'(client_word[k]);

      client_target[k] = {row_position[k] & {5{client_buf[k]}}, row_position[k] & {5{~client_buf[k]}}};
    end
  end

  // ==========================================================================
  // Arbitration, fixed priority per macro
  // ==========================================================================

  logic [CLIENTS-1:0] macro_request [MACROS];
  logic [CLIENTS-1:0] macro_select  [MACROS];
  logic [CLIENTS-1:0] client_gnt;
  logic [CLIENTS-1:0] client_read;

  always_comb begin
    for (int m = 0; m < MACROS; m++) begin
      for (int k = 0; k < CLIENTS; k++)
        macro_request[m][k] = client_req[k] & client_target[k][m];
    end
  end

  // lowest client number wins
  always_comb begin
    for (int m = 0; m < MACROS; m++) begin
      for (int k = 0; k < CLIENTS; k++) begin
        macro_select[m][k] = macro_request[m][k];
        for (int j = 0; j < k; j++) begin
          if (macro_request[m][j])
            macro_select[m][k] = 1'b0;
        end
      end
    end
  end

  // grants from pairwise compares, off the high-fanout select nets
  always_comb begin
    for (int k = 0; k < CLIENTS; k++) begin
      client_gnt[k] = client_req[k] & ~bist_active;
      for (int j = 0; j < k; j++) begin
        if (client_req[j] && client_buf[j] == client_buf[k] && |(row_position[j] & row_position[k]))
          client_gnt[k] = 1'b0;
      end
    end
  end

  assign client_read = client_gnt & ~client_we;

  assign ing_gnt = client_gnt[0];
  assign inr_gnt = client_gnt[1];
  assign oua_gnt = client_gnt[2];
  assign oub_gnt = client_gnt[3];
  assign rdo_gnt = client_gnt[4];

  // ==========================================================================
  // Buffer macros
  // ==========================================================================

  logic [MACROS-1:0]  macro_men;
  logic [MACROS-1:0]  macro_wen;
  logic [9:0]         macro_addr  [MACROS];
  logic [63:0]        macro_wdata [MACROS];
  logic [7:0]         macro_wmask [MACROS];
  logic [63:0]        macro_rdata [MACROS];

  // granted request to its macro
  always_comb begin
    for (int m = 0; m < MACROS; m++) begin
      macro_men[m] = |macro_request[m] & ~bist_active;
      macro_wen[m] = 1'b0;
      macro_addr[m] = '0;
      macro_wdata[m] = '0;
      macro_wmask[m] = '0;
      for (int k = 0; k < CLIENTS; k++) begin
        if (macro_select[m][k]) begin
          macro_wen[m] = macro_wen[m] | client_we[k];
          macro_addr[m] = macro_addr[m] | client_addr[k];
          macro_wdata[m] = macro_wdata[m] | client_wdata[k];
          macro_wmask[m] = macro_wmask[m] | client_wmask[k];
        end
      end
    end
  end

  for (genvar m = 0; m < MACROS; m++) begin : gen_macro
    mantis_sram_1024x64 u_sram (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .men          (macro_men[m]),
      .wen          (macro_wen[m]),
      .addr         (macro_addr[m]),
      .wdata        (macro_wdata[m]),
      .wmask        (macro_wmask[m]),
      .rdata        (macro_rdata[m]),
      .bist_en      (bist_active),
      .bist_men     (bist_men),
      .bist_wen     (bist_wen),
      .bist_ren     (bist_ren),
      .bist_addr    (bist_addr),
      .bist_data    (bist_data),
      .bist_compare (bist_compare),
      .bist_expect  (bist_expect),
      .bist_clear   (bist_clear),
      .bist_fail    (bist_fail[m])
    );
  end

  // ==========================================================================
  // Read return, two cycles after the grant
  // ==========================================================================

  logic [MACROS-1:0]  read_macro   [1:CLIENTS-1];
  logic [MACROS-1:0]  return_macro [1:CLIENTS-1];
  logic [63:0]        return_data  [1:CLIENTS-1];
  logic [CLIENTS-1:1] return_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 1; k < CLIENTS; k++) begin
        read_macro[k] <= '0;
        return_macro[k] <= '0;
      end
    end else begin
      for (int k = 1; k < CLIENTS; k++) begin
        read_macro[k] <= client_read[k] ? client_target[k] : '0;
        return_macro[k] <= read_macro[k];
      end
    end
  end

  always_comb begin
    for (int k = 1; k < CLIENTS; k++) begin
      return_valid[k] = |return_macro[k];
      return_data[k] = '0;
      for (int m = 0; m < MACROS; m++) begin
        if (return_macro[k][m])
          return_data[k] = return_data[k] | macro_rdata[m];
      end
    end
  end

  assign inr_rdata  = return_data[1];
  assign inr_rvalid = return_valid[1];
  assign oua_rdata  = return_data[2];
  assign oua_rvalid = return_valid[2];
  assign oub_rdata  = return_data[3];
  assign oub_rvalid = return_valid[3];
  assign rdo_rdata  = return_data[4];
  assign rdo_rvalid = return_valid[4];

  // ==========================================================================
  // Descriptors
  // ==========================================================================

  buf_state_t    state         [2];
  config_t       block_config  [2];
  logic [207:0]  row_fail      [2];
  logic [181:0]  col_fail      [2];
  logic [15:0]   sector_fail   [2];
  logic [1:0]    discontinuity;
  logic          newest;
  logic          fill_buf;
  logic          decoding;
  logic          reading;
  logic          lost_pending;
  logic          drop_pending;

  logic [1:0]    free_buf;
  logic [1:0]    decode_ready;
  logic [1:0]    read_ready;
  logic          acquire;
  logic          decode_launch;
  logic          decode_pick;
  logic          read_launch;
  logic          read_pick;
  logic          read_end;
  logic          abort_now;
  logic          march_drop;
  logic          link_drop;

  // buffer selection, oldest first
  // A buffer whose readout ended while pass 2 still works in it is taken
  // again only after dec_done, so that no pass-2 write or row mark lands in
  // the next block.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      free_buf[b] = state[b] == BUF_FREE && !(decoding && dec_buf == 1'(b));
      decode_ready[b] = state[b] == BUF_DECODE;
      read_ready[b] = state[b] == BUF_READ;
    end
  end

  assign acq_gnt = acq_req & |free_buf & ~bist_active;
  assign acq_buf = ~free_buf[0];
  assign acquire = acq_gnt;

  assign decode_pick = &decode_ready ? ~newest : decode_ready[1];
  assign decode_launch = ~decoding & |decode_ready & ~bist_active;

  assign read_pick = &read_ready ? ~newest : read_ready[1];
  assign read_launch = ~reading & |read_ready & link_up & ~bist_active;

  assign abort_now = reading & rd_abort;

  // A march drops the block in flight, in a buffer or still in the window
  assign march_drop = bist_active & (~&free_buf | window_held);
  assign read_end = reading & (rd_release | rd_abort);

  // words left in the window at a DSP-side clear
  assign link_drop = ~link_up & window_held & ~bist_active;

  // ownership and hand-over
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state[0] <= BUF_FREE;
      state[1] <= BUF_FREE;
      newest <= 1'b0;
      fill_buf <= 1'b0;
      decoding <= 1'b0;
      dec_start <= 1'b0;
      dec_buf <= 1'b0;
      reading <= 1'b0;
      rd_start <= 1'b0;
      rd_buf <= 1'b0;
    end else if (bist_active) begin
      state[0] <= BUF_FREE;
      state[1] <= BUF_FREE;
      decoding <= 1'b0;
      dec_start <= 1'b0;
      reading <= 1'b0;
      rd_start <= 1'b0;
    end else begin
      dec_start <= decode_launch;
      rd_start <= read_launch;

      if (acquire) begin
        state[acq_buf] <= BUF_FILL;
        newest <= acq_buf;
        fill_buf <= acq_buf;
      end

      if (fill_done && state[fill_buf] == BUF_FILL)
        state[fill_buf] <= BUF_DECODE;
      else if (fill_abort && state[fill_buf] == BUF_FILL)
        state[fill_buf] <= BUF_FREE;

      // readout takes the buffer at the end of the outer pass, and the next
      // decode waits for the end of pass 2
      if (decode_launch) begin
        decoding <= 1'b1;
        dec_buf <= decode_pick;
      end else if (decoding && dec_done) begin
        decoding <= 1'b0;
      end

      if (decoding && outer_end)
        state[dec_buf] <= BUF_READ;

      if (read_launch) begin
        reading <= 1'b1;
        rd_buf <= read_pick;
      end else if (read_end) begin
        reading <= 1'b0;
        state[rd_buf] <= BUF_FREE;
      end else if (rd_start && !link_up) begin
        // Readout ignores a start in the clear's first cycle, so the buffer
        // stays ready and is launched again once the link is up.
        reading <= 1'b0;
      end
    end
  end

  // configuration and discontinuity
  // A block lost at readout marks the next block to be read: the other buffer
  // if it holds one, else the next block acquired. Words dropped from the
  // window mark the next block launched.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_config[0] <= CONFIG_RESET;
      block_config[1] <= CONFIG_RESET;
      discontinuity <= '0;
      lost_pending <= 1'b0;
      drop_pending <= 1'b0;
    end else begin
      if (acquire) begin
        block_config[acq_buf] <= acq_config;
        discontinuity[acq_buf] <= acq_discontinuity | lost_pending | abort_now;
      end

      if (abort_now && !free_buf[~rd_buf])
        discontinuity[~rd_buf] <= 1'b1;

      if (acquire)
        lost_pending <= 1'b0;
      else if (march_drop || (abort_now && free_buf[~rd_buf]))
        lost_pending <= 1'b1;

      if (read_launch && drop_pending)
        discontinuity[read_pick] <= 1'b1;

      if (link_drop)
        drop_pending <= 1'b1;
      else if (read_launch)
        drop_pending <= 1'b0;
    end
  end

  // row, column and sector bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < 2; b++) begin
        row_fail[b] <= '0;
        col_fail[b] <= '0;
        sector_fail[b] <= '0;
      end
    end else begin
      if (acquire) begin
        row_fail[acq_buf] <= '0;
        col_fail[acq_buf] <= '0;
        sector_fail[acq_buf] <= '0;
      end

      if (row_set)
        row_fail[row_buf][row_idx] <= 1'b1;
      else if (row_clr)
        row_fail[row_buf][row_idx] <= 1'b0;

      if (col_set)
        col_fail[dec_buf][col_idx] <= 1'b1;

      if (sec_set)
        sector_fail[rd_buf][sec_idx] <= 1'b1;
    end
  end

  assign dec_row_fail = row_fail[dec_buf];

  assign rd_config = block_config[rd_buf];
  assign rd_row_fail = row_fail[rd_buf];
  assign rd_col_fail = col_fail[rd_buf];
  assign rd_discontinuity = discontinuity[rd_buf];

  // ==========================================================================
  // Status
  // ==========================================================================

  assign stat_busy = ~&free_buf;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_pulse <= 1'b0;
      release_uncorrectable <= 1'b0;
      march_lost <= 1'b0;
      link_lost <= 1'b0;
    end else begin
      march_lost <= march_drop;
      link_lost <= link_drop;
      release_pulse <= reading & rd_release & ~bist_active;
      if (reading && rd_release)
        release_uncorrectable <= |col_fail[rd_buf] | |sector_fail[rd_buf];
    end
  end

endmodule
