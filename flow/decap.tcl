# ----------------------------------------------------------------------------
# decap.tcl   Decap cells in the row gaps ahead of detailed routing
# ----------------------------------------------------------------------------

# Placed before the router, decaps keep Metal1 spacing to the wires (M1.b);
# they also bring active, poly and Metal1 up to the kit's density. Plain
# fill closes the gaps under 2.4 um.
filler_placement [concat $::env(DECAP_CELLS) $::env(FILL_CELLS)]
global_connect
check_placement
