// ----------------------------------------------------------------------------
// readout_queue.sv   Main-data byte queue with flags
// ----------------------------------------------------------------------------

module readout_queue
  import mantis_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        clear,
  input  logic [3:0]  push_count,
  input  logic [63:0] push_data,
  input  logic [7:0]  push_flags,
  input  logic [1:0]  pop_count,

  output logic [4:0]  count,
  output logic [7:0]  head_data  [3],
  output logic [2:0]  head_flags
);

  // four groups of four bytes; pushes of four or eight bytes start on a group
  localparam int GROUPS = 4;

  logic [8:0] slot      [GROUPS * 4];
  logic [8:0] incoming  [8];
  logic [1:0] write_group;
  logic [3:0] read_ptr;
  logic [3:0] position;
  logic       group_write [GROUPS];
  logic       group_upper [GROUPS];
  logic       group_clk   [GROUPS];

  // byte k of the pushed word sits in bits [63-8k -: 8]
  always_comb begin
    for (int k = 0; k < 8; k++)
      incoming[k] = {push_flags[7 - k], push_data[63 - 8 * k -: 8]};
  end

  // storage
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    assign group_write[g] = (push_count != 4'd0 && 2'(g) == write_group)
                         || (push_count == 4'd8 && 2'(g) == write_group + 2'd1);
    assign group_upper[g] = 2'(g) != write_group;

    mantis_clock_gate u_group_gate (
      .clk_in      (clk),
      .enable      (group_write[g]),
      .test_enable (scan_en),
      .clk_out     (group_clk[g])
    );

    logic [8:0] lane_data [4];

    always_ff @(posedge group_clk[g] or negedge rst_n) begin
      if (!rst_n) begin
        for (int lane = 0; lane < 4; lane++)
          lane_data[lane] <= '0;
      end else begin
        for (int lane = 0; lane < 4; lane++)
          lane_data[lane] <= group_upper[g] ? incoming[4 + lane] : incoming[lane];
      end
    end

    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
      assign slot[4 * g + lane] = lane_data[lane];
    end
  end

  // pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_group <= '0;
      read_ptr <= '0;
      count <= '0;
    end else if (clear) begin
      write_group <= '0;
      read_ptr <= '0;
      count <= '0;
    end else begin
      write_group <= write_group + 2'(push_count[3:2]);
      read_ptr <= read_ptr + 4'(pop_count);
      count <= count - 5'(pop_count) + 5'(push_count);
    end
  end

  // oldest three bytes
  always_comb begin
    for (int j = 0; j < 3; j++) begin
      position = read_ptr + 4'(j);
      head_data[j] = slot[position][7:0];
      head_flags[j] = slot[position][8];
    end
  end

endmodule
