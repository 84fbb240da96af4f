// ----------------------------------------------------------------------------
// mantis_chip.sv   Pad ring around the decoder core
// ----------------------------------------------------------------------------

module mantis_chip
  import mantis_pkg::*;
(
  input  wire        core_clk,
  input  wire        fe_clk,
  input  wire        dsp_clk,
  input  wire        rst_n,
  input  wire        dsp_rst_n,

  input  wire  [7:0] fe_data,
  input  wire        fe_valid,
  input  wire        fe_erase,
  input  wire        fe_start,

  output wire [31:0] dsp_data,
  output wire        dsp_valid,
  input  wire        dsp_ready,
  output wire  [1:0] dsp_tag,

  input  wire        test_mode,
  input  wire        scan_en,
  input  wire        bist_en,
  input  wire        scan_clk_a,
  input  wire        scan_clk_b,
  input  wire        scan_clk_c,
  input  wire  [5:0] scan_in,
  output wire  [5:0] scan_out
);

  logic        core_clk_core;
  logic        fe_clk_core;
  logic        dsp_clk_core;
  logic        rst_n_core;
  logic        dsp_rst_n_core;
  logic [7:0]  fe_data_core;
  logic        fe_valid_core;
  logic        fe_erase_core;
  logic        fe_start_core;
  logic [31:0] dsp_data_core;
  logic        dsp_valid_core;
  logic        dsp_ready_core;
  logic [1:0]  dsp_tag_core;
  logic        test_mode_core;
  logic        scan_en_core;
  logic        bist_en_core;
  logic        scan_clk_a_core;
  logic        scan_clk_b_core;
  logic        scan_clk_c_core;
  logic [5:0]  scan_in_core;
  logic [5:0]  scan_out_core;

  // ==========================================================================
  // Front-end inputs
  // ==========================================================================

  mantis_pad_in u_pad_core_clk (
    .pad     (core_clk),
    .to_core (core_clk_core)
  );

  mantis_pad_in u_pad_rst_n (
    .pad     (rst_n),
    .to_core (rst_n_core)
  );

  mantis_pad_in u_pad_fe_clk (
    .pad     (fe_clk),
    .to_core (fe_clk_core)
  );

  mantis_pad_in u_pad_fe_data_0 (
    .pad     (fe_data[0]),
    .to_core (fe_data_core[0])
  );

  mantis_pad_in u_pad_fe_data_1 (
    .pad     (fe_data[1]),
    .to_core (fe_data_core[1])
  );

  mantis_pad_in u_pad_fe_data_2 (
    .pad     (fe_data[2]),
    .to_core (fe_data_core[2])
  );

  mantis_pad_in u_pad_fe_data_3 (
    .pad     (fe_data[3]),
    .to_core (fe_data_core[3])
  );

  mantis_pad_in u_pad_fe_data_4 (
    .pad     (fe_data[4]),
    .to_core (fe_data_core[4])
  );

  mantis_pad_in u_pad_fe_data_5 (
    .pad     (fe_data[5]),
    .to_core (fe_data_core[5])
  );

  mantis_pad_in u_pad_fe_data_6 (
    .pad     (fe_data[6]),
    .to_core (fe_data_core[6])
  );

  mantis_pad_in u_pad_fe_data_7 (
    .pad     (fe_data[7]),
    .to_core (fe_data_core[7])
  );

  mantis_pad_in u_pad_fe_valid (
    .pad     (fe_valid),
    .to_core (fe_valid_core)
  );

  mantis_pad_in u_pad_fe_erase (
    .pad     (fe_erase),
    .to_core (fe_erase_core)
  );

  mantis_pad_in u_pad_fe_start (
    .pad     (fe_start),
    .to_core (fe_start_core)
  );

  // ==========================================================================
  // DSP port inputs
  // ==========================================================================

  mantis_pad_in u_pad_dsp_clk (
    .pad     (dsp_clk),
    .to_core (dsp_clk_core)
  );

  mantis_pad_in u_pad_dsp_rst_n (
    .pad     (dsp_rst_n),
    .to_core (dsp_rst_n_core)
  );

  mantis_pad_in u_pad_dsp_ready (
    .pad     (dsp_ready),
    .to_core (dsp_ready_core)
  );

  // ==========================================================================
  // DSP port outputs, 30 mA
  // ==========================================================================

  mantis_pad_out u_pad_dsp_data_0 (
    .from_core (dsp_data_core[0]),
    .pad       (dsp_data[0])
  );

  mantis_pad_out u_pad_dsp_data_1 (
    .from_core (dsp_data_core[1]),
    .pad       (dsp_data[1])
  );

  mantis_pad_out u_pad_dsp_data_2 (
    .from_core (dsp_data_core[2]),
    .pad       (dsp_data[2])
  );

  mantis_pad_out u_pad_dsp_data_3 (
    .from_core (dsp_data_core[3]),
    .pad       (dsp_data[3])
  );

  mantis_pad_out u_pad_dsp_data_4 (
    .from_core (dsp_data_core[4]),
    .pad       (dsp_data[4])
  );

  mantis_pad_out u_pad_dsp_data_5 (
    .from_core (dsp_data_core[5]),
    .pad       (dsp_data[5])
  );

  mantis_pad_out u_pad_dsp_data_6 (
    .from_core (dsp_data_core[6]),
    .pad       (dsp_data[6])
  );

  mantis_pad_out u_pad_dsp_data_7 (
    .from_core (dsp_data_core[7]),
    .pad       (dsp_data[7])
  );

  mantis_pad_out u_pad_dsp_data_8 (
    .from_core (dsp_data_core[8]),
    .pad       (dsp_data[8])
  );

  mantis_pad_out u_pad_dsp_data_9 (
    .from_core (dsp_data_core[9]),
    .pad       (dsp_data[9])
  );

  mantis_pad_out u_pad_dsp_data_10 (
    .from_core (dsp_data_core[10]),
    .pad       (dsp_data[10])
  );

  mantis_pad_out u_pad_dsp_data_11 (
    .from_core (dsp_data_core[11]),
    .pad       (dsp_data[11])
  );

  mantis_pad_out u_pad_dsp_data_12 (
    .from_core (dsp_data_core[12]),
    .pad       (dsp_data[12])
  );

  mantis_pad_out u_pad_dsp_data_13 (
    .from_core (dsp_data_core[13]),
    .pad       (dsp_data[13])
  );

  mantis_pad_out u_pad_dsp_data_14 (
    .from_core (dsp_data_core[14]),
    .pad       (dsp_data[14])
  );

  mantis_pad_out u_pad_dsp_data_15 (
    .from_core (dsp_data_core[15]),
    .pad       (dsp_data[15])
  );

  mantis_pad_out u_pad_dsp_data_16 (
    .from_core (dsp_data_core[16]),
    .pad       (dsp_data[16])
  );

  mantis_pad_out u_pad_dsp_data_17 (
    .from_core (dsp_data_core[17]),
    .pad       (dsp_data[17])
  );

  mantis_pad_out u_pad_dsp_data_18 (
    .from_core (dsp_data_core[18]),
    .pad       (dsp_data[18])
  );

  mantis_pad_out u_pad_dsp_data_19 (
    .from_core (dsp_data_core[19]),
    .pad       (dsp_data[19])
  );

  mantis_pad_out u_pad_dsp_data_20 (
    .from_core (dsp_data_core[20]),
    .pad       (dsp_data[20])
  );

  mantis_pad_out u_pad_dsp_data_21 (
    .from_core (dsp_data_core[21]),
    .pad       (dsp_data[21])
  );

  mantis_pad_out u_pad_dsp_data_22 (
    .from_core (dsp_data_core[22]),
    .pad       (dsp_data[22])
  );

  mantis_pad_out u_pad_dsp_data_23 (
    .from_core (dsp_data_core[23]),
    .pad       (dsp_data[23])
  );

  mantis_pad_out u_pad_dsp_data_24 (
    .from_core (dsp_data_core[24]),
    .pad       (dsp_data[24])
  );

  mantis_pad_out u_pad_dsp_data_25 (
    .from_core (dsp_data_core[25]),
    .pad       (dsp_data[25])
  );

  mantis_pad_out u_pad_dsp_data_26 (
    .from_core (dsp_data_core[26]),
    .pad       (dsp_data[26])
  );

  mantis_pad_out u_pad_dsp_data_27 (
    .from_core (dsp_data_core[27]),
    .pad       (dsp_data[27])
  );

  mantis_pad_out u_pad_dsp_data_28 (
    .from_core (dsp_data_core[28]),
    .pad       (dsp_data[28])
  );

  mantis_pad_out u_pad_dsp_data_29 (
    .from_core (dsp_data_core[29]),
    .pad       (dsp_data[29])
  );

  mantis_pad_out u_pad_dsp_data_30 (
    .from_core (dsp_data_core[30]),
    .pad       (dsp_data[30])
  );

  mantis_pad_out u_pad_dsp_data_31 (
    .from_core (dsp_data_core[31]),
    .pad       (dsp_data[31])
  );

  mantis_pad_out u_pad_dsp_valid (
    .from_core (dsp_valid_core),
    .pad       (dsp_valid)
  );

  mantis_pad_out u_pad_dsp_tag_0 (
    .from_core (dsp_tag_core[0]),
    .pad       (dsp_tag[0])
  );

  mantis_pad_out u_pad_dsp_tag_1 (
    .from_core (dsp_tag_core[1]),
    .pad       (dsp_tag[1])
  );

  // ==========================================================================
  // Test inputs
  // ==========================================================================

  mantis_pad_in u_pad_test_mode (
    .pad     (test_mode),
    .to_core (test_mode_core)
  );

  mantis_pad_in u_pad_scan_en (
    .pad     (scan_en),
    .to_core (scan_en_core)
  );

  mantis_pad_in u_pad_scan_clk_a (
    .pad     (scan_clk_a),
    .to_core (scan_clk_a_core)
  );

  mantis_pad_in u_pad_scan_clk_b (
    .pad     (scan_clk_b),
    .to_core (scan_clk_b_core)
  );

  mantis_pad_in u_pad_scan_clk_c (
    .pad     (scan_clk_c),
    .to_core (scan_clk_c_core)
  );

  mantis_pad_in u_pad_bist_en (
    .pad     (bist_en),
    .to_core (bist_en_core)
  );

  mantis_pad_in u_pad_scan_in_0 (
    .pad     (scan_in[0]),
    .to_core (scan_in_core[0])
  );

  mantis_pad_in u_pad_scan_in_1 (
    .pad     (scan_in[1]),
    .to_core (scan_in_core[1])
  );

  mantis_pad_in u_pad_scan_in_2 (
    .pad     (scan_in[2]),
    .to_core (scan_in_core[2])
  );

  mantis_pad_in u_pad_scan_in_3 (
    .pad     (scan_in[3]),
    .to_core (scan_in_core[3])
  );

  mantis_pad_in u_pad_scan_in_4 (
    .pad     (scan_in[4]),
    .to_core (scan_in_core[4])
  );

  mantis_pad_in u_pad_scan_in_5 (
    .pad     (scan_in[5]),
    .to_core (scan_in_core[5])
  );

  // ==========================================================================
  // Scan and status outputs, 4 mA
  // ==========================================================================

  mantis_pad_out_4ma u_pad_scan_out_0 (
    .from_core (scan_out_core[0]),
    .pad       (scan_out[0])
  );

  mantis_pad_out_4ma u_pad_scan_out_1 (
    .from_core (scan_out_core[1]),
    .pad       (scan_out[1])
  );

  mantis_pad_out_4ma u_pad_scan_out_2 (
    .from_core (scan_out_core[2]),
    .pad       (scan_out[2])
  );

  mantis_pad_out_4ma u_pad_scan_out_3 (
    .from_core (scan_out_core[3]),
    .pad       (scan_out[3])
  );

  mantis_pad_out_4ma u_pad_scan_out_4 (
    .from_core (scan_out_core[4]),
    .pad       (scan_out[4])
  );

  mantis_pad_out_4ma u_pad_scan_out_5 (
    .from_core (scan_out_core[5]),
    .pad       (scan_out[5])
  );

  // ==========================================================================
  // Supply pads and corners
  // ==========================================================================

  // The layout places these by name and joins their supply pins, which the
  // timing views do not have.
  // verilator lint_off PINMISSING
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_west_0    ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_west_0    ();
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_west_1    ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_west_1    ();
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_east_0    ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_east_0    ();
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_east_1    ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_east_1    ();
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_north_0   ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_north_0   ();
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_south_0   ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_south_0   ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east_0  ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east_0  ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north_0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north_0 ();
  (* keep *) sg13g2_Corner     u_corner_nw         ();
  (* keep *) sg13g2_Corner     u_corner_ne         ();
  (* keep *) sg13g2_Corner     u_corner_sw         ();
  (* keep *) sg13g2_Corner     u_corner_se         ();
  // verilator lint_on PINMISSING

  // ==========================================================================
  // Core
  // ==========================================================================

  mantis_core u_core (
    .core_clk   (core_clk_core),
    .fe_clk     (fe_clk_core),
    .dsp_clk    (dsp_clk_core),
    .rst_n      (rst_n_core),
    .dsp_rst_n  (dsp_rst_n_core),
    .fe_data    (fe_data_core),
    .fe_valid   (fe_valid_core),
    .fe_erase   (fe_erase_core),
    .fe_start   (fe_start_core),
    .dsp_data   (dsp_data_core),
    .dsp_valid  (dsp_valid_core),
    .dsp_ready  (dsp_ready_core),
    .dsp_tag    (dsp_tag_core),
    .test_mode  (test_mode_core),
    .scan_en    (scan_en_core),
    .bist_en    (bist_en_core),
    .scan_clk_a (scan_clk_a_core),
    .scan_clk_b (scan_clk_b_core),
    .scan_clk_c (scan_clk_c_core),
    .scan_in    (scan_in_core),
    .scan_out   (scan_out_core)
  );

endmodule
