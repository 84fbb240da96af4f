# ----------------------------------------------------------------------------
# hold_area.tcl   Hold-repair cell area against standard-cell area
# ----------------------------------------------------------------------------

set limit_pct 8.0

source $::env(FLOW_SCRIPTS)/read_views.tcl
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]

# Hold repair names its cells holdN. Delay cells serve hold alone, so any
# under another name count too.
set physical_types {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set by_master {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || [$master getType] in $physical_types} continue
  set name [$master getName]
  if {[string match "*fill*" $name] || [string match "*decap*" $name]} continue
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^hold[0-9]+$} [$inst getName]] || [string match "sg13g2_dlygate*" $name]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
    dict incr by_master $name
  }
}

if {$cell_area <= 0.0} {
  puts "hold_area: FAIL, no standard cells in $::env(CHECK_DEF)"
  exit 1
}

# Report
puts [format "%-24s %8s" master count]
dict for {name count} $by_master {
  puts [format "%-24s %8d" $name $count]
}
set hold_pct [expr {100.0 * $hold_area / $cell_area}]
puts [format "hold cells %d, %.0f um2 of %.0f um2 standard-cell area, %.2f%% (limit %.1f%%)" \
  $hold_count $hold_area $cell_area $hold_pct $limit_pct]

if {$hold_pct < $limit_pct} {
  puts "hold_area: PASS"
} else {
  puts "hold_area: FAIL"
  exit 1
}
