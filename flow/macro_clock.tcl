# ----------------------------------------------------------------------------
# macro_clock.tcl   Early clock branch for every SRAM macro
# ----------------------------------------------------------------------------

# Each macro's clock pins leave their balanced leaf for a branch of two
# buffers of their own, one beside a tree buffer higher up and one beside
# the macro. The branch starts at the lowest tree net from which the macro
# is clocked at least MACRO_CLOCK_LEAD before its leaf, or at the clock
# mux's net, which gives the read path that lead and covers the macro
# inputs' hold at the slow corner.
# The tree builder ignores set_clock_latency on pins, so the branch is cut
# by hand.

set block  [ord::get_db_block]
set db     [ord::get_db]
set lead   $::env(MACRO_CLOCK_LEAD)
set master [$db findMaster sg13g2_buf_16]

# Driver of a clock buffer's net, with the buffer's input net
proc tree_parent {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return {}
    }
    return [list $inst [[$inst findITerm A] getNet]]
  }
  return {}
}

proc load_count {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

proc latest_arrival {macro pins} {
  set latest 0.0
  foreach iterm $pins {
    set pin [get_pins "[$macro getName]/[[$iterm getMTerm] getName]"]
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
  }
  return $latest
}

estimate_parasitics -placement

# A head buffer on a tree net serves every macro branch that starts there
set heads {}
set branch 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue

  # Clock pins and their leaf net
  set iterms {}
  foreach iterm [$macro getITerms] {
    if {![string match {[AB]*CLK} [[$iterm getMTerm] getName]]} continue
    if {[$iterm getNet] eq "NULL"} continue
    lappend iterms $iterm
  }
  set leaf    [[lindex $iterms 0] getNet]
  set leaf_at [latest_arrival $macro $iterms]
  set target  [expr {$leaf_at - $lead}]
  lassign [lrange [[lindex $iterms 0] getAvgXY] 1 2] pin_x pin_y

  # Tail buffer beside the macro's clock pins
  set name [format "sram_clock_%d" $branch]
  set tail [odb::dbInst_create $block $master "${name}_tail"]
  set twig [odb::dbNet_create $block "${name}_net"]
  $twig setSigType CLOCK
  [$tail findITerm X] connect $twig
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $twig
  }
  $tail setLocation $pin_x $pin_y
  $tail setPlacementStatus PLACED

  # Climb from the leaf until the macro is early enough
  set net $leaf
  set reached ""
  while {[llength [set parent [tree_parent $net]]]} {
    lassign $parent driver input
    set net $input
    set key [$net getName]

    # A head takes up to three tails, so that its trunk stays short
    set trunk ""
    if {[dict exists $heads $key]} {
      foreach candidate [dict get $heads $key] {
        if {[load_count $candidate] < 3} {
          set trunk $candidate
        }
      }
    }
    set new_head ""
    if {$trunk eq ""} {
      if {[load_count $net] >= 8} continue
      set new_head [odb::dbInst_create $block $master "${name}_head"]
      set trunk [odb::dbNet_create $block "${name}_trunk"]
      $trunk setSigType CLOCK
      [$new_head findITerm A] connect $net
      [$new_head findITerm X] connect $trunk
      lassign [$driver getLocation] x y
      $new_head setLocation $x $y
      $new_head setPlacementStatus PLACED
    }
    [$tail findITerm A] connect $trunk

    estimate_parasitics -placement
    set reached [latest_arrival $macro $iterms]
    set last [expr {![llength [tree_parent $net]]}]
    if {$reached <= $target || $last} {
      if {$new_head ne ""} {
        dict lappend heads $key $trunk
      }
      break
    }

    # Not early enough from here: undo and go one level up
    [$tail findITerm A] disconnect
    if {$new_head ne ""} {
      odb::dbInst_destroy $new_head
      odb::dbNet_destroy $trunk
    }
    set reached ""
  }
  if {$reached eq ""} {
    utl::error FLW 951 "macro clock: no tree net early enough for [$macro getName]"
  }
  puts [format "macro clock: %s leaf %.3f ns, branch %.3f ns, lead %.3f ns" \
    [$macro getName] $leaf_at $reached [expr {$leaf_at - $reached}]]
  incr branch
}
puts "macro clock: $branch early branches from [llength [concat {*}[dict values $heads]]] head buffers"
