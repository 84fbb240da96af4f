# ----------------------------------------------------------------------------
# handoff_liberty.tcl   Timing view beside the final netlist's ports
# ----------------------------------------------------------------------------

source checks/read_corner.tcl
read_liberty $::env(READBACK_LIB)
foreach file $::env(READBACK_NETLISTS) {
  read_verilog $file
}
link_design mantis_chip

# The view's cell against the netlist's ports, by name and direction
set ports {}
foreach port [get_ports *] {
  dict set ports [get_name $port] [get_property $port direction]
}
foreach cell [get_lib_cells */mantis_chip] {
  set view [get_full_name $cell]
  set pins {}
  foreach pin [get_lib_pins $view/*] {
    dict set pins [get_name $pin] [get_property $pin direction]
  }
  foreach name [lsort [dict keys $ports]] {
    if {![dict exists $pins $name]} {
      puts "readback: liberty $view missing $name"
    } elseif {[dict get $pins $name] ne [dict get $ports $name]} {
      puts "readback: liberty $view direction $name [dict get $pins $name] [dict get $ports $name]"
    }
  }
  foreach name [lsort [dict keys $pins]] {
    if {![dict exists $ports $name]} {
      puts "readback: liberty $view extra $name"
    }
  }
  puts "readback: liberty $view pins [dict size $pins] ports [dict size $ports]"
}
puts "readback: done"
