# ----------------------------------------------------------------------------
# handoff.tcl   Abstract, timing view, netlist and parasitics
# ----------------------------------------------------------------------------

# One corner a session, so that each timing view carries its own delays
set corner   $::env(HANDOFF_CORNER)
set out_dir  $::env(HANDOFF_DIR)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

read_db $::env(HANDOFF_DB)

# ----------------------------------------------------------------------------
# Libraries of the corner
# ----------------------------------------------------------------------------

switch $corner {
  slow { set io_corner slow_1p08V_3p0V_125C ; set cell_corner slow_1p08V_125C ; set sram_corner slow_1p08V_125C }
  typ  { set io_corner typ_1p2V_3p3V_25C    ; set cell_corner typ_1p20V_25C   ; set sram_corner typ_1p20V_25C }
  fast { set io_corner fast_1p32V_3p6V_m40C ; set cell_corner fast_1p32V_m40C ; set sram_corner fast_1p32V_m55C }
}

read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
read_liberty $platform/lib/sg13g2_io_$io_corner.lib
read_liberty $sram_kit/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_$sram_corner.lib
read_liberty $sram_kit/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_$sram_corner.lib

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------

source $platform/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

write_spef $out_dir/mantis_chip_$corner.spef
write_timing_model -library_name mantis_chip_$corner $out_dir/mantis_chip_$corner.lib

# corner-free views once
if {$corner eq "slow"} {
  write_abstract_lef $out_dir/mantis_chip.lef
  write_verilog $out_dir/mantis_chip.v
}
