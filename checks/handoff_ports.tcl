# ----------------------------------------------------------------------------
# handoff_ports.tcl   Port timing of the final layout or its timing view
# ----------------------------------------------------------------------------

set view $::env(READBACK_VIEW)

if {$view eq "flat"} {
  source checks/read_corner.tcl
  read_verilog $::env(READBACK_NETLIST)
  link_design mantis_chip
} else {
  read_liberty $::env(READBACK_LIB)
  read_verilog $::env(READBACK_BOARD)
  link_design mantis_board
}

# The SDC sets the board loads, so the parasitics are read after it: a load
# set once the SPEF is read is not timed again
read_sdc $::env(READBACK_SDC)
if {$view eq "flat"} {
  read_spef $::env(READBACK_SPEF)
}

# ----------------------------------------------------------------------------
# Arrival at each output after the launching edge
# ----------------------------------------------------------------------------

foreach port [all_outputs] {
  set name [get_name $port]
  foreach delay {max min} {
    foreach edge {rise fall} {
      set path [find_timing_paths -path_delay $delay -${edge}_to $port]
      if {$path eq ""} {
        puts "readback: output $name $delay $edge none"
        continue
      }
      set arrival [get_property [lindex [get_property $path points] end] arrival]
      set clock [get_name [get_property $path startpoint_clock]]
      puts "readback: output $name $delay $edge $arrival $clock"
    }
  }
}

# ----------------------------------------------------------------------------
# Worst setup and hold slack from each input
# ----------------------------------------------------------------------------

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_name $source]
  }
}

foreach port [all_inputs] {
  set name [get_name $port]
  if {$name in $clock_ports} continue
  foreach delay {max min} {
    foreach edge {rise fall} {
      set path [find_timing_paths -path_delay $delay -${edge}_from $port]
      if {$path eq ""} {
        puts "readback: input $name $delay $edge none"
        continue
      }
      # A path under set_max_delay may end on no clock
      set slack [get_property $path slack]
      set clock [get_property $path endpoint_clock]
      set clock [expr {$clock eq "NULL" ? "-" : [get_name $clock]}]
      set bound [expr {[$path is_path_delay] ? "path_delay" : "check"}]
      puts "readback: input $name $delay $edge $slack $clock $bound"
    }
  }
}

# ----------------------------------------------------------------------------
# Insertion delay from each clock port to its registers
# ----------------------------------------------------------------------------

# The view's clock tree arcs carry no on-chip variation, so the derates of
# the SDC are taken off here
if {$view eq "flat"} {
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
  foreach clock [all_clocks] {
    set pins [all_registers -clock [get_name $clock] -clock_pins]
    # Edge times of the waveform, which comes in seconds
    lassign [$clock waveform] rise fall
    foreach edge {rise fall} {
      set edge_time [expr {[set $edge] * 1e9}]
      set latest {}
      set earliest {}
      foreach pin $pins {
        set late [expr {[get_property $pin arrival_max_$edge] - $edge_time}]
        set early [expr {[get_property $pin arrival_min_$edge] - $edge_time}]
        if {$latest eq "" || $late > $latest} {
          set latest $late
        }
        if {$earliest eq "" || $early < $earliest} {
          set earliest $early
        }
      }
      puts "readback: latency [get_name $clock] $edge [llength $pins] $latest $earliest"
    }
  }
}

puts "readback: done"
