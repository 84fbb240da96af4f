# ----------------------------------------------------------------------------
# ports_scan.tcl   Port budgets with the scan clocks
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Scan chains, two a group
# ----------------------------------------------------------------------------

foreach {group chains} {a {0 1} b {2 3} c {4 5}} {
  foreach chain $chains {
    set_input_delay  -clock scan_clk_$group -max 10.000 [get_ports "scan_in\[$chain\]"]
    set_input_delay  -clock scan_clk_$group -min  0.000 [get_ports "scan_in\[$chain\]"]
    set_output_delay -clock scan_clk_$group -max 10.000 [get_ports "scan_out\[$chain\]"]
    set_output_delay -clock scan_clk_$group -min  0.000 [get_ports "scan_out\[$chain\]"]
  }
}

# ----------------------------------------------------------------------------
# Scan enable (scan_clk_a)
# ----------------------------------------------------------------------------

# The tester settles scan_en 5 ns after the group a edge, which leaves the
# buffer tree to every group b flop 11.7 ns before the next edge.
set_input_delay -clock scan_clk_a -max 5.000 [get_ports scan_en]
set_input_delay -clock scan_clk_a -min 0.000 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Functional ports in capture
# ----------------------------------------------------------------------------

set fe_inputs [get_ports {fe_data[*] fe_valid fe_erase fe_start}]
set_input_delay -clock scan_clk_a -max 10.000 $fe_inputs
set_input_delay -clock scan_clk_a -min  0.000 $fe_inputs

set_input_delay  -clock scan_clk_c -max 10.000 [get_ports dsp_ready]
set_input_delay  -clock scan_clk_c -min  0.000 [get_ports dsp_ready]
set_output_delay -clock scan_clk_c -max 10.000 $dsp_outputs
set_output_delay -clock scan_clk_c -min  0.000 $dsp_outputs

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

set reset_inputs [get_ports {rst_n dsp_rst_n}]

# In the scan modes the pad resets reach every flop directly, bypassing the
# synchronizers. The tester changes them only with the clocks stopped, so
# recovery is bounded to half the shift period.
set_max_delay 25.000 -ignore_clock_latency -from $reset_inputs
# No hold relation: the scan clocks are stopped while a reset changes
set_false_path -hold -from $reset_inputs
