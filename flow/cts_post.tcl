# ----------------------------------------------------------------------------
# cts_post.tcl   Constraints on the built tree, then repair
# ----------------------------------------------------------------------------

# Port budgets follow the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# SRAM macros on early branches
source $::env(FLOW_SCRIPTS)/macro_clock.tcl

estimate_parasitics -placement
report_clock_skew -setup
report_worst_slack -max
report_worst_slack -min

# Setup and hold at both corners
repair_timing_helper
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_worst_slack -min
