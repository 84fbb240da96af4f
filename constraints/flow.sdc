# ----------------------------------------------------------------------------
# flow.sdc   Layout constraints covering func, mbist, capture and shift
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

source constraints/clocks_func.tcl
source constraints/clocks_scan.tcl

# test_mode, scan_en and bist_en are left free, so that one repair sees the
# functional, BIST and scan paths. A clock mux passes either a functional or
# a scan clock, never both, so the two sets are never timed together.
set_clock_groups -physically_exclusive \
  -group [get_clocks {core_clk fe_clk dsp_clk}] \
  -group [get_clocks {scan_clk_a scan_clk_b scan_clk_c}]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

source constraints/ports.tcl
source constraints/ports_func.tcl
source constraints/crossings.tcl

# Tester timing in capture and shift, beside the functional budgets. With
# test_mode high scan_out carries the chain ends alone, so the status
# registers, which also hold the BIST result, reach it only on the
# functional clocks. The exception names their loads other than a chain
# tap, so that the chain ends stay timed on the scan clocks.
set status_loads {}
foreach pin [get_pins -of_objects [get_nets {u_core.status_out[*]}] -filter "direction == input"] {
  if {![string match *scan_tap* [get_full_name $pin]]} {
    lappend status_loads $pin
  }
}
set_false_path -from [get_clocks {scan_clk_a scan_clk_b scan_clk_c}] -through $status_loads \
  -to [get_ports {scan_out[*]}]

# With test_mode free the chain ends also reach scan_out on the functional
# clocks, which never happens: they are shown only with test_mode high,
# when the scan clocks run. The sign-off modes hold test_mode by case
# analysis and need no such exception.
set_false_path -from [get_clocks {core_clk fe_clk dsp_clk}] -through [get_pins {u_core.u_scan_tap_*.u_buffer/X}] \
  -to [get_ports {scan_out[*]}]

foreach {group chains} {a {0 1} b {2 3} c {4 5}} {
  foreach chain $chains {
    set_input_delay  -add_delay -clock scan_clk_$group -max 10.000 [get_ports "scan_in\[$chain\]"]
    set_input_delay  -add_delay -clock scan_clk_$group -min  0.000 [get_ports "scan_in\[$chain\]"]
    set_output_delay -add_delay -clock scan_clk_$group -max 10.000 [get_ports "scan_out\[$chain\]"]
    set_output_delay -add_delay -clock scan_clk_$group -min  0.000 [get_ports "scan_out\[$chain\]"]
  }
}
set_input_delay  -add_delay -clock scan_clk_a -max  5.000 [get_ports scan_en]
set_input_delay  -add_delay -clock scan_clk_a -min  0.000 [get_ports scan_en]
set_input_delay  -add_delay -clock scan_clk_a -max 10.000 $fe_inputs
set_input_delay  -add_delay -clock scan_clk_a -min  0.000 $fe_inputs
set_input_delay  -add_delay -clock scan_clk_c -max 10.000 [get_ports dsp_ready]
set_input_delay  -add_delay -clock scan_clk_c -min  0.000 [get_ports dsp_ready]
set_output_delay -add_delay -clock scan_clk_c -max 10.000 $dsp_outputs
set_output_delay -add_delay -clock scan_clk_c -min  0.000 $dsp_outputs
