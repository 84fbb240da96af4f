# ----------------------------------------------------------------------------
# capture.sdc   Scan capture mode constraints
# ----------------------------------------------------------------------------

source constraints/clocks_scan.tcl

# Scan clocks through the clock muxes, resets from the pads
set_case_analysis 1 [get_ports test_mode]
# BIST controller idle
set_case_analysis 0 [get_ports bist_en]

source constraints/ports.tcl
source constraints/ports_scan.tcl
