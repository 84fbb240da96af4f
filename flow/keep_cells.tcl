# ----------------------------------------------------------------------------
# keep_cells.tcl   Cells that repair must not take out
# ----------------------------------------------------------------------------

# Each scan tap is a buffer whose input is tied low until the chains are
# stitched, so buffer removal would drop it with its chain's end.
set taps [get_cells -hierarchical *scan_tap*]
if {![llength $taps]} {
  utl::error FLW 941 "keep cells: no scan taps in the netlist"
}
set_dont_touch $taps
