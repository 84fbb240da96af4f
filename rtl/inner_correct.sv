// ----------------------------------------------------------------------------
// inner_correct.sv   Correction list and read-modify-write
// ----------------------------------------------------------------------------

module inner_correct
  import mantis_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        clear,
  input  logic        fix_valid,
  input  logic [7:0]  fix_column,
  input  logic [7:0]  fix_value,
  input  logic        commit,
  input  logic        cancel,
  output logic        idle,

  output logic        port_req,
  output logic        port_we,
  output logic [4:0]  port_word,
  output logic [63:0] port_wdata,
  output logic [7:0]  port_wmask,
  input  logic        port_gnt,
  input  logic [63:0] rdata,
  input  logic        rvalid
);

  localparam int ENTRIES = 10;

  // Reads start as soon as a correction is listed, while the search still
  // runs. Writes wait for commit, so a failed row is never touched.
  logic [ENTRIES-1:0][7:0] columns;
  logic [ENTRIES-1:0][7:0] values;
  logic [3:0]              count;
  logic [3:0]              read_pointer;
  logic [3:0]              return_pointer;
  logic [3:0]              write_pointer;
  logic                    committed;
  logic                    cancelled;

  logic [1:0]              return_valid;
  logic [1:0][3:0]         return_entry;
  logic                    data_valid;
  logic [3:0]              data_entry;
  logic [7:0]              data_byte;

  logic                    write_ready;
  logic                    read_ready;
  logic [3:0]              entry;
  logic [7:0]              entry_column;
  logic [7:0]              entry_value;
  logic [2:0]              return_lane;
  logic                    accepted;
  logic                    entry_clk;

  assign write_ready = committed & (write_pointer != return_pointer);
  assign read_ready  = ~cancelled & (read_pointer != count);
  assign entry       = write_ready ? write_pointer : read_pointer;
  assign port_req    = write_ready | read_ready;
  assign port_we     = write_ready;
  assign port_word   = entry_column[7:3];
  assign port_wdata  = {8{entry_value}};
  assign port_wmask  = 8'h01 << entry_column[2:0];
  assign accepted    = port_req & port_gnt;

  assign data_valid  = return_valid[1] & rvalid;
  assign data_entry  = return_entry[1];
  assign data_byte   = rdata[63 - 8 * return_lane -: 8];

  // entry selects
  always_comb begin
    entry_column = 8'h00;
    entry_value  = 8'h00;
    return_lane  = 3'd0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (entry == 4'(i)) begin
        entry_column = columns[i];
        entry_value  = values[i];
      end
      if (data_entry == 4'(i))
        return_lane = columns[i][2:0];
    end
  end

  assign idle = (return_valid == 2'b00)
              & (cancelled | (committed & (write_pointer == count)));

  // list pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count          <= 4'd0;
      read_pointer   <= 4'd0;
      return_pointer <= 4'd0;
      write_pointer  <= 4'd0;
      committed      <= 1'b0;
      cancelled      <= 1'b0;
    end else if (clear) begin
      count          <= 4'd0;
      read_pointer   <= 4'd0;
      return_pointer <= 4'd0;
      write_pointer  <= 4'd0;
      committed      <= 1'b0;
      cancelled      <= 1'b0;
    end else begin
      if (fix_valid)
        count <= count + 4'd1;
      if (accepted && !write_ready)
        read_pointer <= read_pointer + 4'd1;
      if (data_valid)
        return_pointer <= return_pointer + 4'd1;
      if (accepted && write_ready)
        write_pointer <= write_pointer + 4'd1;
      if (commit)
        committed <= 1'b1;
      if (cancel)
        cancelled <= 1'b1;
    end
  end

  // read return tags, two cycles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_valid <= 2'b00;
      return_entry <= '0;
    end else begin
      return_valid <= {return_valid[0], accepted & ~write_ready};
      return_entry <= {return_entry[0], read_pointer};
    end
  end

  // correction entries, value XOR read byte gives the new byte
  mantis_clock_gate u_entry_gate (
    .clk_in      (clk),
    .enable      (fix_valid | data_valid),
    .test_enable (scan_en),
    .clk_out     (entry_clk)
  );

  always_ff @(posedge entry_clk or negedge rst_n) begin
    if (!rst_n) begin
      columns <= '0;
      values  <= '0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (fix_valid && count == 4'(i)) begin
          columns[i] <= fix_column;
          values[i]  <= fix_value;
        end else if (data_valid && data_entry == 4'(i)) begin
          values[i] <= values[i] ^ data_byte;
        end
      end
    end
  end

endmodule
