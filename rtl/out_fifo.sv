// ----------------------------------------------------------------------------
// out_fifo.sv   Core to DSP asynchronous word FIFO
// ----------------------------------------------------------------------------

module out_fifo
  import mantis_pkg::*;
(
  input  logic        wr_clk,
  input  logic        wr_rst_n,
  input  logic        wr_clear,
  input  logic        wr_en,
  input  logic [33:0] wr_data,
  output logic        full,

  input  logic        rd_clk,
  input  logic        rd_rst_n,
  input  logic        rd_clear,
  output logic        rd_valid,
  input  logic        rd_ready,
  output logic [33:0] rd_data
);

  localparam int DEPTH     = 8;
  localparam int ADDR_BITS = 3;

  logic [33:0]        storage [DEPTH];

  logic [ADDR_BITS:0] wr_count;
  logic [ADDR_BITS:0] wr_count_next;
  logic [ADDR_BITS:0] wr_gray;
  logic [ADDR_BITS:0] rd_gray_synced;
  logic               push;

  logic [ADDR_BITS:0] rd_count;
  logic [ADDR_BITS:0] rd_count_next;
  logic [ADDR_BITS:0] rd_gray;
  logic [ADDR_BITS:0] wr_gray_synced;
  logic               pop;

  // ==========================================================================
  // Write side
  // ==========================================================================

  assign full = wr_clear | (wr_gray == {~rd_gray_synced[ADDR_BITS:ADDR_BITS-1], rd_gray_synced[ADDR_BITS-2:0]});
  assign push = wr_en & ~full;
  assign wr_count_next = wr_count + 1'b1;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_count <= '0;
      wr_gray <= '0;
    end else if (wr_clear) begin
      wr_count <= '0;
      wr_gray <= '0;
    end else if (push) begin
      wr_count <= wr_count_next;
      wr_gray <= wr_count_next ^ (wr_count_next >> 1);
    end
  end

  // storage
  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      for (int i = 0; i < DEPTH; i++)
        storage[i] <= '0;
    end else if (push) begin
      storage[wr_count[ADDR_BITS-1:0]] <= wr_data;
    end
  end

  mantis_sync2 #(.WIDTH(ADDR_BITS + 1)) u_rd_gray_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_gray),
    .q     (rd_gray_synced)
  );

  // ==========================================================================
  // Read side
  // ==========================================================================

  assign rd_valid = ~rd_clear & (rd_gray != wr_gray_synced);
  assign pop = rd_valid & rd_ready;
  assign rd_count_next = rd_count + 1'b1;
  assign rd_data = storage[rd_count[ADDR_BITS-1:0]];

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_count <= '0;
      rd_gray <= '0;
    end else if (rd_clear) begin
      rd_count <= '0;
      rd_gray <= '0;
    end else if (pop) begin
      rd_count <= rd_count_next;
      rd_gray <= rd_count_next ^ (rd_count_next >> 1);
    end
  end

  mantis_sync2 #(.WIDTH(ADDR_BITS + 1)) u_wr_gray_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_gray),
    .q     (wr_gray_synced)
  );

endmodule
