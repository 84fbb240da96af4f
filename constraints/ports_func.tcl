# ----------------------------------------------------------------------------
# ports_func.tcl   Port budgets with the functional clocks
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Front end (fe_clk)
# ----------------------------------------------------------------------------

set fe_inputs [get_ports {fe_data[*] fe_valid fe_erase fe_start}]
set_input_delay -clock fe_clk -max 9.000 $fe_inputs
set_input_delay -clock fe_clk -min 0.000 $fe_inputs

# ----------------------------------------------------------------------------
# DSP port (dsp_clk)
# ----------------------------------------------------------------------------

set_input_delay  -clock dsp_clk -max 26.000 [get_ports dsp_ready]
set_input_delay  -clock dsp_clk -min  2.000 [get_ports dsp_ready]

set_output_delay -clock dsp_clk -max 26.000 $dsp_outputs
set_output_delay -clock dsp_clk -min  0.000 $dsp_outputs

# ----------------------------------------------------------------------------
# Status and scan pins (core_clk)
# ----------------------------------------------------------------------------

# Status bits change at most once a block; the host samples them on its
# own copy of core_clk and keeps 2 ns for its trace and setup.
set_output_delay -clock core_clk -max 2.000 [get_ports {scan_out[*]}]
set_output_delay -clock core_clk -min 0.000 [get_ports {scan_out[*]}]

# The board holds the chain inputs still in this mode; they get the same
# 2 ns so that the first flop of each chain is timed like any other.
set_input_delay -clock core_clk -max 2.000 [get_ports {scan_in[*]}]
set_input_delay -clock core_clk -min 0.000 [get_ports {scan_in[*]}]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

set reset_inputs [get_ports {rst_n dsp_rst_n}]

# rst_n and dsp_rst_n are asynchronous and released through two-stage
# synchronizers in every domain. Their recovery is bounded to one core
# cycle so that each domain sees the release within a cycle of the others.
set_max_delay 9.523 -ignore_clock_latency -from $reset_inputs
# No hold relation: the synchronizers absorb where the release falls
set_false_path -hold -from $reset_inputs
