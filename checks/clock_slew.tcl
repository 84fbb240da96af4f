# ----------------------------------------------------------------------------
# clock_slew.tcl   Slew at every clock-tree pin against the SDC limit
# ----------------------------------------------------------------------------

source $::env(FLOW_SCRIPTS)/read_views.tcl
source checks/read_corner.tcl
read_def $::env(CHECK_DEF)
read_sdc $::env(CHECK_SDC)

# Parasitics
if {[info exists ::env(CHECK_SPEF)] && [file exists $::env(CHECK_SPEF)]} {
  read_spef $::env(CHECK_SPEF)
  set parasitics "extracted"
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# Ideal clocks would take the SDC's transition instead of the tree's
set_propagated_clock [all_clocks]

set limit  $::env(CHECK_LIMIT)
set clocks [get_clocks $::env(CHECK_CLOCKS)]
set clock_names [lmap clock $clocks { get_name $clock }]

# Clock pins of the limited clocks
set checked 0
set over {}
set worst 0.0
set worst_pin ""
foreach pin [concat [get_ports *] [get_pins -hierarchical *]] {
  if {![get_property $pin is_clock]} continue
  set pin_clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
  set limited 0
  foreach name $pin_clocks {
    if {$name in $clock_names} {
      set limited 1
    }
  }
  if {!$limited} continue
  incr checked
  set slew [get_property $pin slew_max]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
  if {$slew > $limit} {
    lappend over [list [get_full_name $pin] $slew]
  }
}

# Report
set label "corner $::env(CHECK_CORNER), [file tail $::env(CHECK_SDC)], $parasitics"
foreach item [lrange [lsort -real -decreasing -index 1 $over] 0 19] {
  puts [format "  %-70s %7.3f ns" {*}$item]
}
puts [format "clock slew: %s: %d pins, worst %.3f ns at %s, %d over %.3f ns" \
  $label $checked $worst $worst_pin [llength $over] $limit]
if {$checked == 0} {
  puts "clock_slew: FAIL, no clock pin found"
  exit 1
}
if {[llength $over]} {
  puts "clock_slew: FAIL"
  exit 1
}
puts "clock_slew: PASS"
