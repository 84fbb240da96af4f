# ----------------------------------------------------------------------------
# clocks_func.tcl   Functional clocks on their pads
# ----------------------------------------------------------------------------

# Core clock, 105 MHz
create_clock -name core_clk -period 9.523 [get_ports core_clk]
set_clock_uncertainty -setup 0.286 [get_clocks core_clk]
set_clock_uncertainty -hold  0.050 [get_clocks core_clk]

# Front-end clock, forwarded with the input bus
create_clock -name fe_clk   -period 20.000 [get_ports fe_clk]
set_clock_uncertainty -setup 0.600 [get_clocks fe_clk]
set_clock_uncertainty -hold  0.050 [get_clocks fe_clk]

# DSP board clock
create_clock -name dsp_clk  -period 40.000 [get_ports dsp_clk]
set_clock_uncertainty -setup 1.200 [get_clocks dsp_clk]
set_clock_uncertainty -hold  0.050 [get_clocks dsp_clk]
