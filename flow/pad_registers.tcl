# ----------------------------------------------------------------------------
# pad_registers.tcl   Output registers moved beside their pads
# ----------------------------------------------------------------------------

# Every output pad is driven by a register, directly (DSP port) or through
# the test-mode mux (scan_out). Global placement pulls these registers
# towards the logic that feeds them, and the long wire to the pad then takes
# the slack of the 2 ns status budget. Each is put at the core edge nearest
# its pad, with the mux between; detailed placement legalizes them.

set block [ord::get_db_block]
set core  [$block getCoreArea]
set inset [expr {int(10.0 * [$block getDbUnitsPerMicron])}]

proc pad_register_target {inst pin_x pin_y} {
  upvar core core inset inset
  set width  [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set x [expr {min(max($pin_x, [$core xMin] + $inset), [$core xMax] - $inset - $width)}]
  set y [expr {min(max($pin_y, [$core yMin] + $inset), [$core yMax] - $inset - $height)}]
  $inst setLocation $x $y
}

proc pad_register_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

# Loads of a net, without the scan data pins, which the flop swap ties to
# each flop's own output until the chains are stitched
proc pad_register_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {SCD SCE}} {
      incr loads
    }
  }
  return $loads
}

# Walks back from a pad through gates that feed only the next stage, at most
# three deep, and moves each gate and the register that ends the walk
proc pad_register_walk {inst pin_x pin_y depth} {
  upvar 1 core core inset inset moved_registers moved_registers moved_gates moved_gates
  pad_register_target $inst $pin_x $pin_y
  if {[string match sg13g2_*df* [[$inst getMaster] getName]]} {
    incr moved_registers
    return
  }
  incr moved_gates
  if {$depth == 0} return
  foreach input [$inst getITerms] {
    if {![$input isInputSignal]} continue
    set input_net [$input getNet]
    if {$input_net eq "NULL" || [pad_register_loads $input_net] != 1} continue
    set source [pad_register_driver $input_net]
    if {$source eq "NULL"} continue
    pad_register_walk $source $pin_x $pin_y [expr {$depth - 1}]
  }
}

set moved_registers 0
set moved_gates 0
foreach pad [$block getInsts] {
  if {![string match sg13g2_IOPadOut* [[$pad getMaster] getName]]} continue
  set c2p [$pad findITerm c2p]
  set net [$c2p getNet]
  if {$net eq "NULL"} continue
  lassign [$c2p getAvgXY] found pin_x pin_y
  set driver [pad_register_driver $net]
  if {$driver eq "NULL"} continue
  pad_register_walk $driver $pin_x $pin_y 3
}
puts "pad registers: $moved_registers registers and $moved_gates gates moved beside their output pads"
