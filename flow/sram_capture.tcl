# ----------------------------------------------------------------------------
# sram_capture.tcl   Read registers moved to their macro's pin edge
# ----------------------------------------------------------------------------

# The read data leaves a macro about 1 ns before the next edge at the slow
# corner, so the register that captures each data pin is put just outside
# the macro's keep-out beside that pin; global placement would pull it
# towards its readers in the middle band.

set block [ord::get_db_block]

set moved 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set box [$macro getBBox]

  # The keep-out around the macro
  set keep_out $box
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$area xMin] <= [$box xMin] && [$area xMax] >= [$box xMax] &&
        [$area yMin] <= [$box yMin] && [$area yMax] >= [$box yMax]} {
      set keep_out $area
    }
  }
  foreach iterm [$macro getITerms] {
    if {![string match {[AB]_DOUT*} [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lassign [$iterm getAvgXY] found pin_x pin_y

    foreach reader [$net getITerms] {
      set flop [$reader getInst]
      if {![string match sg13g2_*df* [[$flop getMaster] getName]]} continue
      if {[[$reader getMTerm] getName] ne "D"} continue

      # Beside the pin, on whichever vertical edge it lies
      set width [[$flop getMaster] getWidth]
      if {abs($pin_x - [$box xMax]) < abs($pin_x - [$box xMin])} {
        set x [$keep_out xMax]
      } else {
        set x [expr {[$keep_out xMin] - $width}]
      }
      $flop setLocation $x $pin_y
      incr moved
    }
  }
}
puts "sram capture: $moved read registers moved to their macro pins"
