# ----------------------------------------------------------------------------
# clock_tree.tcl   Insertion delay and skew per clock in one mode
# ----------------------------------------------------------------------------

source $::env(FLOW_SCRIPTS)/read_views.tcl
source checks/read_corner.tcl
read_def $::env(CHECK_DEF)
read_sdc $::env(CHECK_SDC)
if {![file exists $::env(CHECK_SPEF)]} {
  puts "clock_tree: FAIL, no parasitics $::env(CHECK_SPEF)"
  exit 1
}
read_spef $::env(CHECK_SPEF)
set_propagated_clock [all_clocks]

set mode [file rootname [file tail $::env(CHECK_SDC)]]
set corner $::env(CHECK_CORNER)

# The port nets carry the bond pads' metal, which the layout's extraction
# counts and sign-off's does not, so the delay is taken from the core side
# of each clock pad (p2c) to the clock pins.
proc pad_arrival {clock} {
  foreach source [get_property $clock sources] {
    set net [get_nets -of_objects $source]
    foreach pin [get_pins -of_objects $net] {
      if {[get_name $pin] ne "pad"} continue
      set inst [get_name [get_cells -of_objects $pin]]
      set p2c [get_pins "$inst/p2c"]
      return [get_property $p2c arrival_max_rise]
    }
  }
  return ""
}

set failed 0
foreach clock [all_clocks] {
  set name [get_name $clock]
  set root [pad_arrival $clock]
  if {$root eq ""} {
    puts "clock_tree: FAIL, $name has no clock pad"
    set failed 1
    continue
  }
  set flops {}
  set macros {}
  foreach pin [all_registers -clock $name -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      puts "clock_tree: FAIL, no arrival at [get_full_name $pin]"
      set failed 1
      continue
    }
    set delay [expr {$arrival - $root}]
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match RM_IHPSG13* $master]} {
      lappend macros $delay
    } else {
      lappend flops $delay
    }
  }
  if {[llength $flops] == 0} {
    puts "clock_tree: FAIL, $name reaches no register in $mode"
    set failed 1
    continue
  }
  set flops [lsort -real $flops]
  set low [lindex $flops 0]
  set high [lindex $flops end]
  set mean [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]
  set lead "-"
  if {[llength $macros] > 0} {
    set macros [lsort -real $macros]
    set lead [format "%.3f to %.3f" [expr {$mean - [lindex $macros end]}] [expr {$mean - [lindex $macros 0]}]]
  }
  puts [format "clock tree: %-8s %-5s %-11s %6d registers  insertion %.3f %.3f %.3f ns  skew %.3f ns  %2d macros ahead by %s ns" \
    $mode $corner $name [llength $flops] $low $mean $high [expr {$high - $low}] [llength $macros] $lead]
}

if {$failed} {
  puts "clock_tree: FAIL"
  exit 1
}
puts "clock_tree: PASS"
