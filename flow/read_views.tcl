# ----------------------------------------------------------------------------
# read_views.tcl   LEF views of the kit's cells, pads and macros
# ----------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
read_lef $platform/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef
read_lef $sram_kit/lef/RM_IHPSG13_2P_1024x32_c2_bm_bist.lef
