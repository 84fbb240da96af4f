// ----------------------------------------------------------------------------
// readout_writer.sv   Window entries from the sector byte stream
// ----------------------------------------------------------------------------

module readout_writer
  import mantis_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        clear,
  input  logic        begin_block,
  input  logic [23:0] block_config,
  input  logic        block_discontinuity,

  // sector result from the EDC pass
  input  logic        slot_full,
  input  logic [23:0] slot_sector_number,
  input  logic        slot_fail,
  input  logic        slot_rule,
  input  logic [2:0]  slot_channel,
  input  logic [1:0]  slot_offset,
  output logic        take,
  output logic [3:0]  sector,

  // byte queue
  input  logic [4:0]  queue_count,
  input  logic [7:0]  head_data  [3],
  input  logic [2:0]  head_flags,
  output logic [1:0]  pop_count,

  // window entries
  input  logic        space,
  output logic        entry_valid,
  output logic [31:0] entry_data,
  output logic        entry_last
);

  typedef enum logic [2:0] {
    IDLE,
    START,
    SECTOR,
    FLUSH,
    HEADER_HIGH,
    HEADER_LOW,
    DATA,
    TAIL
  } state_t;

  state_t      state;
  logic [11:0] remaining;
  logic [2:0]  channel;
  logic [1:0]  lead;
  logic [1:0]  carry_count;
  logic [7:0]  carry_data  [2];
  logic [1:0]  carry_flags;
  logic [31:0] header;

  logic        lpcm;
  logic        wide;
  logic [1:0]  sample_bytes;
  logic [2:0]  last_channel;
  logic [2:0]  next_channel;
  logic        first;
  logic        resume;
  logic [2:0]  start_channel;
  logic [1:0]  start_lead;
  logic [7:0]  status;

  logic [7:0]  sample_data  [3];
  logic [2:0]  sample_flags;
  logic [1:0]  need;
  logic [1:0]  bytes_count;
  logic [2:0]  bytes_flags;
  logic [23:0] bytes_value;

  logic [31:0] carry_entry;
  logic        emit_lead;
  logic        emit_sample;
  logic        emit_bytes;
  logic        park;

  // block format
  assign lpcm = block_config[1:0] == KIND_LPCM;
  assign wide = block_config[6:5] != 2'd0;
  assign sample_bytes = wide ? 2'd3 : 2'd2;
  assign last_channel = block_config[4:2];
  assign next_channel = channel == last_channel ? 3'd0 : channel + 3'd1;

  // phase at the sector start
  assign first = sector == 4'd0;
  assign resume = !first && (slot_fail || (slot_channel == channel && slot_offset == carry_count));

  // a leading fragment belongs to the sample of slot_channel
  assign start_channel = first && slot_fail ? 3'd0 : slot_channel;
  assign start_lead = first && slot_fail ? 2'd0 : (slot_offset == 2'd0 ? 2'd0 : sample_bytes - slot_offset);

  assign status = {slot_fail, slot_rule, first, first & block_discontinuity, block_config[1:0], 2'b00};

  // carried bytes ahead of the queue head
  always_comb begin
    case (carry_count)
      2'd1: begin
        sample_data = '{carry_data[0], head_data[0], head_data[1]};
        sample_flags = {head_flags[1], head_flags[0], carry_flags[0]};
      end
      2'd2: begin
        sample_data = '{carry_data[0], carry_data[1], head_data[0]};
        sample_flags = {head_flags[0], carry_flags[1], carry_flags[0]};
      end
      default: begin
        sample_data = head_data;
        sample_flags = head_flags;
      end
    endcase
  end

  assign need = sample_bytes - carry_count;

  // fragment left over from the previous sector
  assign carry_entry = {ENTRY_BYTES, carry_count, 1'b0,
                        carry_flags & {carry_count == 2'd2, 1'b1},
                        carry_data[0],
                        carry_count == 2'd2 ? carry_data[1] : 8'h00,
                        8'h00};

  // byte entry of up to three bytes from the queue head
  always_comb begin
    bytes_count = 2'd3;
    if (lpcm)
      bytes_count = lead;
    else if (remaining < 12'd3)
      bytes_count = remaining[1:0];
    bytes_flags = head_flags & {bytes_count == 2'd3, bytes_count >= 2'd2, 1'b1};
    bytes_value = {head_data[0],
                   bytes_count >= 2'd2 ? head_data[1] : 8'h00,
                   bytes_count == 2'd3 ? head_data[2] : 8'h00};
  end

  // data step
  always_comb begin
    emit_lead = 1'b0;
    emit_sample = 1'b0;
    emit_bytes = 1'b0;
    park = 1'b0;
    if (state == DATA && remaining != 12'd0) begin
      if (!lpcm)
        emit_bytes = space && queue_count >= 5'(bytes_count);
      else if (lead != 2'd0)
        emit_lead = space && queue_count >= 5'(lead);
      else if (remaining < 12'(need))
        park = queue_count >= 5'(remaining);
      else
        emit_sample = space && queue_count >= 5'(need);
    end
  end

  always_comb begin
    pop_count = 2'd0;
    if (emit_bytes || emit_lead)
      pop_count = bytes_count;
    else if (emit_sample)
      pop_count = need;
    else if (park)
      pop_count = remaining[1:0];
  end

  assign take = state == SECTOR && slot_full;

  // entry to write
  always_comb begin
    entry_valid = 1'b0;
    entry_data = '0;
    entry_last = 1'b0;
    case (state)
      START: begin
        entry_valid = space;
        entry_data = {ENTRY_START, 5'd0, block_config};
      end
      FLUSH: begin
        entry_valid = space;
        entry_data = carry_entry;
      end
      HEADER_HIGH: begin
        entry_valid = space;
        entry_data = {ENTRY_HEADER, 12'd0, 1'b1, header[31:16]};
      end
      HEADER_LOW: begin
        entry_valid = space;
        entry_data = {ENTRY_HEADER, 12'd0, 1'b0, header[15:0]};
      end
      DATA: begin
        entry_valid = emit_bytes || emit_lead || emit_sample;
        if (emit_sample)
          entry_data = {ENTRY_SAMPLE, sector[0], channel, |(sample_flags & {wide, 2'b11}),
                        sample_data[0], sample_data[1], wide ? sample_data[2] : 8'h00};
        else
          entry_data = {ENTRY_BYTES, bytes_count, bytes_flags, bytes_value};
      end
      TAIL: begin
        entry_valid = space;
        entry_last = carry_count == 2'd0;
        if (carry_count != 2'd0)
          entry_data = carry_entry;
        else
          entry_data = {ENTRY_END, 29'd0};
      end
      default: begin
        entry_valid = 1'b0;
      end
    endcase
  end

  // sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      sector <= '0;
      remaining <= '0;
      channel <= '0;
      lead <= '0;
      carry_count <= '0;
      carry_data <= '{8'h00, 8'h00};
      carry_flags <= '0;
      header <= '0;
    end else if (clear) begin
      state <= IDLE;
      sector <= '0;
      remaining <= '0;
      channel <= '0;
      lead <= '0;
      carry_count <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (begin_block) begin
            state <= START;
            sector <= '0;
            channel <= '0;
            lead <= '0;
            carry_count <= '0;
          end
        end

        START: begin
          if (space)
            state <= SECTOR;
        end

        SECTOR: begin
          if (slot_full) begin
            header <= {status, slot_sector_number};
            if (lpcm && !resume) begin
              channel <= start_channel;
              lead <= start_lead;
            end
            if (lpcm && !resume && carry_count != 2'd0)
              state <= FLUSH;
            else
              state <= HEADER_HIGH;
          end
        end

        FLUSH: begin
          if (space) begin
            carry_count <= '0;
            state <= HEADER_HIGH;
          end
        end

        HEADER_HIGH: begin
          if (space)
            state <= HEADER_LOW;
        end

        HEADER_LOW: begin
          if (space) begin
            remaining <= 12'(MAIN_BYTES);
            state <= DATA;
          end
        end

        DATA: begin
          remaining <= remaining - 12'(pop_count);
          if (emit_lead) begin
            lead <= '0;
            channel <= next_channel;
          end
          if (emit_sample) begin
            carry_count <= '0;
            channel <= next_channel;
          end
          if (park) begin
            carry_count <= carry_count + remaining[1:0];
            if (carry_count == 2'd0) begin
              carry_data[0] <= head_data[0];
              carry_flags[0] <= head_flags[0];
            end
            if (carry_count == 2'd1 || remaining == 12'd2) begin
              carry_data[1] <= carry_count == 2'd1 ? head_data[0] : head_data[1];
              carry_flags[1] <= carry_count == 2'd1 ? head_flags[0] : head_flags[1];
            end
          end
          if (remaining == 12'd0) begin
            if (sector == 4'd15) begin
              state <= TAIL;
            end else begin
              sector <= sector + 4'd1;
              state <= SECTOR;
            end
          end
        end

        TAIL: begin
          if (space) begin
            if (carry_count != 2'd0)
              carry_count <= '0;
            else
              state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
