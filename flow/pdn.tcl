# ----------------------------------------------------------------------------
# pdn.tcl   Core ring and grid fed by the core supply pads
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

# Standard cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground

# SRAM array and periphery
add_global_connection -net VDD -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$}      -ground

global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core_grid -voltage_domains CORE

# Ring on the two top metals, joined to the pads' core supply pins. Lines
# over 5 um wide on TopMetal2 keep 5 um apart where they run side by side
# (TM2.bR). At 5.0 um the links from the ring's corner to the pads landed
# 4.95 um apart on the manufacturing grid, so the ring keeps 6 um.
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} \
  -widths 10.0 -spacings 6.0 -core_offsets 5.0 -connect_to_pads

# Cell rails
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins \
  -extend_to_core_ring

# Straps in the kit's directions: TopMetal1 vertical, TopMetal2 and Metal5
# horizontal
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 4.0 -spacing 6.0 \
  -pitch 75.0 -offset 20.0 -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width 4.0 -spacing 6.0 \
  -pitch 75.0 -offset 20.0 -extend_to_core_ring
# Metal5 pairs sit between cell rails (16 rows a pitch). They stay under
# 1.4 um wide: wider ones need two cuts a via, and the rails' via stacks
# near them could then not be placed (PDN-0179).
add_pdn_stripe -grid core_grid -layer Metal5 -width 1.2 -spacing 2.58 \
  -pitch 60.48 -offset 1.29 -extend_to_core_ring

add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {Metal5 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------------

# Turned a quarter, the macros' Metal4 supply pins run east to west; the
# vertical TopMetal1 straps cross them and drop a via stack at each crossing
define_pdn_grid -name macro_grid -voltage_domains CORE -macro \
  -cells [list $::env(BUFFER_MACRO) $::env(WINDOW_MACRO)] -grid_over_boundary
add_pdn_connect -grid macro_grid -layers {Metal4 TopMetal1}
