// ----------------------------------------------------------------------------
// march_check.sv   Decoder idle assertions around an MBIST march
// ----------------------------------------------------------------------------

module march_check (
  input logic clk,
  input logic rst_n,
  input logic bist_active,

  input logic inner_idle,
  input logic outer_idle,

  input logic inr_req,
  input logic row_set,
  input logic row_clr,
  input logic p2_gnt,
  input logic p2_done,

  input logic oua_req,
  input logic oub_req,
  input logic col_set,
  input logic dec_done,
  input logic p2_req,

  input logic dec_start,
  input logic rd_start
);

  // ==========================================================================
  // March start
  // ==========================================================================

  start_inner_idle: assert property (@(posedge clk) disable iff (!rst_n)
    $rose(bist_active) |=> inner_idle)
    else $error("march_check: inner decoder busy one cycle after the march starts");

  start_outer_idle: assert property (@(posedge clk) disable iff (!rst_n)
    $rose(bist_active) |=> outer_idle)
    else $error("march_check: outer decoder busy one cycle after the march starts");

  start_inner_quiet: assert property (@(posedge clk) disable iff (!rst_n)
    $rose(bist_active) |=> !(inr_req || row_set || row_clr || p2_gnt || p2_done))
    else $error("march_check: inner decoder request or strobe one cycle after the march starts");

  start_outer_quiet: assert property (@(posedge clk) disable iff (!rst_n)
    $rose(bist_active) |=> !(oua_req || oub_req || col_set || dec_done || p2_req))
    else $error("march_check: outer decoder request or strobe one cycle after the march starts");

  start_launch_quiet: assert property (@(posedge clk) disable iff (!rst_n)
    $rose(bist_active) |=> !(dec_start || rd_start))
    else $error("march_check: buffer launch one cycle after the march starts");

  // ==========================================================================
  // During the march
  // ==========================================================================

  // From the second march cycle to the first one after the march
  march_inner_idle: assert property (@(posedge clk) disable iff (!rst_n)
    $past(bist_active) |-> inner_idle)
    else $error("march_check: inner decoder busy during the march");

  march_outer_idle: assert property (@(posedge clk) disable iff (!rst_n)
    $past(bist_active) |-> outer_idle)
    else $error("march_check: outer decoder busy during the march");

  march_inner_quiet: assert property (@(posedge clk) disable iff (!rst_n)
    $past(bist_active) |-> !(inr_req || row_set || row_clr || p2_gnt || p2_done))
    else $error("march_check: inner decoder request or strobe during the march");

  march_outer_quiet: assert property (@(posedge clk) disable iff (!rst_n)
    $past(bist_active) |-> !(oua_req || oub_req || col_set || dec_done || p2_req))
    else $error("march_check: outer decoder request or strobe during the march");

  march_launch_quiet: assert property (@(posedge clk) disable iff (!rst_n)
    $past(bist_active) |-> !(dec_start || rd_start))
    else $error("march_check: buffer launch during the march");

  // ==========================================================================
  // March end
  // ==========================================================================

  end_inner_idle: assert property (@(posedge clk) disable iff (!rst_n)
    $fell(bist_active) |=> inner_idle)
    else $error("march_check: inner decoder busy one cycle after the march ends");

  end_outer_idle: assert property (@(posedge clk) disable iff (!rst_n)
    $fell(bist_active) |=> outer_idle)
    else $error("march_check: outer decoder busy one cycle after the march ends");

  end_inner_quiet: assert property (@(posedge clk) disable iff (!rst_n)
    $fell(bist_active) |=> !(inr_req || row_set || row_clr || p2_gnt || p2_done))
    else $error("march_check: inner decoder request or strobe one cycle after the march ends");

  end_outer_quiet: assert property (@(posedge clk) disable iff (!rst_n)
    $fell(bist_active) |=> !(oua_req || oub_req || col_set || dec_done || p2_req))
    else $error("march_check: outer decoder request or strobe one cycle after the march ends");

  end_launch_quiet: assert property (@(posedge clk) disable iff (!rst_n)
    $fell(bist_active) |=> !(dec_start || rd_start))
    else $error("march_check: buffer launch one cycle after the march ends");

  // ==========================================================================
  // Decoder states met by a march start
  // ==========================================================================

  // Counted only where the simulator collects user coverage. With no block
  // arriving, a busy inner decoder beside a busy outer one runs a pass-2 row.
  pass1_job_met: cover property (@(posedge clk) disable iff (!rst_n)
    $rose(bist_active) && !inner_idle && outer_idle);

  outer_pass_met: cover property (@(posedge clk) disable iff (!rst_n)
    $rose(bist_active) && inner_idle && !outer_idle);

  pass2_job_met: cover property (@(posedge clk) disable iff (!rst_n)
    $rose(bist_active) && !inner_idle && !outer_idle);

endmodule
