# ----------------------------------------------------------------------------
# crossings.tcl   Bounds on the asynchronous clock crossings
# ----------------------------------------------------------------------------

# core_clk, fe_clk and dsp_clk come from three unrelated sources. They are
# not put into asynchronous clock groups, because a group would drop every
# bound; each crossing is held to one core cycle instead.

# in_fifo: Gray pointers and held words from fe_clk to core_clk, and the
# drop toggle. One core cycle keeps the skew between pointer bits under the
# faster period, and the words settle before the pointer is synchronized.
set_max_delay 9.523 -ignore_clock_latency -from [get_clocks fe_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks fe_clk] -to [get_clocks core_clk]

# in_fifo read pointer and core_accept from core_clk to fe_clk, into
# two-stage synchronizers, so no hold relation exists.
set_max_delay 9.523 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fe_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fe_clk]

# out_fifo: Gray write pointer, held words and core_side_up from core_clk to
# dsp_clk, with the same one-cycle bound on pointer skew.
set_max_delay 9.523 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks dsp_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks dsp_clk]

# out_fifo read pointer and dsp_side_up from dsp_clk to core_clk, into
# two-stage synchronizers.
set_max_delay 9.523 -ignore_clock_latency -from [get_clocks dsp_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks dsp_clk] -to [get_clocks core_clk]
