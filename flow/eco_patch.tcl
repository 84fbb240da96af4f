# ----------------------------------------------------------------------------
# eco_patch.tcl   Functional patch on the released routed database
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_5_eco_start.odb 5_5_eco_start.sdc

set block [ord::get_db_block]
set db    [ord::get_db]
set log   [open $::env(ECO_ACTIONS) w]

proc db_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} {
    utl::error FLW 951 "eco patch: no cell $name in the start"
  }
  return $inst
}

proc find_iterm {inst pin} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in [list $pin [db_name $pin]]} {
      return $iterm
    }
  }
  utl::error FLW 952 "eco patch: [$inst getName] has no pin $pin"
}

proc is_flop {inst} {
  string match sg13g2_sdfrbp* [[$inst getMaster] getName]
}

proc is_filler {inst} {
  [$inst getMaster] isFiller
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  lassign [centre $a] ax ay
  lassign [centre $b] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

# Loads of a net, which antenna diodes are not
proc loads {net} {
  set result {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[string match sg13g2_antennanp* [[[$iterm getInst] getMaster] getName]]} continue
    lappend result $iterm
  }
  return $result
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# ----------------------------------------------------------------------------
# Start state
# ----------------------------------------------------------------------------

# Each cell's master and place, and each net's pins, to find at the end what
# the patch and its repairs changed
proc cell_state {inst} {
  list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}

proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
  }]
}

set start_cells {}
foreach inst [$block getInsts] {
  if {[is_filler $inst]} continue
  dict set start_cells [$inst getName] [cell_state $inst]
}
set start_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set start_nets [$net getName] [net_pins $net]
}
puts "eco patch: start has [dict size $start_cells] cells and [dict size $start_nets] signal nets"

# ----------------------------------------------------------------------------
# Timing before the patch
# ----------------------------------------------------------------------------

read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X

# As in the release's own ECO round: port paths are timed by sign-off's port
# budgets, and scan_en alone stays in the setup repair
set budgeted_inputs {}
foreach port [all_inputs] {
  if {[get_name $port] ne "scan_en"} {
    lappend budgeted_inputs $port
  }
}
set_false_path -setup -to [all_outputs]
set_false_path -setup -from $budgeted_inputs

proc eco_read_extraction {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/$name.spef
  write_spef $spef
  foreach corner [sta::corners] {
    read_spef -corner [$corner name] $spef
  }
}

proc eco_timing {stage} {
  foreach corner [sta::corners] {
    puts "eco timing: $stage [$corner name]"
    report_checks -path_delay max -scenes [$corner name] -group_path_count 1 -format end
    report_checks -path_delay min -scenes [$corner name] -group_path_count 1 -format end
  }
}

eco_read_extraction 5_5_eco_before
eco_timing before

# ----------------------------------------------------------------------------
# Netlist patch
# ----------------------------------------------------------------------------

remove_fillers
global_route -start_incremental

set patch_file [open $::env(ECO_PATCH)]
set patch [lmap line [split [read $patch_file] \n] {
  if {[string trim $line] eq ""} continue
  set line
}]
close $patch_file

set new_cells {}
set added_flops {}
set old_nets {}

proc spec_net {spec} {
  global block
  lassign $spec kind name pin
  switch $kind {
    eco {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
      }
      return $net
    }
    inst - new {
      set iterm [find_iterm [find_inst $name] $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "eco_[string map {[ _ ] _ $ _ . _} $name]_$pin"]
        $iterm connect $net
      }
      return $net
    }
    port {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} {
        utl::error FLW 953 "eco patch: no port $name"
      }
      return [$bterm getNet]
    }
  }
  utl::error FLW 954 "eco patch: bad net $spec"
}

# Added flops as their scan twins
foreach line $patch {
  if {[lindex $line 0] ne "flop"} continue
  lassign $line - name master
  set twin [$db findMaster [regsub {^sg13g2_} $master sg13g2_s]]
  if {$twin eq "NULL"} {
    utl::error FLW 955 "eco patch: $master has no scan twin"
  }
  set flop [odb::dbInst_create $block $twin [db_name $name]]
  lappend new_cells $flop
  lappend added_flops $flop
  puts $log "added [$flop getName] [$twin getName]"
}

# Copied gates
foreach line $patch {
  if {[lindex $line 0] ne "cell"} continue
  lassign $line - name master source
  set cell [odb::dbInst_create $block [$db findMaster $master] $name]
  foreach connection [lrange $line 4 end] {
    lassign $connection pin spec
    [find_iterm $cell $pin] connect [spec_net $spec]
  }
  lappend new_cells $cell
  puts $log "added $name $master $source"
}

# Changed registers and block pins onto their new cones. A block input
# keeps its antenna diode, which moves with it to the new net.
foreach line $patch {
  if {[lindex $line 0] ne "connect"} continue
  lassign $line - name pin spec
  set inst  [find_inst $name]
  set iterm [find_iterm $inst $pin]
  set net   [spec_net $spec]
  set old   [$iterm getNet]
  if {$old ne "NULL"} {
    if {$old eq $net} continue
    lappend old_nets $old
    $iterm disconnect
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      foreach diode [$old getITerms] {
        set cell [$diode getInst]
        if {![string match sg13g2_antennanp* [[$cell getMaster] getName]]} continue
        if {[distance $cell $inst] > [ord::microns_to_dbu 400]} continue
        $diode disconnect
        $diode connect $net
        puts $log "diode [$cell getName] follows [$inst getName]/$pin"
      }
    }
  }
  $iterm connect $net
  puts $log "connected [$inst getName]/$pin"
}

# ----------------------------------------------------------------------------
# Sweep
# ----------------------------------------------------------------------------

# Gates that now drive nothing go, and then the gates behind them. Flops,
# blocks, pads and clock cells stay whatever they drive.
set swept 0
set gone {}
while {[llength $old_nets]} {
  set net [lindex $old_nets 0]
  set old_nets [lrange $old_nets 1 end]
  if {[dict exists $gone $net]} continue
  if {[llength [loads $net]] || [llength [$net getBTerms]]} continue
  if {[$net getSigType] eq "CLOCK"} continue
  set source [driver $net]
  if {$source ne ""} {
    set inst [$source getInst]
    set master [$inst getMaster]
    if {[is_flop $inst] || [$master getType] ne "CORE" || [$inst isDoNotTouch]} continue
    set dead 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        if {[llength [loads [$iterm getNet]]]} {
          set dead 0
        }
      }
    }
    if {!$dead} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend old_nets [$iterm getNet]
      }
    }
    puts $log "swept [$inst getName] [$master getName]"
    odb::dbInst_destroy $inst
    incr swept
  }
  foreach iterm [$net getITerms] {
    set diode [$iterm getInst]
    if {![string match sg13g2_antennanp* [[$diode getMaster] getName]]} continue
    puts $log "swept [$diode getName] [[$diode getMaster] getName]"
    odb::dbInst_destroy $diode
  }
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
    dict set gone $net 1
  }
}
puts "eco patch: [llength $new_cells] cells added, $swept swept"

# ----------------------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------------------

# Each new cell goes to the centre of its loads, outputs first, so that a
# cone grows back from the register that reads it
proc load_centre {inst placed} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [loads [$iterm getNet]] {
      set cell [$load getInst]
      if {![dict exists $placed $cell] && [$cell getPlacementStatus] eq "NONE"} {
        return ""
      }
      lassign [centre $cell] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} {
    return ""
  }
  list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

set placed {}

# An isolation buffer, which feeds copied cones from a start net, stands at
# the net's driver, so that the start net gains no wire
set isolation {}
foreach line $patch {
  if {[lindex $line 0] eq "cell" && [lindex $line 3] eq "isolation"} {
    dict set isolation [lindex $line 1] 1
  }
}
foreach inst $new_cells {
  if {![dict exists $isolation [$inst getName]]} continue
  set source [driver [[$inst findITerm A] getNet]]
  if {$source eq "" || [[$source getInst] getPlacementStatus] eq "NONE"} {
    utl::error FLW 963 "eco patch: isolation buffer [$inst getName] has no placed driver"
  }
  $inst setLocation {*}[centre [$source getInst]]
  $inst setPlacementStatus PLACED
  dict set placed $inst 1
}
set waiting {}
foreach inst $new_cells {
  if {![dict exists $placed $inst]} {
    lappend waiting $inst
  }
}
while {[llength $waiting]} {
  set still {}
  foreach inst $waiting {
    set spot [load_centre $inst $placed]
    if {$spot eq ""} {
      lappend still $inst
      continue
    }
    $inst setLocation {*}$spot
    $inst setPlacementStatus PLACED
    dict set placed $inst 1
  }
  if {[llength $still] == [llength $waiting]} {
    # A cell whose loads wait on it (an added flop and its own cone) starts
    # at the centre of the cells it reads
    set inst [lindex $still 0]
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set source [driver [$iterm getNet]]
      if {$source eq "" || [[$source getInst] getPlacementStatus] eq "NONE"} continue
      lassign [centre [$source getInst]] x y
      lappend xs $x
      lappend ys $y
    }
    if {![llength $xs]} {
      utl::error FLW 956 "eco patch: [$inst getName] has no placed neighbour"
    }
    $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    $inst setPlacementStatus PLACED
    dict set placed $inst 1
    set still [lrange $still 1 end]
  }
  set waiting $still
}

# A cone placed at its loads alone piles up at the register that reads it,
# and the start nets that it reads then drive long wires to the pile (runs
# eco-6 and eco-7). Each copied gate therefore moves, pass after pass, to
# the mean place of the cells that drive its inputs and of its loads, with
# start cells, new flops and isolation buffers held, so that a cone spreads
# between the cells it reads and the register that reads it.
set moving {}
foreach inst $new_cells {
  if {[is_flop $inst] || [dict exists $isolation [$inst getName]]} continue
  lappend moving $inst
}
proc neighbours {inst} {
  set result {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$iterm isInputSignal]} {
      set source [driver $net]
      if {$source ne ""} {
        lappend result [$source getInst]
      }
    } elseif {[$iterm isOutputSignal]} {
      foreach load [loads $net] {
        lappend result [$load getInst]
      }
    }
  }
  return $result
}
set neighbours_of {}
foreach inst $moving {
  dict set neighbours_of $inst [neighbours $inst]
}
for {set pass 1} {$pass <= 50} {incr pass} {
  set shift 0
  foreach inst $moving {
    set xs {}
    set ys {}
    foreach other [dict get $neighbours_of $inst] {
      lassign [centre $other] x y
      lappend xs $x
      lappend ys $y
    }
    if {![llength $xs]} continue
    set box [$inst getBBox]
    set half_w [expr {([$box xMax] - [$box xMin]) / 2}]
    set half_h [expr {([$box yMax] - [$box yMin]) / 2}]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] - $half_w}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] - $half_h}]
    lassign [$inst getLocation] old_x old_y
    set shift [expr {$shift + abs($x - $old_x) + abs($y - $old_y)}]
    $inst setLocation $x $y
  }
  if {$pass == 1 || $pass % 10 == 0} {
    puts "eco patch: spreading pass $pass, [format %.1f [expr {[ord::dbu_to_microns $shift]}]] um moved"
  }
}

# Start cells that are where they were stay put through legalization
proc lock_start_cells {} {
  global block start_cells
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    if {![dict exists $start_cells $name]} continue
    if {[dict get $start_cells $name] ne [cell_state $inst]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  return $locked
}

proc unlock {locked} {
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

set locked [lock_start_cells]
detailed_placement
unlock $locked

# ----------------------------------------------------------------------------
# Clock, clear and scan of added flops
# ----------------------------------------------------------------------------

# Source of a net through buffers, as "instance pin"
proc root_of {net} {
  global roots
  if {[dict exists $roots $net]} {
    return [dict get $roots $net]
  }
  set source [driver $net]
  if {$source eq ""} {
    set root "port [[lindex [$net getBTerms] 0] getName]"
  } else {
    set inst [$source getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      set root [root_of [[$inst findITerm A] getNet]]
    } else {
      set root "[$inst getName] [[$source getMTerm] getName]"
    }
  }
  dict set roots $net $root
  return $root
}
set roots {}

# Function clock of a root: the clock muxes of the three core groups select
# the same pad, so a flop may join the tree of any of them
proc clock_key {root} {
  global block
  lassign $root name pin
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [string match sg13g2_mux2_* [[$inst getMaster] getName]]} {
    return "mux [[[$inst findITerm A0] getNet] getName]"
  }
  return $root
}

set flops [lmap inst [$block getInsts] {
  if {![is_flop $inst] || $inst in $added_flops} continue
  set inst
}]

# Neighbour: the nearest flop of the same clock whose leaf has room
proc nearest {flop candidates {full ""}} {
  set best ""
  set best_distance ""
  foreach candidate $candidates {
    if {$full ne "" && [llength [loads [[$candidate findITerm CLK] getNet]]] >= 8} continue
    set d [distance $flop $candidate]
    if {$best eq "" || $d < $best_distance} {
      set best $candidate
      set best_distance $d
    }
  }
  return $best
}

# Flop output that drives a shift net, through the buffers and delay cells
# of hold repair
proc chain_source {net} {
  while 1 {
    set source [driver $net]
    if {$source eq ""} {
      return $net
    }
    set master [[[$source getInst] getMaster] getName]
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master]} {
      return $net
    }
    set net [[[$source getInst] findITerm A] getNet]
  }
}

# Chain table of the start
set chain_file [open $::env(ECO_START_CHAINS)]
set chain_rows [lrange [split [string trim [read $chain_file]] \n] 1 end]
close $chain_file
set chains {}
foreach row $chain_rows {
  lassign [split $row ,] chain position instance master group tree
  dict lappend chains $chain [list $instance $master $group $tree]
}
proc row_of {name} {
  global chains
  dict for {chain rows} $chains {
    set index [lsearch -exact -index 0 $rows $name]
    if {$index >= 0} {
      return [list $chain $index]
    }
  }
  return ""
}

set source_of {}
foreach line $patch {
  if {[lindex $line 0] in {clock reset}} {
    dict set source_of [lindex $line 0] [db_name [lindex $line 1]] [lrange $line 2 3]
  }
}

# A start register that moves to another clock takes the leaf of its
# nearest flop on that clock
foreach line $patch {
  if {[lindex $line 0] ne "reclock"} continue
  lassign $line - name source_inst source_pin
  set flop [find_inst $name]
  set key [clock_key [list [db_name $source_inst] $source_pin]]
  set candidates [lmap inst $flops {
    if {$inst eq $flop} continue
    if {[clock_key [root_of [[$inst findITerm CLK] getNet]]] ne $key} continue
    set inst
  }]
  set neighbour [nearest $flop $candidates full]
  if {$neighbour eq ""} {
    set neighbour [nearest $flop $candidates]
  }
  if {$neighbour eq ""} {
    utl::error FLW 962 "eco patch: no flop is on the clock $source_inst/$source_pin of $name"
  }
  set leaf [[$neighbour findITerm CLK] getNet]
  set clock_pin [$flop findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect $leaf
  puts "eco patch: $name moves to leaf [$leaf getName] of $source_inst"
  puts $log "reclocked [$flop getName] [$leaf getName]"
}

foreach flop $added_flops {
  set name [$flop getName]

  # Clock leaf
  set key [clock_key [dict get $source_of clock $name]]
  set candidates [lmap inst $flops {
    if {[clock_key [root_of [[$inst findITerm CLK] getNet]]] ne $key} continue
    set inst
  }]
  set neighbour [nearest $flop $candidates full]
  if {$neighbour eq ""} {
    set neighbour [nearest $flop $candidates]
  }
  if {$neighbour eq ""} {
    utl::error FLW 957 "eco patch: no flop shares the clock of $name"
  }
  set leaf [[$neighbour findITerm CLK] getNet]
  [$flop findITerm CLK] connect $leaf

  # Clear from the nearest flop with the same source
  set source [dict get $source_of reset $name]
  set same [lmap inst $flops {
    if {[root_of [[$inst findITerm RESET_B] getNet]] ne $source} continue
    set inst
  }]
  set reset_neighbour [nearest $flop $same]
  if {$reset_neighbour eq ""} {
    utl::error FLW 958 "eco patch: no flop has the clear source $source of $name"
  }
  [$flop findITerm RESET_B] connect [[$reset_neighbour findITerm RESET_B] getNet]

  # Chain position: after the nearest flop of the same tree whose successor
  # is of that tree too, and never after a synchronizer's first stage
  lassign [row_of [$neighbour getName]] chain index
  set tree [lindex [dict get $chains $chain] $index 3]
  set group [lindex [dict get $chains $chain] $index 2]
  set best ""
  set best_distance ""
  foreach chain_id [dict keys $chains] {
    set rows [dict get $chains $chain_id]
    for {set i 0} {$i < [llength $rows]} {incr i} {
      lassign [lindex $rows $i] instance master row_group row_tree
      if {$row_tree ne $tree || ![string match sg13g2_sdfrbp* $master]} continue
      if {[string match *stage1_reg* $instance]} continue
      if {$i + 1 < [llength $rows]} {
        lassign [lindex $rows [expr {$i + 1}]] next_instance next_master - next_tree
        if {$next_tree ne $tree || ![string match sg13g2_sdfrbp* $next_master]} continue
      }
      set d [distance $flop [$block findInst $instance]]
      if {$best eq "" || $d < $best_distance} {
        set best [list $chain_id $i]
        set best_distance $d
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 959 "eco patch: no place in a chain of tree $tree for $name"
  }
  lassign $best chain index
  set rows [dict get $chains $chain]
  set previous [$block findInst [lindex $rows $index 0]]
  set previous_q [[$previous findITerm Q] getNet]
  if {$index + 1 < [llength $rows]} {
    set next_pin [[$block findInst [lindex $rows [expr {$index + 1}] 0]] findITerm SCD]
  } else {
    set next_pin ""
    foreach inst [$block getInsts] {
      if {![string match *scan_tap* [$inst getName]]} continue
      set tap_pin [$inst findITerm A]
      if {[$tap_pin getNet] ne "NULL" && [chain_source [$tap_pin getNet]] eq $previous_q} {
        set next_pin $tap_pin
      }
    }
  }
  if {$next_pin eq "" || [chain_source [$next_pin getNet]] ne $previous_q} {
    utl::error FLW 960 "eco patch: the chain table does not match the layout at [$previous getName]"
  }

  # The new flop goes just ahead of the next cell, so that the hold delays
  # of the shift path stay behind the previous flop
  set previous_net [$next_pin getNet]
  set q_net [[$flop findITerm Q] getNet]
  if {$q_net eq "NULL"} {
    set q_net [odb::dbNet_create $block "${name}_scan"]
    [$flop findITerm Q] connect $q_net
  }
  set next_inst [$next_pin getInst]
  set touch [$next_inst isDoNotTouch]
  $next_inst setDoNotTouch 0
  $next_pin disconnect
  $next_pin connect $q_net
  $next_inst setDoNotTouch $touch
  [$flop findITerm SCD] connect $previous_net
  [$flop findITerm SCE] connect [[$previous findITerm SCE] getNet]
  dict set chains $chain [linsert $rows [expr {$index + 1}] [list $name [[$flop getMaster] getName] $group $tree]]
  puts "eco patch: $name on leaf [$leaf getName], clear [[[$flop findITerm RESET_B] getNet] getName], chain $chain after [$previous getName]"
  puts $log "scan $name chain $chain tree $tree"
}

# Chains within 2% of the longest
set lengths [lmap chain [dict keys $chains] { llength [dict get $chains $chain] }]
set longest [tcl::mathfunc::max {*}$lengths]
foreach chain [dict keys $chains] length $lengths {
  if {100.0 * ($longest - $length) / $longest > 2.0} {
    utl::error FLW 961 "eco patch: chain $chain has $length cells, over 2% under the longest"
  }
}

set chain_out [open $::env(ECO_CHAINS) w]
puts $chain_out "chain,position,instance,master,group,tree"
dict for {chain rows} $chains {
  set position 0
  foreach row $rows {
    puts $chain_out [join [list $chain $position {*}$row] ,]
    incr position
  }
}
close $chain_out

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# The margins of the release's own ECO round. No repair moves a cell, and
# hold repair pads only the ends that miss its margin: unasked, it pads a
# few hundred start paths that meet hold narrowly.
repair_design
repair_timing -setup -few_cells -setup_margin 0.3 -skip_cell_moves
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -hold_missed_only -skip_cell_moves

set locked [lock_start_cells]
detailed_placement
unlock $locked
check_placement

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Every net whose pins changed, or whose cells moved or changed size,
# loses its wires and is routed again
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name] && [dict get $start_cells $name] ne [cell_state $inst]} {
    dict set moved $inst 1
  }
}
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  set changed [expr {![dict exists $start_nets $name] || [dict get $start_nets $name] ne [net_pins $net]}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      if {[dict exists $moved [$iterm getInst]]} {
        set changed 1
        break
      }
    }
  }
  if {!$changed} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts $log "rerouted $name"
  incr rerouted
}
puts "eco patch: $rerouted nets to route again"

global_route -end_incremental
filler_placement [concat $::env(DECAP_CELLS) $::env(FILL_CELLS)]
global_connect
detailed_route -output_drc $::env(REPORTS_DIR)/5_5_eco_drc.rpt -verbose 1

# Antennas on the new wires, routed again until none is left
for {set round 1} {$round <= 3} {incr round} {
  set violations [check_antennas]
  puts "eco patch: antenna round $round, $violations nets"
  if {$violations == 0} break
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/5_5_eco_drc.rpt -verbose 1
}
check_placement

eco_read_extraction 5_5_eco_after
eco_timing after

# ----------------------------------------------------------------------------
# Sizing on the routed wires
# ----------------------------------------------------------------------------

# Repair before routing sees the new nets without wires, so a copied cone
# that meets setup there can miss it on the extracted wires (run eco-8
# missed by 0.37 ns at root_omega[3]). The new cells on the worst paths are
# sized up on the extracted wires of the routed patch, each step kept only
# where it gains (flow/eco_size.tcl); start cells, places and clock trees
# stay. The router's own setup repair sized nothing here: it priced each
# step's area above its gain (runs eco-11 to eco-13). The margin covers the
# 0.26 ns by which the sign-off's timing of root_omega[3] fell short of this
# session's own in run eco-8. The nets of the cells that changed, and of
# any that legalization moved, are routed again.
source [file join [file dirname [info script]] eco_size.tcl]
set sized_before {}
foreach inst [$block getInsts] {
  if {[is_filler $inst]} continue
  dict set sized_before $inst [cell_state $inst]
}
set sized [eco_size $new_cells 0.6 8]
set resized [llength $sized]
puts "eco patch: $resized new cells sized on the routed wires"
foreach name $sized {
  puts $log "sized $name [[[$block findInst $name] getMaster] getName]"
}
if {$resized} {
  global_route -start_incremental
  remove_fillers
  set locked [lock_start_cells]
  detailed_placement
  unlock $locked
  check_placement
  # Every cell that changed size or place, new or not, has its nets routed
  # again
  set again {}
  dict for {inst state} $sized_before {
    if {$state eq [cell_state $inst]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      dict set again $net 1
    }
  }
  dict for {net -} $again {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts $log "rerouted [$net getName]"
  }
  puts "eco patch: [dict size $again] nets to route again after sizing"
  global_route -end_incremental
  filler_placement [concat $::env(DECAP_CELLS) $::env(FILL_CELLS)]
  global_connect
  detailed_route -output_drc $::env(REPORTS_DIR)/5_5_eco_drc.rpt -verbose 1
  for {set round 1} {$round <= 3} {incr round} {
    set violations [check_antennas]
    puts "eco patch: antenna round $round after sizing, $violations nets"
    if {$violations == 0} break
    repair_antennas
    detailed_route -output_drc $::env(REPORTS_DIR)/5_5_eco_drc.rpt -verbose 1
  }
  check_placement
  eco_read_extraction 5_5_eco_after
  eco_timing sized
}
report_tns
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end

close $log
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
exec cp $::env(RESULTS_DIR)/5_5_eco_start.sdc $::env(RESULTS_DIR)/5_route.sdc
