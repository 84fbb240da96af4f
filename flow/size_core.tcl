# ----------------------------------------------------------------------------
# size_core.tcl   Fixed die and core, and the netlist's utilization
# ----------------------------------------------------------------------------
#
# Reads SIZE_NETLIST and writes DIE_AREA and CORE_AREA to SIZE_OUTPUT.

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
read_lef $platform/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef
read_lef $sram_kit/lef/RM_IHPSG13_2P_1024x32_c2_bm_bist.lef
read_verilog $::env(SIZE_NETLIST)
link_design mantis_chip

# ----------------------------------------------------------------------------
# Area of cells and macros
# ----------------------------------------------------------------------------

# Utilization counts every flop as its scan twin, which the layout puts in
set db [ord::get_db]
set cell_area  0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[$master isPad] || [$master isCover]} continue
  if {[regexp {^sg13g2_dfrbpq?_\d$} $name]} {
    set master [$db findMaster [string map {sg13g2_d sg13g2_sd} $name]]
  }
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area  [expr {$cell_area + $area}]
  }
}

# ----------------------------------------------------------------------------
# Core and die
# ----------------------------------------------------------------------------

# The outline was sized at the RTL freeze from a netlist of 91,850 cells at
# 54% and is fixed since: the sign-off holds the die to 13,340,000 um2, so a
# larger netlist raises the utilization instead of the die.
set die         3652
set core_x      370.56
set core_y      370.44
set core_width  2911.2
set core_height 2910.6
set fill [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]

set out [open $::env(SIZE_OUTPUT) w]
puts $out [format "# cells %.0f um2, macros %.0f um2, utilization %.3f" $cell_area $macro_area $fill]
puts $out [format "export DIE_AREA  = 0 0 %.0f %.0f" $die $die]
puts $out [format "export CORE_AREA = %.2f %.2f %.2f %.2f" $core_x $core_y \
  [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]
close $out
puts [format "size_core: cells %.0f um2, macros %.0f um2, core %.1f x %.1f um, die %.0f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height $die [expr {100.0 * $fill}]]
