// ----------------------------------------------------------------------------
// mantis_core.sv   Decoder core without the pad ring
// ----------------------------------------------------------------------------

module mantis_core
  import mantis_pkg::*;
(
  input  logic        core_clk,
  input  logic        fe_clk,
  input  logic        dsp_clk,
  input  logic        rst_n,
  input  logic        dsp_rst_n,

  input  logic [7:0]  fe_data,
  input  logic        fe_valid,
  input  logic        fe_erase,
  input  logic        fe_start,

  output logic [31:0] dsp_data,
  output logic        dsp_valid,
  input  logic        dsp_ready,
  output logic [1:0]  dsp_tag,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        bist_en,
  input  logic        scan_clk_a,
  input  logic        scan_clk_b,
  input  logic        scan_clk_c,
  // the layout joins each scan input to the first flop of its chain
  // verilator lint_off UNUSED
  input  logic [5:0]  scan_in,
  // verilator lint_on UNUSED
  output logic [5:0]  scan_out
);

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic core_clk_a;
  logic core_clk_b;
  logic core_clk_c;
  logic fe_clk_g;
  logic dsp_clk_g;

  mantis_clock_mux u_core_clk_mux_a (
    .clk_0   (core_clk),
    .clk_1   (scan_clk_a),
    .select  (test_mode),
    .clk_out (core_clk_a)
  );

  mantis_clock_mux u_core_clk_mux_b (
    .clk_0   (core_clk),
    .clk_1   (scan_clk_b),
    .select  (test_mode),
    .clk_out (core_clk_b)
  );

  mantis_clock_mux u_core_clk_mux_c (
    .clk_0   (core_clk),
    .clk_1   (scan_clk_c),
    .select  (test_mode),
    .clk_out (core_clk_c)
  );

  mantis_clock_mux u_fe_clk_mux (
    .clk_0   (fe_clk),
    .clk_1   (scan_clk_a),
    .select  (test_mode),
    .clk_out (fe_clk_g)
  );

  mantis_clock_mux u_dsp_clk_mux (
    .clk_0   (dsp_clk),
    .clk_1   (scan_clk_c),
    .select  (test_mode),
    .clk_out (dsp_clk_g)
  );

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic fe_rst_n;
  logic core_rst_n;
  logic dsp_reset_in_n;
  logic dsp_domain_rst_n;

  mantis_reset_sync u_fe_reset_sync (
    .clk        (fe_clk_g),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (fe_rst_n)
  );

  mantis_reset_sync u_core_reset_sync (
    .clk        (core_clk_b),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (core_rst_n)
  );

  assign dsp_reset_in_n = rst_n & dsp_rst_n;

  mantis_reset_sync u_dsp_reset_sync (
    .clk        (dsp_clk_g),
    .rst_n      (dsp_reset_in_n),
    .test_mode  (test_mode),
    .rst_n_sync (dsp_domain_rst_n)
  );

  // ==========================================================================
  // Signals between units
  // ==========================================================================

  // front end and input FIFO
  logic        core_accept;
  logic        core_accept_fe;
  logic        fifo_full;
  logic        fifo_wr;
  logic [9:0]  fifo_wdata;
  logic        drop_toggle;
  logic        drop_toggle_core;
  logic        drop_toggle_seen;
  logic        drop_event;
  logic        in_valid;
  logic        in_ready;
  logic [9:0]  in_data;

  // client 0, ingest
  logic        ing_req;
  logic        ing_we;
  logic        ing_buf;
  logic [7:0]  ing_row;
  logic [4:0]  ing_word;
  logic [63:0] ing_wdata;
  logic [7:0]  ing_wmask;
  logic        ing_gnt;

  // client 1, inner decoder
  logic        inr_req;
  logic        inr_we;
  logic        inr_buf;
  logic [7:0]  inr_row;
  logic [4:0]  inr_word;
  logic [63:0] inr_wdata;
  logic [7:0]  inr_wmask;
  logic        inr_gnt;
  logic [63:0] inr_rdata;
  logic        inr_rvalid;

  // clients 2 and 3, outer decoder
  logic        oua_req;
  logic        oua_we;
  logic        oua_buf;
  logic [7:0]  oua_row;
  logic [4:0]  oua_word;
  logic [63:0] oua_wdata;
  logic [7:0]  oua_wmask;
  logic        oua_gnt;
  logic [63:0] oua_rdata;
  logic        oua_rvalid;
  logic        oub_req;
  logic        oub_we;
  logic        oub_buf;
  logic [7:0]  oub_row;
  logic [4:0]  oub_word;
  logic [63:0] oub_wdata;
  logic [7:0]  oub_wmask;
  logic        oub_gnt;
  logic [63:0] oub_rdata;
  logic        oub_rvalid;

  // client 4, readout
  logic        rdo_req;
  logic        rdo_we;
  logic        rdo_buf;
  logic [7:0]  rdo_row;
  logic [4:0]  rdo_word;
  logic        rdo_gnt;
  logic [63:0] rdo_rdata;
  logic        rdo_rvalid;

  // descriptors
  logic         acq_req;
  logic         acq_gnt;
  logic         acq_buf;
  config_t      acq_config;
  logic         acq_discontinuity;
  logic         fill_done;
  logic         fill_abort;
  logic         row_set;
  logic         row_clr;
  logic         row_buf;
  logic [7:0]   row_idx;
  logic         dec_start;
  logic         dec_buf;
  logic [207:0] dec_row_fail;
  logic         col_set;
  logic [7:0]   col_idx;
  logic         outer_end;
  logic         dec_done;
  logic         rd_start;
  logic         rd_buf;
  config_t      rd_config;
  logic [207:0] rd_row_fail;
  logic [181:0] rd_col_fail;
  logic         rd_discontinuity;
  logic         sec_set;
  logic [3:0]   sec_idx;
  logic         rd_release;
  logic         rd_abort;

  // inner decoder passes
  logic        p1_valid;
  logic [7:0]  p1_byte;
  logic        p1_erase;
  logic [7:0]  p1_col;
  logic [7:0]  p1_row;
  logic        p1_buf;
  logic        p1_row_end;
  logic        p1_ready;
  logic        p1_idle;
  logic        p2_req;
  logic        p2_buf;
  logic [7:0]  p2_row;
  logic        p2_gnt;
  logic        p2_done;
  logic        p2_ok;
  logic [4:0]  p2_sectors;

  // window
  logic        win_we;
  logic [9:0]  win_addr;
  logic [31:0] win_wdata;
  logic        win_re;
  logic [9:0]  win_raddr;
  logic [31:0] win_rdata;
  logic [10:0] win_write_ptr;
  logic [10:0] win_retire_ptr;

  // output FIFO and DSP side
  logic        of_valid;
  logic        of_ready;
  logic [33:0] of_data;
  logic        out_fifo_full;
  logic        fifo_valid;
  logic        fifo_ready;
  logic [33:0] fifo_data;
  logic        dsp_side_up;
  logic        dsp_side_up_core;
  logic        core_side_up;
  logic        core_side_up_dsp;
  logic        link_clear;
  logic        dsp_clear;

  // BIST
  logic        bist_en_core;
  logic        bist_active;
  logic        bist_men;
  logic        bist_wen;
  logic        bist_ren;
  logic [9:0]  bist_addr;
  logic        bist_data;
  logic        bist_compare;
  logic        bist_expect;
  logic        bist_clear;
  logic [10:0] bist_macro_fail;
  logic        bist_done;
  logic        bist_fail;

  // status
  logic        stat_busy;
  logic        stat_dropped;
  logic        stat_config_error;
  logic        block_complete_pulse;
  logic        release_pulse;
  logic        release_uncorrectable;
  logic        release_toggle;
  logic        last_uncorrectable;
  logic        block_lost;
  logic        march_lost;
  logic        link_lost;
  logic        window_held;
  logic        inner_idle;
  logic        outer_idle;
  logic [5:0]  status;
  logic [5:0]  bist_status;
  logic [5:0]  status_out;
  logic [5:0]  chain_out;

  // ==========================================================================
  // Front end, fe_clk
  // ==========================================================================

  mantis_sync2 u_core_accept_sync (
    .clk   (fe_clk_g),
    .rst_n (fe_rst_n),
    .d     (core_accept),
    .q     (core_accept_fe)
  );

  fe_capture u_fe_capture (
    .clk              (fe_clk_g),
    .rst_n            (fe_rst_n),
    .fe_data          (fe_data),
    .fe_valid         (fe_valid),
    .fe_erase         (fe_erase),
    .fe_start         (fe_start),
    .core_accept_sync (core_accept_fe),
    .fifo_full        (fifo_full),
    .fifo_wr          (fifo_wr),
    .fifo_wdata       (fifo_wdata),
    .drop_toggle      (drop_toggle)
  );

  in_fifo u_in_fifo (
    .wr_clk   (fe_clk_g),
    .wr_rst_n (fe_rst_n),
    .wr_en    (fifo_wr),
    .wr_data  (fifo_wdata),
    .full     (fifo_full),
    .rd_clk   (core_clk_a),
    .rd_rst_n (core_rst_n),
    .rd_valid (in_valid),
    .rd_ready (in_ready),
    .rd_data  (in_data)
  );

  // ==========================================================================
  // Group a: ingest, inner decoder
  // ==========================================================================

  mantis_sync2 u_drop_sync (
    .clk   (core_clk_a),
    .rst_n (core_rst_n),
    .d     (drop_toggle),
    .q     (drop_toggle_core)
  );

  // drop toggle to pulse, accept flag
  always_ff @(posedge core_clk_a or negedge core_rst_n) begin
    if (!core_rst_n) begin
      drop_toggle_seen <= 1'b0;
      core_accept <= 1'b0;
    end else begin
      drop_toggle_seen <= drop_toggle_core;
      core_accept <= ~bist_active;
    end
  end

  assign drop_event = drop_toggle_core ^ drop_toggle_seen;

  ingest u_ingest (
    .clk                  (core_clk_a),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .enable               (core_accept),
    .in_valid             (in_valid),
    .in_ready             (in_ready),
    .in_data              (in_data),
    .drop_event           (drop_event),
    .ing_req              (ing_req),
    .ing_we               (ing_we),
    .ing_buf              (ing_buf),
    .ing_row              (ing_row),
    .ing_word             (ing_word),
    .ing_wdata            (ing_wdata),
    .ing_wmask            (ing_wmask),
    .ing_gnt              (ing_gnt),
    .acq_req              (acq_req),
    .acq_gnt              (acq_gnt),
    .acq_buf              (acq_buf),
    .acq_config           (acq_config),
    .acq_discontinuity    (acq_discontinuity),
    .fill_done            (fill_done),
    .fill_abort           (fill_abort),
    .p1_valid             (p1_valid),
    .p1_byte              (p1_byte),
    .p1_erase             (p1_erase),
    .p1_col               (p1_col),
    .p1_row               (p1_row),
    .p1_buf               (p1_buf),
    .p1_row_end           (p1_row_end),
    .p1_ready             (p1_ready),
    .p1_idle              (p1_idle),
    .stat_dropped         (stat_dropped),
    .stat_config_error    (stat_config_error),
    .block_complete_pulse (block_complete_pulse)
  );

  inner_dec u_inner_dec (
    .clk          (core_clk_a),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .bist_en_sync (bist_en_core),
    .idle         (inner_idle),
    .p1_valid     (p1_valid),
    .p1_byte      (p1_byte),
    .p1_erase     (p1_erase),
    .p1_col       (p1_col),
    .p1_row       (p1_row),
    .p1_buf       (p1_buf),
    .p1_row_end   (p1_row_end),
    .p1_ready     (p1_ready),
    .p1_idle      (p1_idle),
    .p2_req       (p2_req),
    .p2_buf       (p2_buf),
    .p2_row       (p2_row),
    .p2_gnt       (p2_gnt),
    .p2_done      (p2_done),
    .p2_ok        (p2_ok),
    .inr_req      (inr_req),
    .inr_we       (inr_we),
    .inr_buf      (inr_buf),
    .inr_row      (inr_row),
    .inr_word     (inr_word),
    .inr_wdata    (inr_wdata),
    .inr_wmask    (inr_wmask),
    .inr_gnt      (inr_gnt),
    .inr_rdata    (inr_rdata),
    .inr_rvalid   (inr_rvalid),
    .row_set      (row_set),
    .row_clr      (row_clr),
    .row_buf      (row_buf),
    .row_idx      (row_idx)
  );

  // ==========================================================================
  // Group b: outer decoder, buffers, MBIST
  // ==========================================================================

  mantis_sync2 u_bist_en_sync (
    .clk   (core_clk_b),
    .rst_n (core_rst_n),
    .d     (bist_en),
    .q     (bist_en_core)
  );

  mbist u_mbist (
    .clk          (core_clk_b),
    .rst_n        (core_rst_n),
    .bist_en_sync (bist_en_core),
    .fail         (bist_macro_fail),
    .bist_active  (bist_active),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_compare (bist_compare),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear),
    .bist_done    (bist_done),
    .bist_fail    (bist_fail)
  );

  // busy is a figure for the testbench
  // verilator lint_off PINCONNECTEMPTY
  outer_dec #(
    .OUTER_LANES (8)
  ) u_outer_dec (
    .clk          (core_clk_b),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .bist_en_sync (bist_en_core),
    .idle         (outer_idle),
    .dec_start    (dec_start),
    .dec_buf      (dec_buf),
    .row_fail     (dec_row_fail),
    .col_set      (col_set),
    .col_idx      (col_idx),
    .outer_end    (outer_end),
    .dec_done     (dec_done),
    .oua_req      (oua_req),
    .oua_we       (oua_we),
    .oua_buf      (oua_buf),
    .oua_row      (oua_row),
    .oua_word     (oua_word),
    .oua_wdata    (oua_wdata),
    .oua_wmask    (oua_wmask),
    .oua_gnt      (oua_gnt),
    .oua_rdata    (oua_rdata),
    .oua_rvalid   (oua_rvalid),
    .oub_req      (oub_req),
    .oub_we       (oub_we),
    .oub_buf      (oub_buf),
    .oub_row      (oub_row),
    .oub_word     (oub_word),
    .oub_wdata    (oub_wdata),
    .oub_wmask    (oub_wmask),
    .oub_gnt      (oub_gnt),
    .oub_rdata    (oub_rdata),
    .oub_rvalid   (oub_rvalid),
    .p2_req       (p2_req),
    .p2_buf       (p2_buf),
    .p2_row       (p2_row),
    .p2_gnt       (p2_gnt),
    .p2_done      (p2_done),
    .p2_ok        (p2_ok),
    .p2_sectors   (p2_sectors),
    .busy         ()
  );
  // verilator lint_on PINCONNECTEMPTY

  buf_ctrl u_buf_ctrl (
    .clk                   (core_clk_b),
    .rst_n                 (core_rst_n),
    .scan_en               (scan_en),
    .ing_req               (ing_req),
    .ing_we                (ing_we),
    .ing_buf               (ing_buf),
    .ing_row               (ing_row),
    .ing_word              (ing_word),
    .ing_wdata             (ing_wdata),
    .ing_wmask             (ing_wmask),
    .ing_gnt               (ing_gnt),
    .inr_req               (inr_req),
    .inr_we                (inr_we),
    .inr_buf               (inr_buf),
    .inr_row               (inr_row),
    .inr_word              (inr_word),
    .inr_wdata             (inr_wdata),
    .inr_wmask             (inr_wmask),
    .inr_gnt               (inr_gnt),
    .inr_rdata             (inr_rdata),
    .inr_rvalid            (inr_rvalid),
    .oua_req               (oua_req),
    .oua_we                (oua_we),
    .oua_buf               (oua_buf),
    .oua_row               (oua_row),
    .oua_word              (oua_word),
    .oua_wdata             (oua_wdata),
    .oua_wmask             (oua_wmask),
    .oua_gnt               (oua_gnt),
    .oua_rdata             (oua_rdata),
    .oua_rvalid            (oua_rvalid),
    .oub_req               (oub_req),
    .oub_we                (oub_we),
    .oub_buf               (oub_buf),
    .oub_row               (oub_row),
    .oub_word              (oub_word),
    .oub_wdata             (oub_wdata),
    .oub_wmask             (oub_wmask),
    .oub_gnt               (oub_gnt),
    .oub_rdata             (oub_rdata),
    .oub_rvalid            (oub_rvalid),
    .rdo_req               (rdo_req),
    .rdo_we                (rdo_we),
    .rdo_buf               (rdo_buf),
    .rdo_row               (rdo_row),
    .rdo_word              (rdo_word),
    .rdo_gnt               (rdo_gnt),
    .rdo_rdata             (rdo_rdata),
    .rdo_rvalid            (rdo_rvalid),
    .acq_req               (acq_req),
    .acq_gnt               (acq_gnt),
    .acq_buf               (acq_buf),
    .acq_config            (acq_config),
    .acq_discontinuity     (acq_discontinuity),
    .fill_done             (fill_done),
    .fill_abort            (fill_abort),
    .row_set               (row_set),
    .row_clr               (row_clr),
    .row_buf               (row_buf),
    .row_idx               (row_idx),
    .dec_start             (dec_start),
    .dec_buf               (dec_buf),
    .dec_row_fail          (dec_row_fail),
    .col_set               (col_set),
    .col_idx               (col_idx),
    .outer_end             (outer_end),
    .dec_done              (dec_done),
    .rd_start              (rd_start),
    .rd_buf                (rd_buf),
    .rd_config             (rd_config),
    .rd_row_fail           (rd_row_fail),
    .rd_col_fail           (rd_col_fail),
    .rd_discontinuity      (rd_discontinuity),
    .sec_set               (sec_set),
    .sec_idx               (sec_idx),
    .rd_release            (rd_release),
    .rd_abort              (rd_abort),
    .window_held           (window_held),
    .link_up               (core_side_up),
    .stat_busy             (stat_busy),
    .release_pulse         (release_pulse),
    .release_uncorrectable (release_uncorrectable),
    .march_lost            (march_lost),
    .link_lost             (link_lost),
    .bist_active           (bist_active),
    .bist_men              (bist_men),
    .bist_wen              (bist_wen),
    .bist_ren              (bist_ren),
    .bist_addr             (bist_addr),
    .bist_data             (bist_data),
    .bist_compare          (bist_compare),
    .bist_expect           (bist_expect),
    .bist_clear            (bist_clear),
    .bist_fail             (bist_macro_fail[9:0])
  );

  // decoder state around a march, for simulation
  march_check u_march_check (
    .clk         (core_clk_b),
    .rst_n       (core_rst_n),
    .bist_active (bist_active),
    .inner_idle  (inner_idle),
    .outer_idle  (outer_idle),
    .inr_req     (inr_req),
    .row_set     (row_set),
    .row_clr     (row_clr),
    .p2_gnt      (p2_gnt),
    .p2_done     (p2_done),
    .oua_req     (oua_req),
    .oub_req     (oub_req),
    .col_set     (col_set),
    .dec_done    (dec_done),
    .p2_req      (p2_req),
    .dec_start   (dec_start),
    .rd_start    (rd_start)
  );

  // ==========================================================================
  // Group c: readout, window, concealment, output FIFO, status
  // ==========================================================================

  mantis_sync2 u_dsp_side_up_sync (
    .clk   (core_clk_c),
    .rst_n (core_rst_n),
    .d     (dsp_side_up),
    .q     (dsp_side_up_core)
  );

  // link state
  // Readout, concealment and the FIFO write side stay cleared while the DSP
  // side is down or the MBIST owns the macros.
  always_ff @(posedge core_clk_c or negedge core_rst_n) begin
    if (!core_rst_n)
      core_side_up <= 1'b0;
    else
      core_side_up <= dsp_side_up_core & ~bist_active;
  end

  assign link_clear = ~core_side_up;

  readout u_readout (
    .clk              (core_clk_c),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .clear            (link_clear),
    .rd_start         (rd_start),
    .rd_buf           (rd_buf),
    .rd_config        (rd_config),
    .rd_row_fail      (rd_row_fail),
    .rd_col_fail      (rd_col_fail),
    .rd_discontinuity (rd_discontinuity),
    .sec_set          (sec_set),
    .sec_idx          (sec_idx),
    .rd_release       (rd_release),
    .rd_abort         (rd_abort),
    .pass2_buf        (p2_buf),
    .pass2_sectors    (p2_sectors),
    .rdo_req          (rdo_req),
    .rdo_we           (rdo_we),
    .rdo_buf          (rdo_buf),
    .rdo_row          (rdo_row),
    .rdo_word         (rdo_word),
    .rdo_gnt          (rdo_gnt),
    .rdo_rdata        (rdo_rdata),
    .rdo_rvalid       (rdo_rvalid),
    .win_we           (win_we),
    .win_addr         (win_addr),
    .win_wdata        (win_wdata),
    .win_retire_ptr   (win_retire_ptr),
    .win_write_ptr    (win_write_ptr)
  );

  mantis_sram_2p_1024x32 u_window (
    .clk          (core_clk_c),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .wen          (win_we),
    .waddr        (win_addr),
    .wdata        (win_wdata),
    .ren          (win_re),
    .raddr        (win_raddr),
    .rdata        (win_rdata),
    .bist_en      (bist_active),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_compare (bist_compare),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_macro_fail[10])
  );

  conceal u_conceal (
    .clk            (core_clk_c),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .clear          (link_clear),
    .win_re         (win_re),
    .win_raddr      (win_raddr),
    .win_rdata      (win_rdata),
    .win_write_ptr  (win_write_ptr),
    .win_retire_ptr (win_retire_ptr),
    .of_valid       (of_valid),
    .of_ready       (of_ready),
    .of_data        (of_data)
  );

  assign of_ready = ~out_fifo_full;

  out_fifo u_out_fifo (
    .wr_clk   (core_clk_c),
    .wr_rst_n (core_rst_n),
    .wr_clear (link_clear),
    .wr_en    (of_valid & of_ready),
    .wr_data  (of_data),
    .full     (out_fifo_full),
    .rd_clk   (dsp_clk_g),
    .rd_rst_n (dsp_domain_rst_n),
    .rd_clear (dsp_clear),
    .rd_valid (fifo_valid),
    .rd_ready (fifo_ready),
    .rd_data  (fifo_data)
  );

  assign window_held = win_write_ptr != win_retire_ptr;

  // status registers
  always_ff @(posedge core_clk_c or negedge core_rst_n) begin
    if (!core_rst_n) begin
      release_toggle <= 1'b0;
      last_uncorrectable <= 1'b0;
      block_lost <= 1'b0;
    end else begin
      if (release_pulse) begin
        release_toggle <= ~release_toggle;
        last_uncorrectable <= release_uncorrectable;
      end

      if (rd_abort || march_lost || link_lost)
        block_lost <= 1'b1;
      else if (block_complete_pulse)
        block_lost <= 1'b0;
    end
  end

  assign status = {core_side_up, stat_busy, stat_config_error, stat_dropped | block_lost,
                   last_uncorrectable, release_toggle};
  assign bist_status = {4'b0000, bist_fail, bist_done};

  // ==========================================================================
  // DSP side, dsp_clk
  // ==========================================================================

  mantis_sync2 u_core_side_up_sync (
    .clk   (dsp_clk_g),
    .rst_n (dsp_domain_rst_n),
    .d     (core_side_up),
    .q     (core_side_up_dsp)
  );

  assign dsp_clear = ~core_side_up_dsp;

  dsp_port u_dsp_port (
    .clk               (dsp_clk_g),
    .rst_n             (dsp_domain_rst_n),
    .core_side_up_sync (core_side_up_dsp),
    .fifo_valid        (fifo_valid),
    .fifo_ready        (fifo_ready),
    .fifo_data         (fifo_data),
    .dsp_ready         (dsp_ready),
    .dsp_data          (dsp_data),
    .dsp_valid         (dsp_valid),
    .dsp_tag           (dsp_tag),
    .dsp_side_up       (dsp_side_up)
  );

  // ==========================================================================
  // Scan outputs
  // ==========================================================================

  // chain ends, joined to the last flop of each chain by the layout
  mantis_scan_tap u_scan_tap_0 (
    .data_in  (1'b0),
    .data_out (chain_out[0])
  );

  mantis_scan_tap u_scan_tap_1 (
    .data_in  (1'b0),
    .data_out (chain_out[1])
  );

  mantis_scan_tap u_scan_tap_2 (
    .data_in  (1'b0),
    .data_out (chain_out[2])
  );

  mantis_scan_tap u_scan_tap_3 (
    .data_in  (1'b0),
    .data_out (chain_out[3])
  );

  mantis_scan_tap u_scan_tap_4 (
    .data_in  (1'b0),
    .data_out (chain_out[4])
  );

  mantis_scan_tap u_scan_tap_5 (
    .data_in  (1'b0),
    .data_out (chain_out[5])
  );

  // The status word is registered once more so that its flops sit by the
  // pads: from the central status logic the 4 mA pads missed their 2 ns
  // output budget at the slow corner.
  always_ff @(posedge core_clk_c or negedge core_rst_n) begin
    if (!core_rst_n)
      status_out <= '0;
    else
      status_out <= bist_active ? bist_status : status;
  end

  assign scan_out = test_mode ? chain_out : status_out;

endmodule
