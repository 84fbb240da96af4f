# ----------------------------------------------------------------------------
# read_corner.tcl   Liberty views of the corner CHECK_CORNER
# ----------------------------------------------------------------------------

set platform_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_lib     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

# Standard cells, pads, buffer macro, window macro
set corner_libs {
  slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C
        RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C RM_IHPSG13_2P_1024x32_c2_bm_bist_slow_1p08V_125C}
  typ  {sg13g2_stdcell_typ_1p20V_25C sg13g2_io_typ_1p2V_3p3V_25C
        RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C RM_IHPSG13_2P_1024x32_c2_bm_bist_typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C
        RM_IHPSG13_1P_1024x64_c2_bm_bist_fast_1p32V_m55C RM_IHPSG13_2P_1024x32_c2_bm_bist_fast_1p32V_m55C}
}

set corner $::env(CHECK_CORNER)
if {![dict exists $corner_libs $corner]} {
  puts "read_corner: no corner '$corner'"
  exit 1
}
lassign [dict get $corner_libs $corner] stdcell io buffer_macro window_macro
read_liberty $platform_lib/$stdcell.lib
read_liberty $platform_lib/$io.lib
read_liberty $platform_lib/$buffer_macro.lib
read_liberty $sram_lib/$window_macro.lib

# Corner and filler cells: the project's view without arcs, as in sign-off.
# The kit's placeholder library must not be read here, since a later view of
# a pad replaces the corner's and gives every pad its fixed 1 ns delay.
read_liberty signoff/pad_ring_cells.lib
