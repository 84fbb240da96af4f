# ----------------------------------------------------------------------------
# global_place_post.tcl   Steps after the first global placement
# ----------------------------------------------------------------------------

source $::env(FLOW_SCRIPTS)/sram_capture.tcl
source $::env(FLOW_SCRIPTS)/pad_registers.tcl
source $::env(FLOW_SCRIPTS)/scan_stitch.tcl
