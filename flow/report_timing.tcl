# ----------------------------------------------------------------------------
# report_timing.tcl   Slow-corner timing of a placed DEF in one mode
# ----------------------------------------------------------------------------
#
# Reads REPORT_DEF with constraints/REPORT_MODE.sdc and writes REPORT_FILE.

source $::env(FLOW_SCRIPTS)/read_views.tcl

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty $platform/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $sram_kit/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_slow_1p08V_125C.lib

read_def $::env(REPORT_DEF)
read_sdc constraints/$::env(REPORT_MODE).sdc

# Wires by placement, ideal clocks
source $platform/setRC.tcl
estimate_parasitics -placement

set report $::env(REPORT_FILE)
set mode   $::env(REPORT_MODE)
set stage  [file rootname [file tail $::env(REPORT_DEF)]]

report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $report
report_checks -path_delay min -group_path_count 3 -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# Worst setup slack by clock
foreach clock [lmap clock [all_clocks] { get_name $clock }] {
  set path [lindex [find_timing_paths -path_delay max -path_group $clock -group_path_count 1] 0]
  if {$path eq ""} continue
  puts [format "timing %s %s %-10s setup WNS %8.3f ns" $stage $mode $clock [get_property $path slack]]
}
puts [format "timing %s %s all        setup WNS %8.3f ns  TNS %10.3f ns  hold WNS %8.3f ns" \
  $stage $mode [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
