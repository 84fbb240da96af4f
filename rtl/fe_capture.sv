// ----------------------------------------------------------------------------
// fe_capture.sv   Front-end input registers and FIFO writer
// ----------------------------------------------------------------------------

module fe_capture
  import mantis_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic [7:0] fe_data,
  input  logic       fe_valid,
  input  logic       fe_erase,
  input  logic       fe_start,
  input  logic       core_accept_sync,
  input  logic       fifo_full,
  output logic       fifo_wr,
  output logic [9:0] fifo_wdata,
  output logic       drop_toggle
);

  logic [7:0] data_reg;
  logic       valid_reg;
  logic       erase_reg;
  logic       start_reg;
  logic       drop;

  // pad registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_reg <= '0;
      valid_reg <= 1'b0;
      erase_reg <= 1'b0;
      start_reg <= 1'b0;
    end else begin
      data_reg <= fe_data;
      valid_reg <= fe_valid;
      erase_reg <= fe_erase;
      start_reg <= fe_start;
    end
  end

  // write or drop
  assign fifo_wr = valid_reg & core_accept_sync & ~fifo_full;
  assign fifo_wdata = {start_reg, erase_reg, data_reg};
  assign drop = valid_reg & ~(core_accept_sync & ~fifo_full);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      drop_toggle <= 1'b0;
    else if (drop)
      drop_toggle <= ~drop_toggle;
  end

endmodule
