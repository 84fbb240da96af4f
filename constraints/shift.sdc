# ----------------------------------------------------------------------------
# shift.sdc   Scan shift mode constraints
# ----------------------------------------------------------------------------

source constraints/clocks_scan.tcl

# Scan clocks through the clock muxes, resets from the pads
set_case_analysis 1 [get_ports test_mode]
# BIST controller idle
set_case_analysis 0 [get_ports bist_en]
# Scan flops take the chain
set_case_analysis 1 [get_ports scan_en]

source constraints/ports.tcl
source constraints/ports_scan.tcl
