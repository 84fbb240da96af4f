// ----------------------------------------------------------------------------
// dsp_port.sv   DSP output registers and skid stage
// ----------------------------------------------------------------------------

module dsp_port
  import mantis_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_side_up_sync,

  input  logic        fifo_valid,
  output logic        fifo_ready,
  input  logic [33:0] fifo_data,

  input  logic        dsp_ready,
  output logic [31:0] dsp_data,
  output logic        dsp_valid,
  output logic [1:0]  dsp_tag,
  output logic        dsp_side_up
);

  logic [33:0] skid_head;
  logic [33:0] skid_tail;
  logic [1:0]  skid_count;
  logic        pop;
  logic        advance;
  logic        skid_empty;

  // The FIFO is read from registered state only. dsp_ready arrives late from
  // its pad, so it drives nothing but the load enables and the skid select.
  assign fifo_ready = core_side_up_sync & ~skid_count[1];
  assign pop = fifo_valid & fifo_ready;
  assign advance = dsp_ready | ~dsp_valid;
  assign skid_empty = skid_count == 2'd0;

  // output registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dsp_valid <= 1'b0;
      dsp_tag <= '0;
      dsp_data <= '0;
    end else if (!core_side_up_sync) begin
      dsp_valid <= 1'b0;
    end else if (advance) begin
      dsp_valid <= ~skid_empty | pop;
      {dsp_tag, dsp_data} <= skid_empty ? fifo_data : skid_head;
    end
  end

  // skid entries
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_count <= '0;
      skid_head <= '0;
      skid_tail <= '0;
    end else if (!core_side_up_sync) begin
      skid_count <= '0;
    end else if (advance) begin
      if (!skid_empty && !pop)
        skid_count <= skid_count - 1'b1;
      skid_head <= skid_count[1] ? skid_tail : fifo_data;
    end else begin
      if (pop)
        skid_count <= skid_count + 1'b1;
      if (skid_empty)
        skid_head <= fifo_data;
      if (skid_count == 2'd1)
        skid_tail <= fifo_data;
    end
  end

  // side up one cycle after reset release
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      dsp_side_up <= 1'b0;
    else
      dsp_side_up <= 1'b1;
  end

endmodule
