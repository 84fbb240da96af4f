# ----------------------------------------------------------------------------
# synth.tcl   Synthesis of mantis_chip at the slow corner
# ----------------------------------------------------------------------------
#
# gatesyn tools/synth.tcl OUT_DIR SDC SOURCES..

lassign $argv out_dir sdc
set sources [lrange $argv 2 end]

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

set_thread_count 8

# ----------------------------------------------------------------------------
# Libraries, slow corner
# ----------------------------------------------------------------------------

# Standard cells first: they give the units
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty $platform/lib/sg13g2_io_dummy.lib
read_liberty $platform/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $sram_kit/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_slow_1p08V_125C.lib

# Wire loads from the process, not the library's model
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef
read_lef $sram_kit/lef/RM_IHPSG13_2P_1024x32_c2_bm_bist.lef

# ----------------------------------------------------------------------------
# Cell choice
# ----------------------------------------------------------------------------

# Pads only where the RTL places them, or input pads end up as buffers.
# Scan flops and lockup latches come from the layout's scan step, and the
# flops without a scan twin are barred so that every register can be swapped.
set_dont_use {
  sg13g2_IOPad*
  sg13g2_sdf*    sg13g2_dl*     sg13g2_sighold
  sg13g2_lgcp_1  sg13g2_slgcp_1
}

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

# Registers keep their RTL names and values for the equivalence check
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

read_rtl -top mantis_chip -unit_per_file {*}$sources
link_design mantis_chip

# Instantiated pads, clock gates, clock muxes and scan taps stay as written,
# even where a scan input is read by nothing yet, an enable is constant or a
# tap's input is still tied low.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ sg13g2_IOPad*"]
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_mux2_2"]
set_dont_touch [get_cells -hierarchical *u_scan_tap*]

read_sdc -read_dir /opt/signoff $sdc

synthesize -effort medium -stages $out_dir/stages

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

report_results             > $out_dir/results.rpt
report_cell_usage          > $out_dir/cell_usage.rpt
report_design_area         > $out_dir/area.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
write_netlist $out_dir/mantis_chip.v
