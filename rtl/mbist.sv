// ----------------------------------------------------------------------------
// mbist.sv   March C- controller for all eleven macros
// ----------------------------------------------------------------------------

module mbist
  import mantis_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bist_en_sync,
  input  logic [10:0] fail,

  output logic        bist_active,
  output logic        bist_men,
  output logic        bist_wen,
  output logic        bist_ren,
  output logic [9:0]  bist_addr,
  output logic        bist_data,
  output logic        bist_compare,
  output logic        bist_expect,
  output logic        bist_clear,

  output logic        bist_done,
  output logic        bist_fail
);

  typedef enum logic [1:0] {
    MARCH_IDLE,
    MARCH_RUN,
    MARCH_DRAIN,
    MARCH_DONE
  } march_state_t;

  // Elements: 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0,
  // 5 up r0.
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  march_state_t march_state;
  logic [2:0]   element;
  logic         second_op;
  logic [9:0]   address;
  logic [1:0]   drain_count;
  logic [1:0]   compare_pipe;
  logic [1:0]   expect_pipe;

  logic         paired;
  logic         descending;
  logic         read_op;
  logic         element_end;
  logic         march_end;

  // operation of this cycle
  assign paired = element != 3'd0 && element != LAST_ELEMENT;
  assign descending = element == 3'd3 || element == 3'd4;
  assign read_op = (paired && !second_op) || element == LAST_ELEMENT;
  assign element_end = (!paired || second_op) && address == (descending ? 10'd0 : 10'd1023);
  assign march_end = element_end && element == LAST_ELEMENT;

  assign bist_men = march_state == MARCH_RUN;
  assign bist_ren = bist_men & read_op;
  assign bist_wen = bist_men & ~read_op;
  assign bist_addr = address;
  assign bist_data = element == 3'd1 || element == 3'd3;

  // sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      march_state <= MARCH_IDLE;
      element <= '0;
      second_op <= 1'b0;
      address <= '0;
      drain_count <= '0;
      bist_active <= 1'b0;
      bist_clear <= 1'b0;
      bist_done <= 1'b0;
    end else begin
      bist_active <= bist_en_sync;
      bist_clear <= 1'b0;

      if (!bist_en_sync) begin
        march_state <= MARCH_IDLE;
        bist_done <= 1'b0;
      end else begin
        case (march_state)
          MARCH_IDLE: begin
            march_state <= MARCH_RUN;
            element <= '0;
            second_op <= 1'b0;
            address <= '0;
            bist_clear <= 1'b1;
          end

          MARCH_RUN: begin
            if (paired && !second_op) begin
              second_op <= 1'b1;
            end else begin
              second_op <= 1'b0;
              if (march_end) begin
                march_state <= MARCH_DRAIN;
                drain_count <= 2'd3;
              end else if (element_end) begin
                element <= element + 3'd1;
                address <= (element == 3'd2 || element == 3'd3) ? 10'd1023 : 10'd0;
              end else if (descending) begin
                address <= address - 10'd1;
              end else begin
                address <= address + 10'd1;
              end
            end
          end

          // last compare and the fail register settle
          MARCH_DRAIN: begin
            if (drain_count == 2'd0) begin
              march_state <= MARCH_DONE;
              bist_done <= 1'b1;
            end else begin
              drain_count <= drain_count - 2'd1;
            end
          end

          default: begin
          end
        endcase
      end
    end
  end

  // compare two cycles after the read, when the read register holds the word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_pipe <= '0;
      expect_pipe <= '0;
      bist_fail <= 1'b0;
    end else begin
      compare_pipe <= {compare_pipe[0], bist_ren};
      expect_pipe <= {expect_pipe[0], element == 3'd2 || element == 3'd4};
      bist_fail <= |fail;
    end
  end

  assign bist_compare = compare_pipe[1];
  assign bist_expect = expect_pipe[1];

endmodule
