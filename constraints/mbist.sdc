# ----------------------------------------------------------------------------
# mbist.sdc   Memory BIST mode constraints
# ----------------------------------------------------------------------------

source constraints/clocks_func.tcl

# Functional clocks through the scan clock muxes
set_case_analysis 0 [get_ports test_mode]
# BIST controller drives every macro
set_case_analysis 1 [get_ports bist_en]
# Scan flops take functional data
set_case_analysis 0 [get_ports scan_en]

source constraints/ports.tcl
source constraints/ports_func.tcl
source constraints/crossings.tcl
