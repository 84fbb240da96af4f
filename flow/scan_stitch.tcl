# ----------------------------------------------------------------------------
# scan_stitch.tcl   Scan groups, chains and lockup latches by location
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Pads and clock muxes
# ----------------------------------------------------------------------------

# The core-side net of the pad on a port
proc pad_output {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    utl::error FLW 931 "scan stitch: no port $port"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set pad [$iterm getInst]
    if {[string match sg13g2_IOPad* [[$pad getMaster] getName]]} {
      return [[$pad findITerm p2c] getNet]
    }
  }
  utl::error FLW 932 "scan stitch: port $port has no input pad"
}

# Each scan group has a core clock mux; group a also holds the fe_clk mux
# and group c the dsp_clk mux. A mux is known by the pads on its inputs.
set trees {
  core_a {core_clk scan_clk_a a}
  core_b {core_clk scan_clk_b b}
  core_c {core_clk scan_clk_c c}
  fe     {fe_clk   scan_clk_a a}
  dsp    {dsp_clk  scan_clk_c c}
}
set mux_net {}
dict for {tree inputs} $trees {
  lassign $inputs function_clock scan_clock group
  set function_net [pad_output $block $function_clock]
  set scan_net     [pad_output $block $scan_clock]
  foreach iterm [$function_net getITerms] {
    set mux [$iterm getInst]
    if {[[$iterm getMTerm] getName] ne "A0"} continue
    if {[[$mux findITerm A1] getNet] ne $scan_net} continue
    dict set mux_net $tree [[$mux findITerm X] getNet]
  }
  if {![dict exists $mux_net $tree]} {
    utl::error FLW 933 "scan stitch: no clock mux from $function_clock and $scan_clock"
  }
}

# ----------------------------------------------------------------------------
# Clock units
# ----------------------------------------------------------------------------

# A unit is a clock gate with its flops, or a flop straight on a mux. Units
# move between the three core muxes whole, which changes nothing in the
# functional mode because every core mux selects core_clk there.
proc is_flop {inst} {
  string match sg13g2_sdfrbp* [[$inst getMaster] getName]
}

# Flops behind a clock net, through gates and buffers
proc flops_behind {net} {
  set flops {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin    [[$iterm getMTerm] getName]
    if {[is_flop $inst] && $pin eq "CLK"} {
      lappend flops $inst
    } elseif {[string match sg13g2_slgcp* $master] && $pin eq "CLK"} {
      lappend flops {*}[flops_behind [[$inst findITerm GCLK] getNet]]
    } elseif {[string match sg13g2_buf_* $master]} {
      lappend flops {*}[flops_behind [[$inst findITerm X] getNet]]
    }
  }
  return $flops
}

# Root clock pins of the units on a net, through buffers
proc unit_roots {net} {
  set roots {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin    [[$iterm getMTerm] getName]
    if {([is_flop $inst] || [string match sg13g2_slgcp* $master]) && $pin eq "CLK"} {
      lappend roots $iterm
    } elseif {[string match sg13g2_buf_* $master]} {
      lappend roots {*}[unit_roots [[$inst findITerm X] getNet]]
    }
  }
  return $roots
}

set units {}
set unit_of {}
set unit_count 0
dict for {tree net} $mux_net {
  foreach root [unit_roots $net] {
    set inst [$root getInst]
    if {[is_flop $inst]} {
      set flops [list $inst]
    } else {
      set flops [flops_behind [[$inst findITerm GCLK] getNet]]
    }
    if {![llength $flops]} continue
    dict set units $unit_count [dict create tree $tree roots [list $root] flops $flops]
    foreach flop $flops {
      dict set unit_of [$flop getName] $unit_count
    }
    incr unit_count
  }
}
puts "scan stitch: $unit_count clock units"

# Every flop belongs to exactly one unit
set flop_total 0
foreach inst [$block getInsts] {
  if {![is_flop $inst]} continue
  incr flop_total
  if {![dict exists $unit_of [$inst getName]]} {
    utl::error FLW 934 "scan stitch: [$inst getName] is clocked by none of the five muxes"
  }
}

# ----------------------------------------------------------------------------
# Synchronizers
# ----------------------------------------------------------------------------

# A first stage shifts straight into its own second stage, so that it feeds
# nothing but that flop and no chain ends on it; the pair is one element and
# its units are joined.
set second_of {}
set second_stages {}
foreach inst [$block getInsts] {
  if {![is_flop $inst] || ![string match *stage1_reg* [$inst getName]]} continue
  set second ""
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    set reader [$iterm getInst]
    if {[is_flop $reader] && [[$iterm getMTerm] getName] eq "D"} {
      set second $reader
    }
  }
  if {$second eq "" || ![string match *stage2_reg* [$second getName]]} {
    utl::error FLW 935 "scan stitch: first stage [$inst getName] drives no second stage"
  }
  dict set second_of [$inst getName] $second
  dict set second_stages [$second getName] 1

  set keep [dict get $unit_of [$inst getName]]
  set join [dict get $unit_of [$second getName]]
  if {$keep != $join} {
    dict set units $keep roots [concat [dict get $units $keep roots] [dict get $units $join roots]]
    dict set units $keep flops [concat [dict get $units $keep flops] [dict get $units $join flops]]
    foreach flop [dict get $units $join flops] {
      dict set unit_of [$flop getName] $keep
    }
    dict unset units $join
  }
}

# ----------------------------------------------------------------------------
# Groups by location
# ----------------------------------------------------------------------------

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The fe_clk domain is all in group a and the dsp_clk domain in group c,
# since those clocks have a scan mux only there
set count {a 0 b 0 c 0}
set group_of {}
set core_units {}
dict for {id unit} $units {
  set size [llength [dict get $unit flops]]
  set x 0
  foreach flop [dict get $unit flops] {
    set x [expr {$x + [lindex [centre $flop] 0]}]
  }
  dict set units $id x [expr {$x / $size}]
  dict set units $id size $size
  switch [dict get $unit tree] {
    fe      { dict set group_of $id a; dict incr count a $size }
    dsp     { dict set group_of $id c; dict incr count c $size }
    default { lappend core_units [list $id [dict get $units $id x]] }
  }
}
set core_units [lmap item [lsort -integer -index 1 $core_units] { lindex $item 0 }]

# Each group takes a third of all flops. Large units (over 1% of that)
# go first, each to the third of the core that it lies in or, when that is
# full, to the nearest group with room; small units then fill the groups
# from west to east.
set target [expr {$flop_total / 3.0}]
set large  [expr {max(2, int(0.01 * $target))}]
set room   [dict create a [expr {$target - [dict get $count a]}] b $target c [expr {$target - [dict get $count c]}]]

set core [$block getCoreArea]
set third [expr {([$core xMax] - [$core xMin]) / 3.0}]
foreach id $core_units {
  set size [dict get $units $id size]
  if {$size <= $large} continue
  set column [expr {min(2, int(([dict get $units $id x] - [$core xMin]) / $third))}]
  set tries [lindex {{a b c} {b a c} {c b a}} $column]
  set group ""
  foreach candidate $tries {
    if {[dict get $room $candidate] >= $size} {
      set group $candidate
      break
    }
  }
  if {$group eq ""} {
    set group [lindex [lsort -real -decreasing -stride 2 -index 1 $room] 0]
  }
  dict set group_of $id $group
  dict incr count $group $size
  dict set room $group [expr {[dict get $room $group] - $size}]
}

foreach id $core_units {
  set size [dict get $units $id size]
  if {$size > $large} continue
  if {[dict get $room a] > $size / 2.0} {
    set group a
  } elseif {[dict get $room b] > $size / 2.0} {
    set group b
  } else {
    set group c
  }
  dict set group_of $id $group
  dict incr count $group $size
  dict set room $group [expr {[dict get $room $group] - $size}]
}

# Move each core unit onto the mux of its group
set trees_moved 0
dict for {id unit} $units {
  set group [dict get $group_of $id]
  set tree  [dict get $unit tree]
  if {$tree in {fe dsp} || $tree eq "core_$group"} continue
  foreach root [dict get $unit roots] {
    $root disconnect
    $root connect [dict get $mux_net core_$group]
  }
  dict set units $id tree core_$group
  incr trees_moved
}

set mean [expr {$flop_total / 3.0}]
foreach group {a b c} {
  set share [expr {100.0 * ([dict get $count $group] - $mean) / $mean}]
  puts [format "scan stitch: group %s %5d flops (%+.2f%% of the mean)" $group [dict get $count $group] $share]
  if {abs($share) > 5.0} {
    utl::error FLW 936 "scan stitch: group $group is more than 5% off the mean"
  }
}
puts "scan stitch: $trees_moved units moved to another core mux"

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

# Elements in a serpentine: rows of 40 um from south to north, west to east
# and back
proc snake {elements} {
  set row_height [ord::microns_to_dbu 40.0]
  set keyed {}
  foreach element $elements {
    lassign [centre [lindex $element 0]] x y
    set row [expr {$y / $row_height}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $element]
  }
  lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

# The output net of a flop, made if nothing reads it yet
proc output_net {block inst} {
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    [$inst findITerm Q] connect $net
  }
  return $net
}

# Scan taps, chain index from the instance name
set tap_of {}
foreach inst [$block getInsts] {
  if {![string match *scan_tap* [$inst getName]]} continue
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
  if {![regexp {scan_tap\D*(\d+)} [$inst getName] -> index]} continue
  dict set tap_of $index $inst
}
if {[dict size $tap_of] != 6} {
  utl::error FLW 937 "scan stitch: found [dict size $tap_of] scan taps, not 6"
}

set latch_master [$db findMaster sg13g2_dllrq_1]
set tie_master   [$db findMaster sg13g2_tiehi]
set latches 0
set table [list "chain,position,instance,master,group,tree"]

foreach {group chains other} {a {0 1} fe b {2 3} - c {4 5} dsp} {
  set own_elements   {}
  set other_elements {}
  set size 0
  dict for {id unit} $units {
    if {[dict get $group_of $id] ne $group} continue
    foreach flop [dict get $unit flops] {
      if {[dict exists $second_stages [$flop getName]]} continue
      set element [list $flop]
      if {[dict exists $second_of [$flop getName]]} {
        lappend element [dict get $second_of [$flop getName]]
      }
      if {[dict get $unit tree] eq $other} {
        lappend other_elements [list $element [dict get $unit tree]]
      } else {
        lappend own_elements [list $element [dict get $unit tree]]
      }
      incr size [llength $element]
    }
  }

  # The other domain's flops first, so a chain changes tree at most once
  set ordered {}
  foreach {elements} [list $other_elements $own_elements] {
    set trees_of {}
    foreach item $elements { dict set trees_of [lindex $item 0] [lindex $item 1] }
    foreach element [snake [dict keys $trees_of]] {
      lappend ordered [list $element [dict get $trees_of $element]]
    }
  }

  # Two chains of equal length
  set half [expr {($size + 1) / 2}]
  set position 0
  set chain_elements [dict create [lindex $chains 0] {} [lindex $chains 1] {}]
  foreach item $ordered {
    set chain [lindex $chains [expr {$position < $half ? 0 : 1}]]
    dict lappend chain_elements $chain $item
    incr position [llength [lindex $item 0]]
  }

  foreach chain $chains {
    set previous_net  [pad_output $block "scan_in\[$chain\]"]
    set previous_flop ""
    set previous_tree ""
    set index 0
    foreach item [dict get $chain_elements $chain] {
      lassign $item element tree

      # Lockup latch between two trees of one scan clock: it holds the last
      # bit of the launching tree through the high phase of its clock
      if {$previous_flop ne "" && $tree ne $previous_tree} {
        set name "scan_lockup_$chain\_$latches"
        set latch [odb::dbInst_create $block $latch_master $name]
        set tie   [odb::dbInst_create $block $tie_master "$name\_tie"]
        set tie_net   [odb::dbNet_create $block "$name\_reset"]
        set latch_net [odb::dbNet_create $block "$name\_q"]
        [$tie findITerm L_HI] connect $tie_net
        [$latch findITerm RESET_B] connect $tie_net
        [$latch findITerm D] connect $previous_net
        [$latch findITerm GATE_N] connect [[$previous_flop findITerm CLK] getNet]
        [$latch findITerm Q] connect $latch_net
        lassign [$previous_flop getLocation] x y
        foreach inst [list $latch $tie] {
          $inst setLocation $x $y
          $inst setPlacementStatus PLACED
        }
        set previous_net $latch_net
        lappend table "$chain,$index,$name,sg13g2_dllrq_1,$group,$previous_tree"
        incr index
        incr latches
      }

      foreach flop $element {
        set scan_data [$flop findITerm SCD]
        $scan_data disconnect
        $scan_data connect $previous_net
        set previous_net [output_net $block $flop]
        lappend table "$chain,$index,[$flop getName],[[$flop getMaster] getName],$group,$tree"
        incr index
      }
      set previous_flop [lindex $element end]
      set previous_tree $tree
    }

    # Chain end into its tap, which stays untouchable for repair
    set tap [dict get $tap_of $chain]
    $tap setDoNotTouch 0
    [$tap findITerm A] disconnect
    [$tap findITerm A] connect $previous_net
    $tap setDoNotTouch 1
    dict set chain_length $chain $index
  }
}

# Chains within 2% of the longest
set longest [tcl::mathfunc::max {*}[dict values $chain_length]]
dict for {chain length} $chain_length {
  set short [expr {100.0 * ($longest - $length) / $longest}]
  puts [format "scan stitch: chain %d %5d cells (%.2f%% under the longest)" $chain $length $short]
  if {$short > 2.0} {
    utl::error FLW 938 "scan stitch: chain $chain is more than 2% shorter than the longest"
  }
}
puts "scan stitch: $latches lockup latches"

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------

# scan_en is held by case analysis in the flow's constraints, so repair
# leaves its net alone; it gets a tree of fanout 8 here, by location.
set buffer_master [$db findMaster sg13g2_buf_4]
set tree_buffers 0

proc fanout_tree {block master net sinks} {
  upvar tree_buffers tree_buffers
  set count [llength $sinks]
  if {$count <= 8} {
    foreach sink $sinks {
      $sink disconnect
      $sink connect $net
    }
    return
  }

  # Each child subtree takes up to a power of 8 sinks; children are cut
  # from columns of the sinks sorted west to east, then south to north
  set capacity 8
  while {$capacity * 8 < $count} {
    set capacity [expr {$capacity * 8}]
  }
  set children [expr {($count + $capacity - 1) / $capacity}]
  set columns  [expr {int(ceil(sqrt($children)))}]
  set per_column [expr {($count + $columns - 1) / $columns}]
  set by_x [lsort -integer -index 1 [lmap sink $sinks { linsert [lrange [$sink getAvgXY] 1 2] 0 $sink }]]
  set clusters {}
  for {set first 0} {$first < $count} {incr first $per_column} {
    set column [lsort -integer -index 2 [lrange $by_x $first [expr {$first + $per_column - 1}]]]
    for {set start 0} {$start < [llength $column]} {incr start $capacity} {
      lappend clusters [lrange $column $start [expr {$start + $capacity - 1}]]
    }
  }

  foreach cluster $clusters {
    set name "scan_enable_buffer_$tree_buffers"
    incr tree_buffers
    set buffer [odb::dbInst_create $block $master $name]
    set out    [odb::dbNet_create $block "$name\_out"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $out
    set x [expr {[tcl::mathop::+ {*}[lmap item $cluster { lindex $item 1 }]] / [llength $cluster]}]
    set y [expr {[tcl::mathop::+ {*}[lmap item $cluster { lindex $item 2 }]] / [llength $cluster]}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    fanout_tree $block $master $out [lmap item $cluster { lindex $item 0 }]
  }
}

set scan_enable [pad_output $block scan_en]
set enable_sinks [lmap iterm [$scan_enable getITerms] {
  if {![$iterm isInputSignal]} continue
  set iterm
}]
fanout_tree $block $buffer_master $scan_enable $enable_sinks
puts "scan stitch: scan_en drives [llength $enable_sinks] pins through $tree_buffers buffers"

# ----------------------------------------------------------------------------
# Chain table
# ----------------------------------------------------------------------------

set table_file $::env(RESULTS_DIR)/chains.csv
set out [open $table_file w]
puts $out [join $table \n]
close $out
puts "scan stitch: chain table in $table_file"
