// ----------------------------------------------------------------------------
// inner_p1_syndrome.sv   Pass-1 row syndromes and erasure hints
// ----------------------------------------------------------------------------

module inner_p1_syndrome
  import mantis_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  // byte stream from ingest
  input  logic            p1_valid,
  input  logic [7:0]      p1_byte,
  input  logic            p1_erase,
  input  logic [7:0]      p1_col,
  input  logic [7:0]      p1_row,
  input  logic            p1_buf,
  input  logic            p1_row_end,
  output logic            p1_ready,

  // finished row waiting for the decoder
  input  logic            pending_release,
  output logic            pending_valid,
  output logic [9:0][7:0] pending_syndromes,
  output logic [9:0][7:0] pending_locators,
  output logic [3:0]      pending_erasures,
  output logic            pending_buf,
  output logic [7:0]      pending_row,
  output logic            busy
);

  localparam logic [7:0] FIRST_LOCATOR = gf_pow(COLS - 1);
  localparam logic [7:0] ALPHA_INVERSE = gf_pow(254);

  logic            accept;
  logic            first_byte;
  logic            row_finished;
  logic            move;
  logic            accumulate_clk;
  logic            pending_clk;

  logic [9:0][7:0] syndromes;
  logic [9:0][7:0] syndromes_next;
  logic [9:0][7:0] locators;
  logic [9:0][7:0] locators_next;
  logic [3:0]      hints;
  logic [3:0]      hints_base;
  logic [3:0]      hints_next;
  logic [7:0]      locator;
  logic [7:0]      byte_locator;
  logic [7:0]      row;
  logic            buffer;

  assign accept     = p1_valid & p1_ready;
  assign first_byte = (p1_col == 8'd0);
  assign move       = row_finished & ~pending_valid;
  assign p1_ready   = ~(row_finished & pending_valid);
  assign busy       = row_finished | pending_valid;

  // Horner step per byte
  for (genvar i = 0; i < 10; i++) begin : g_horner
    localparam logic [7:0] ROOT = gf_pow(i);

    assign syndromes_next[i] = (first_byte ? 8'h00 : gf_mul(syndromes[i], ROOT)) ^ p1_byte;
  end

  // erasure locator alpha^(181 - col), stepped per byte in column order
  assign byte_locator = first_byte ? FIRST_LOCATOR : locator;

  // hint list, saturating at 11 (more than 10 means errors only)
  always_comb begin
    hints_base    = first_byte ? 4'd0 : hints;
    hints_next    = hints_base;
    locators_next = locators;
    if (p1_erase && hints_base != 4'd11) begin
      hints_next = hints_base + 4'd1;
      if (hints_base < 4'd10)
        locators_next[hints_base] = byte_locator;
    end
  end

  // row accumulator
  mantis_clock_gate u_accumulate_gate (
    .clk_in      (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .clk_out     (accumulate_clk)
  );

  always_ff @(posedge accumulate_clk or negedge rst_n) begin
    if (!rst_n) begin
      syndromes <= '0;
      locators  <= '0;
      hints     <= 4'd0;
      locator   <= 8'h00;
      row       <= 8'd0;
      buffer    <= 1'b0;
    end else begin
      syndromes <= syndromes_next;
      locators  <= locators_next;
      hints     <= hints_next;
      locator   <= gf_mul(byte_locator, ALPHA_INVERSE);
      row       <= p1_row;
      buffer    <= p1_buf;
    end
  end

  // row hand-over
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      row_finished <= 1'b0;
    else if (accept && p1_row_end)
      row_finished <= 1'b1;
    else if (move)
      row_finished <= 1'b0;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      pending_valid <= 1'b0;
    else if (move)
      pending_valid <= 1'b1;
    else if (pending_release)
      pending_valid <= 1'b0;
  end

  mantis_clock_gate u_pending_gate (
    .clk_in      (clk),
    .enable      (move),
    .test_enable (scan_en),
    .clk_out     (pending_clk)
  );

  always_ff @(posedge pending_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_syndromes <= '0;
      pending_locators  <= '0;
      pending_erasures  <= 4'd0;
      pending_buf       <= 1'b0;
      pending_row       <= 8'd0;
    end else begin
      pending_syndromes <= syndromes;
      pending_locators  <= locators;
      pending_erasures  <= (hints > 4'd10) ? 4'd0 : hints;
      pending_buf       <= buffer;
      pending_row       <= row;
    end
  end

endmodule
