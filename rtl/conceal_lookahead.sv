// ----------------------------------------------------------------------------
// conceal_lookahead.sv   Window search for the end of a run
// ----------------------------------------------------------------------------

module conceal_lookahead
  import mantis_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        clear,
  input  logic        start,
  input  logic        taken,
  input  logic [2:0]  start_channel,
  input  logic [10:0] start_addr,
  input  logic        start_parity,
  input  logic [2:0]  last_channel,
  input  logic [3:0]  limit,
  input  logic [10:0] write_ptr,

  // read port, shared with the other searches and the in-order reads
  output logic        read_req,
  input  logic        grant,
  output logic [9:0]  read_addr,
  input  logic        data_valid,
  input  logic [31:0] data,

  output logic        done,
  output logic        found,
  output logic [2:0]  channel,
  output logic [23:0] value,
  output logic [3:0]  length
);

  typedef enum logic [2:0] {
    IDLE,
    STRIDE,
    STRIDE_WAIT,
    STEP,
    STEP_WAIT,
    FINISH
  } state_t;

  state_t      state;
  logic [10:0] base;
  logic [10:0] addr;
  logic [10:0] verified;
  logic [3:0]  count;
  logic        parity;
  logic [2:0]  run_last_channel;
  logic [3:0]  run_limit;

  logic        written;
  logic        is_sample;
  logic        is_block_mark;
  logic [2:0]  entry_channel;
  logic        same_channel;
  logic        flagged;
  logic [2:0]  distance;
  logic [2:0]  channels;

  // entries from base up to the write pointer are readable
  assign written = 11'(addr - base) < 11'(write_ptr - base);

  assign read_req = (state == STRIDE || state == STEP) && written;
  assign read_addr = addr[9:0];

  // returned entry
  assign is_sample = data[31:29] == ENTRY_SAMPLE;
  assign is_block_mark = data[31:29] == ENTRY_END || data[31:29] == ENTRY_START;
  assign entry_channel = data[27:25];
  assign same_channel = is_sample && entry_channel == channel;
  assign flagged = data[24];
  assign channels = run_last_channel + 3'd1;
  assign distance = channel >= entry_channel ? channel - entry_channel : channel + channels - entry_channel;

  assign done = state == FINISH;

  // A sample of the channel with the same sector parity at the stride address
  // is the next one only when no header lies between; anything else makes the
  // search step one entry at a time from the last checked position.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      base <= '0;
      addr <= '0;
      verified <= '0;
      count <= '0;
      parity <= 1'b0;
      channel <= '0;
      found <= 1'b0;
      value <= '0;
      length <= '0;
      run_last_channel <= '0;
      run_limit <= '0;
    end else if (clear) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            base <= start_addr;
            verified <= start_addr;
            addr <= start_addr + 11'(last_channel) + 11'd1;
            count <= '0;
            parity <= start_parity;
            channel <= start_channel;
            run_last_channel <= last_channel;
            run_limit <= limit;
            found <= 1'b0;
            state <= STRIDE;
          end
        end

        STRIDE: begin
          if (!written) begin
            addr <= verified + 11'd1;
            state <= STEP;
          end else if (grant) begin
            state <= STRIDE_WAIT;
          end
        end

        STEP: begin
          if (written && grant)
            state <= STEP_WAIT;
        end

        STRIDE_WAIT, STEP_WAIT: begin
          if (data_valid) begin
            if (state == STEP_WAIT && is_block_mark) begin
              state <= FINISH;
            end else if (same_channel && (state == STEP_WAIT || data[28] == parity)) begin
              parity <= data[28];
              if (!flagged) begin
                found <= 1'b1;
                value <= data[23:0];
                length <= count + 4'd1;
                state <= FINISH;
              end else if (count + 4'd1 >= run_limit) begin
                state <= FINISH;
              end else begin
                count <= count + 4'd1;
                verified <= addr;
                addr <= addr + 11'(run_last_channel) + 11'd1;
                state <= STRIDE;
              end
            end else if (state == STEP_WAIT && is_sample) begin
              parity <= data[28];
              verified <= addr;
              addr <= addr + 11'(distance);
              state <= STRIDE;
            end else if (state == STEP_WAIT) begin
              addr <= addr + 11'd1;
              state <= STEP;
            end else begin
              addr <= verified + 11'd1;
              state <= STEP;
            end
          end
        end

        // result held until the run reaches the head
        FINISH: begin
          if (taken)
            state <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
