// ----------------------------------------------------------------------------
// inner_p2_syndrome.sv   Pass-2 row reader and word syndromes
// ----------------------------------------------------------------------------

module inner_p2_syndrome
  import mantis_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            clear,

  // job request from the outer decoder
  input  logic            p2_req,
  input  logic            p2_buf,
  input  logic [7:0]      p2_row,
  output logic            p2_gnt,

  // row reads
  output logic            read_req,
  input  logic            read_gnt,
  output logic [4:0]      read_word,
  input  logic [63:0]     rdata,
  input  logic            rvalid,

  // finished job waiting for the decoder
  input  logic            job_release,
  output logic            job_valid,
  output logic            job_buf,
  output logic [7:0]      job_row,
  output logic [9:0][7:0] job_syndromes,
  output logic            idle
);

  localparam logic [4:0] LAST_WORD = 5'(WORDS_PER_ROW - 1);

  typedef enum logic [1:0] {
    READER_IDLE,
    READER_ISSUE,
    READER_DRAIN,
    READER_READY
  } reader_state_t;

  reader_state_t   state;
  logic [4:0]      word;
  logic            issued;
  logic [1:0]      return_valid;
  logic [1:0]      return_first;
  logic [1:0]      return_last;
  logic            data_valid;
  logic            data_first;
  logic            data_last;
  logic            syndrome_clk;
  logic [7:0][7:0] lanes;
  logic [9:0][7:0] syndromes_next;

  assign p2_gnt        = p2_req & (state == READER_IDLE);
  assign read_req      = (state == READER_ISSUE);
  assign read_word     = word;
  assign issued        = read_req & read_gnt;
  assign job_valid     = (state == READER_READY);
  assign data_valid    = return_valid[1] & rvalid;
  assign data_first    = return_first[1];
  assign data_last     = return_last[1];
  assign idle          = (state == READER_IDLE) & (return_valid == 2'b00);

  // job sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state   <= READER_IDLE;
      word    <= 5'd0;
      job_buf <= 1'b0;
      job_row <= 8'd0;
    end else begin
      case (state)
        READER_IDLE: begin
          if (p2_req) begin
            state   <= READER_ISSUE;
            word    <= 5'd0;
            job_buf <= p2_buf;
            job_row <= p2_row;
          end
        end
        READER_ISSUE: begin
          if (issued) begin
            word <= word + 5'd1;
            if (word == LAST_WORD)
              state <= READER_DRAIN;
          end
        end
        READER_DRAIN: begin
          if (data_valid && data_last)
            state <= READER_READY;
        end
        READER_READY: begin
          if (job_release)
            state <= READER_IDLE;
        end
        default: state <= READER_IDLE;
      endcase

      if (clear)
        state <= READER_IDLE;
    end
  end

  // read return tags, two cycles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_valid <= 2'b00;
      return_first <= 2'b00;
      return_last  <= 2'b00;
    end else begin
      return_valid <= clear ? 2'b00 : {return_valid[0], issued};
      return_first <= {return_first[0], word == 5'd0};
      return_last  <= {return_last[0], word == LAST_WORD};
    end
  end

  // Word 22 is folded as eight bytes with the unused two forced to zero, so
  // the syndromes are those of the row followed by two zero bytes and every
  // position is shifted up by two.
  for (genvar k = 0; k < 8; k++) begin : g_lane
    if (k < 6) begin : g_used
      assign lanes[k] = rdata[63 - 8 * k -: 8];
    end else begin : g_tail
      assign lanes[k] = data_last ? 8'h00 : rdata[63 - 8 * k -: 8];
    end
  end

  // Horner step per word
  for (genvar i = 0; i < 10; i++) begin : g_syndrome
    localparam logic [7:0] WORD_STEP = gf_pow(8 * i);

    logic [7:0][7:0] products;
    logic [7:0]      folded;

    for (genvar k = 0; k < 8; k++) begin : g_product
      localparam logic [7:0] LANE_POWER = gf_pow(i * (7 - k));

      assign products[k] = gf_mul(lanes[k], LANE_POWER);
    end

    always_comb begin
      folded = data_first ? 8'h00 : gf_mul(job_syndromes[i], WORD_STEP);
      for (int k = 0; k < 8; k++)
        folded = folded ^ products[k];
    end

    assign syndromes_next[i] = folded;
  end

  // syndrome bank
  mantis_clock_gate u_syndrome_gate (
    .clk_in      (clk),
    .enable      (data_valid),
    .test_enable (scan_en),
    .clk_out     (syndrome_clk)
  );

  always_ff @(posedge syndrome_clk or negedge rst_n) begin
    if (!rst_n)
      job_syndromes <= '0;
    else
      job_syndromes <= syndromes_next;
  end

endmodule
