# ----------------------------------------------------------------------------
# size_core.tcl   Die and core size from the netlist's area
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
set utilization 0.54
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

set site_width 0.48
set row_height 3.78
set side       [expr {sqrt(($cell_area + $macro_area) / $utilization)}]
set core_width  [expr {round($side / $site_width) * $site_width}]
set core_height [expr {round($side / $row_height) * $row_height}]

# Seal ring and bond pads (140 um), pads (180 um), core ring and its
# clearance to the pads (50 um)
set margin 370.0
set die    [expr {ceil(max($core_width, $core_height) + 2 * $margin)}]
set core_x [expr {round(($die - $core_width) / 2 / $site_width) * $site_width}]
set core_y [expr {round(($die - $core_height) / 2 / $row_height) * $row_height}]

set out [open $::env(SIZE_OUTPUT) w]
puts $out [format "# cells %.0f um2, macros %.0f um2, utilization %.2f" $cell_area $macro_area $utilization]
puts $out [format "export DIE_AREA  = 0 0 %.0f %.0f" $die $die]
puts $out [format "export CORE_AREA = %.2f %.2f %.2f %.2f" $core_x $core_y \
  [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]
close $out
puts [format "size_core: cells %.0f um2, macros %.0f um2, core %.1f x %.1f um, die %.0f um" \
  $cell_area $macro_area $core_width $core_height $die]
