# ----------------------------------------------------------------------------
# clocks_scan.tcl   Staggered scan clocks for capture and shift
# ----------------------------------------------------------------------------

# The tester staggers the three group clocks by a third of the 50 ns period
# to spread the shift current, so hold across groups is met by the offset.
create_clock -name scan_clk_a -period 50.000 -waveform { 0.000 25.000}  [get_ports scan_clk_a]
create_clock -name scan_clk_b -period 50.000 -waveform {16.667 41.667} [get_ports scan_clk_b]
create_clock -name scan_clk_c -period 50.000 -waveform {33.333 58.333} [get_ports scan_clk_c]

# Uncertainty
set scan_clocks [get_clocks {scan_clk_a scan_clk_b scan_clk_c}]
set_clock_uncertainty -setup 1.500 $scan_clocks
set_clock_uncertainty -hold  0.050 $scan_clocks
