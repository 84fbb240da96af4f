// ----------------------------------------------------------------------------
// conceal_packer.sv   Four bytes a word, tags and header order
// ----------------------------------------------------------------------------

module conceal_packer
  import mantis_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        clear,
  input  logic        in_valid,
  input  logic        in_header,
  input  logic [31:0] in_word,
  input  logic [1:0]  in_count,
  input  logic [5:0]  in_classes,
  output logic        advance,

  output logic        of_valid,
  input  logic        of_ready,
  output logic [33:0] of_data
);

  // byte classes
  localparam logic [1:0] CLASS_FLAGGED  = 2'd1;
  localparam logic [1:0] CLASS_REPLACED = 2'd2;

  localparam logic [9:0] SECTOR_WORDS = 10'd512;

  logic [1:0]  held_count;
  logic [7:0]  held_data    [3];
  logic [1:0]  held_class   [3];
  logic [9:0]  sector_words;
  logic        header_pending;
  logic        header_due;
  logic [31:0] header_word;

  logic        out_free;
  logic [7:0]  merged_data  [6];
  logic [1:0]  merged_class [6];
  logic [2:0]  total;
  logic        word_ready;
  logic [1:0]  word_tag;
  logic        store_header;
  logic        send_header;
  logic        data_enable;
  logic        data_clk;

  assign out_free = !of_valid || of_ready;
  assign advance = out_free && !header_due;

  // held bytes followed by the new ones
  always_comb begin
    for (int i = 0; i < 6; i++) begin
      merged_data[i] = 8'h00;
      merged_class[i] = 2'd0;
      if (3'(i) < 3'(held_count)) begin
        merged_data[i] = held_data[i];
        merged_class[i] = held_class[i];
      end else begin
        for (int j = 0; j < 3; j++) begin
          if (3'(i) == 3'(held_count) + 3'(j)) begin
            merged_data[i] = in_word[23 - 8 * j -: 8];
            merged_class[i] = in_classes[5 - 2 * j -: 2];
          end
        end
      end
    end
  end

  assign total = 3'(held_count) + 3'(in_count);
  assign word_ready = advance && in_valid && !in_header && total >= 3'd4;

  always_comb begin
    word_tag = TAG_CLEAN;
    for (int i = 0; i < 4; i++) begin
      if (merged_class[i] == CLASS_REPLACED)
        word_tag = TAG_REPLACED;
      else if (merged_class[i] == CLASS_FLAGGED && word_tag != TAG_REPLACED)
        word_tag = TAG_FLAGGED;
    end
  end

  // a header waits until the sector before it has all its words
  assign send_header = (header_due && out_free)
                    || (advance && in_valid && in_header && sector_words == SECTOR_WORDS);
  assign store_header = advance && in_valid && in_header && sector_words != SECTOR_WORDS;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      of_valid <= 1'b0;
      held_count <= '0;
      sector_words <= SECTOR_WORDS;
      header_pending <= 1'b0;
      header_due <= 1'b0;
    end else if (clear) begin
      of_valid <= 1'b0;
      held_count <= '0;
      sector_words <= SECTOR_WORDS;
      header_pending <= 1'b0;
      header_due <= 1'b0;
    end else begin
      if (out_free)
        of_valid <= word_ready || send_header;

      if (send_header) begin
        sector_words <= '0;
        header_pending <= 1'b0;
        header_due <= 1'b0;
      end else if (store_header) begin
        header_pending <= 1'b1;
      end

      if (advance && in_valid && !in_header) begin
        if (word_ready) begin
          held_count <= 2'(total - 3'd4);
          sector_words <= sector_words + 10'd1;
          header_due <= header_pending && sector_words == SECTOR_WORDS - 10'd1;
        end else begin
          held_count <= 2'(total);
        end
      end
    end
  end

  // data registers
  assign data_enable = (advance && in_valid) || send_header;

  mantis_clock_gate u_data_gate (
    .clk_in      (clk),
    .enable      (data_enable),
    .test_enable (scan_en),
    .clk_out     (data_clk)
  );

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      of_data <= '0;
      header_word <= '0;
      for (int i = 0; i < 3; i++) begin
        held_data[i] <= '0;
        held_class[i] <= '0;
      end
    end else begin
      if (send_header && header_due)
        of_data <= {TAG_HEADER, header_word};
      else if (send_header)
        of_data <= {TAG_HEADER, in_word};
      else if (word_ready)
        of_data <= {word_tag, merged_data[0], merged_data[1], merged_data[2], merged_data[3]};

      if (store_header)
        header_word <= in_word;

      if (advance && in_valid && !in_header) begin
        for (int i = 0; i < 3; i++) begin
          held_data[i] <= word_ready ? merged_data[i + 4 < 6 ? i + 4 : 5] : merged_data[i];
          held_class[i] <= word_ready ? merged_class[i + 4 < 6 ? i + 4 : 5] : merged_class[i];
        end
      end
    end
  end

endmodule
