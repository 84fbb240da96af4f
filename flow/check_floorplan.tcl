# ----------------------------------------------------------------------------
# check_floorplan.tcl   Placed design held to the floorplan and scan targets
# ----------------------------------------------------------------------------
#
# Reads CHECK_DEF (placed), CHECK_FLOORPLAN_DEF, CHECK_CHAINS, FLOW_CONFIG,
# FLOORPLAN_SIZE and PENDING_LIST; exits 1 on any failure.

set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "FAIL  $message"
}
proc pass {message} {
  puts "ok    $message"
}

# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------

# Plain 'export NAME = value' lines of the flow's make files
set settings {}
foreach file [list $::env(FLOW_CONFIG) $::env(FLOORPLAN_SIZE)] {
  set in [open $file]
  foreach line [split [read $in] \n] {
    if {[regexp {^\s*export\s+([A-Z_]+)\s*[?:]?=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name $value
    }
  }
  close $in
}
foreach name {CORE_AREA MACRO_PLACE_HALO MIN_ROUTING_LAYER MAX_ROUTING_LAYER BUFFER_MACRO WINDOW_MACRO} {
  if {![dict exists $settings $name]} {
    fail "setting $name is missing from the flow's make files"
  }
}
if {[llength $failures]} {
  exit 1
}

set utilization_target 54.0
set macro_orients      {R90 R270}
set chain_count        6
set group_spread_pct   5.0
set chain_spread_pct   2.0
set grid_layers        {Metal5 TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

if {[dict get $settings MAX_ROUTING_LAYER] eq "Metal5"} {
  pass "signals end on Metal5"
} else {
  fail "MAX_ROUTING_LAYER is [dict get $settings MAX_ROUTING_LAYER], not Metal5"
}
if {[dict get $settings MIN_ROUTING_LAYER] in {Metal1 Metal2}} {
  pass "signals start on [dict get $settings MIN_ROUTING_LAYER]"
} else {
  fail "MIN_ROUTING_LAYER is [dict get $settings MIN_ROUTING_LAYER]"
}

# ----------------------------------------------------------------------------
# Placed design
# ----------------------------------------------------------------------------

source $::env(FLOW_SCRIPTS)/read_views.tcl
read_def $::env(CHECK_DEF)
set db    [ord::get_db]
set block [ord::get_db_block]
set die   [$block getDieArea]
set die_width  [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]

# ----------------------------------------------------------------------------
# Utilization at the floorplan
# ----------------------------------------------------------------------------

lassign [dict get $settings CORE_AREA] core_x0 core_y0 core_x1 core_y1
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]

# Cells of the floorplan's DEF, by master, sized from the LEF views
set masters {}
set in [open $::env(CHECK_FLOORPLAN_DEF)]
set inside 0
while {[gets $in line] >= 0} {
  if {[string match "COMPONENTS *" $line]} {
    set inside 1
  } elseif {[string match "END COMPONENTS*" $line]} {
    break
  } elseif {$inside && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master]} {
    dict incr masters $master
  }
}
close $in

set cell_area 0.0
set macro_area 0.0
dict for {name count} $masters {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    fail "the floorplan holds $name, which no LEF gives"
    continue
  }
  if {[$master isPad] || [$master isCover]} continue
  set area [expr {$count * [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set line [format "utilization at the floorplan %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
  $utilization $cell_area $macro_area $core_area]
# The die has been held at 3,652 um since the RTL freeze, so a larger
# netlist raises the utilization. A miss stands only while the pending list
# names it and the outline is still the frozen one.
set frozen_core {370.56 370.44 3281.76 3281.04}
set listed 0
if {[file exists $::env(PENDING_LIST)]} {
  set in [open $::env(PENDING_LIST)]
  set listed [regexp -line {^utilization\s} [read $in]]
  close $in
} else {
  fail "pending list $::env(PENDING_LIST) is missing"
}
if {abs($utilization - $utilization_target) <= 1.0} {
  pass $line
} elseif {$listed && $die_width == 3652 && $die_height == 3652
          && [dict get $settings CORE_AREA] eq $frozen_core} {
  puts "open  $line, not $utilization_target +-1%, on the frozen outline (signoff/pending: utilization)"
} else {
  fail "$line, not $utilization_target +-1%"
}

# ----------------------------------------------------------------------------
# Macros: orientation, place, keep-outs
# ----------------------------------------------------------------------------

lassign [dict get $settings MACRO_PLACE_HALO] halo_x halo_y
set halo_x [ord::microns_to_dbu $halo_x]
set halo_y [ord::microns_to_dbu $halo_y]
set core_box [lmap value [list $core_x0 $core_y0 $core_x1 $core_y1] { ord::microns_to_dbu $value }]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set kinds {}
foreach inst $macros {
  dict incr kinds [[$inst getMaster] getName]
}
if {[dict get $kinds [dict get $settings BUFFER_MACRO]] == 10 &&
    [dict get $kinds [dict get $settings WINDOW_MACRO]] == 1} {
  pass "10 buffer macros and 1 window macro"
} else {
  fail "macros found: $kinds"
}

foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getOrient] ni $macro_orients} {
    fail "macro $name is [$inst getOrient], not R90 or R270 (pin edge not vertical)"
  }
  lassign $core_box x0 y0 x1 y1
  if {[$box xMin] < $x0 || [$box yMin] < $y0 || [$box xMax] > $x1 || [$box yMax] > $y1} {
    fail "macro $name lies outside the core"
  }
  foreach other $macros {
    set obox [$other getBBox]
    if {$other ne $inst && [$box xMax] > [$obox xMin] && [$box xMin] < [$obox xMax] &&
        [$box yMax] > [$obox yMin] && [$box yMin] < [$obox yMax]} {
      fail "macro $name overlaps [$other getName]"
    }
  }

  # A placement blockage covers the macro and its halo
  set covered 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$area xMin] <= [$box xMin] - $halo_x && [$area yMin] <= [$box yMin] - $halo_y &&
        [$area xMax] >= [$box xMax] + $halo_x && [$area yMax] >= [$box yMax] + $halo_y} {
      set covered 1
    }
  }
  if {!$covered} {
    fail "macro $name has no keep-out of [dict get $settings MACRO_PLACE_HALO] um"
  }
}
pass "[llength $macros] macros checked for orientation, place and keep-out"

# No standard cell in a keep-out
set keep_outs [lmap macro $macros {
  set mbox [$macro getBBox]
  list [expr {[$mbox xMin] - $halo_x}] [expr {[$mbox yMin] - $halo_y}] \
    [expr {[$mbox xMax] + $halo_x}] [expr {[$mbox yMax] + $halo_y}]
}]
set intruders 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isCore]} continue
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  foreach keep_out $keep_outs {
    lassign $keep_out kx0 ky0 kx1 ky1
    if {$x1 > $kx0 && $x0 < $kx1 && $y1 > $ky0 && $y0 < $ky1} {
      incr intruders
    }
  }
}
if {$intruders} {
  fail "$intruders standard cells inside macro keep-outs"
} else {
  pass "no standard cell inside a macro keep-out"
}

# ----------------------------------------------------------------------------
# Pads on their sides
# ----------------------------------------------------------------------------

# Side of a pad from its place on the die
proc side_of {inst width height} {
  set box [$inst getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set distances [list west $x east [expr {$width - $x}] south $y north [expr {$height - $y}]]
  set best ""
  foreach {side distance} $distances {
    if {$best eq "" || $distance < $nearest} {
      set best $side
      set nearest $distance
    }
  }
  return $best
}

# Planned sides of the signal ports; DSP pads may also sit at the east end
# of the north and south edges
set planned {
  west  {core_clk rst_n fe_clk fe_data* fe_valid fe_erase fe_start}
  east  {dsp_clk dsp_rst_n dsp_data* dsp_valid dsp_ready dsp_tag*}
  south {test_mode scan_en bist_en scan_clk_* scan_in* scan_out*}
}
set supply_plan {
  sg13g2_IOPadVdd   {west 2 east 2 north 1 south 1}
  sg13g2_IOPadVss   {west 2 east 2 north 1 south 1}
  sg13g2_IOPadIOVdd {east 1 north 1}
  sg13g2_IOPadIOVss {east 1 north 1}
}

set signal_pads 0
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set pad ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isPad]} {
      set pad [$iterm getInst]
    }
  }
  if {$pad eq ""} continue
  incr signal_pads
  set side [side_of $pad $die_width $die_height]
  set home ""
  dict for {planned_side patterns} $planned {
    foreach pattern $patterns {
      if {[string match $pattern $port]} {
        set home $planned_side
      }
    }
  }
  set x [ord::dbu_to_microns [[$pad getBBox] xMin]]
  if {$side eq $home} continue
  if {$home eq "east" && $side in {north south}} {
    lappend dsp_on_$side $x
    continue
  }
  fail "pad of $port is on the $side side, planned $home"
}

# DSP pads on the north and south edges lie east of every other pad there
set pads [lmap inst [$block getInsts] {
  if {![string match sg13g2_IOPad* [[$inst getMaster] getName]]} continue
  set inst
}]
foreach side {north south} {
  if {![info exists dsp_on_$side]} continue
  set westmost_dsp [tcl::mathfunc::min {*}[set dsp_on_$side]]
  foreach inst $pads {
    if {[side_of $inst $die_width $die_height] ne $side} continue
    set x [ord::dbu_to_microns [[$inst getBBox] xMin]]
    if {$x < $westmost_dsp} continue
    set is_dsp 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [string match dsp_* [$net getName]]} {
        set is_dsp 1
      }
    }
    if {!$is_dsp} {
      fail "[$inst getName] lies east of a DSP pad on the $side side"
    }
  }
}

# Supply pads by side
set supply_count {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $supply_plan $master]} continue
  dict incr supply_count "$master [side_of $inst $die_width $die_height]"
}
dict for {master sides} $supply_plan {
  dict for {side count} $sides {
    set found [expr {[dict exists $supply_count "$master $side"] ? [dict get $supply_count "$master $side"] : 0}]
    if {$found != $count} {
      fail "$found $master pads on the $side side, planned $count"
    }
  }
}
set pad_total [llength $pads]
if {$pad_total == 86 && $signal_pads == 70} {
  pass "86 pads, 70 of them on signal ports, each on its planned side"
} else {
  fail "$pad_total pads and $signal_pads signal pads, planned 86 and 70"
}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# Straps on Metal5, TopMetal1 and TopMetal2 in the kit's directions, and
# rails on Metal1
set strap_layers {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    fail "no supply net $net_name"
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} continue
      set layer [[$sbox getTechLayer] getName]
      set long [expr {[$sbox getDX] > [$sbox getDY] ? "horizontal" : "vertical"}]
      dict set strap_layers $layer $long 1
    }
  }
}
foreach {layer direction} {Metal5 horizontal TopMetal1 vertical TopMetal2 horizontal} {
  if {![dict exists $strap_layers $layer $direction]} {
    fail "no $direction supply straps on $layer"
  }
}
foreach layer [dict keys $strap_layers] {
  if {$layer ni [concat Metal1 $grid_layers]} {
    fail "supply wires on $layer, outside Metal1 and the grid layers $grid_layers"
  }
}
pass "grid layers: [dict keys $strap_layers]"

# Metal5 straps over the logic only
set over_macros 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "Metal5"} continue
      if {[$sbox getDX] <= [$sbox getDY]} continue
      foreach macro $macros {
        set mbox [$macro getBBox]
        if {[$sbox xMax] > [$mbox xMin] && [$sbox xMin] < [$mbox xMax] &&
            [$sbox yMax] > [$mbox yMin] && [$sbox yMin] < [$mbox yMax]} {
          incr over_macros
        }
      }
    }
  }
}
if {$over_macros} {
  fail "$over_macros Metal5 straps run over macros"
} else {
  pass "Metal5 straps stay off the macros"
}

# Every supply pin reaches the pads
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name} result]} {
    fail "supply net $net_name: $result"
  } else {
    pass "supply net $net_name is connected"
  }
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Traced in the netlist from each scan_in pad through scan data pins,
# lockup latches, buffers and inverter pairs to the chain's tap; each pin
# found comes with the number of inversions on the way
proc next_scan_pins {net {inversions 0}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin    [[$iterm getMTerm] getName]
    if {[string match sg13g2_sdfrbp* $master] && $pin eq "SCD"} {
      lappend found [list $iterm $inversions]
    } elseif {$master eq "sg13g2_dllrq_1" && $pin eq "D"} {
      lappend found [list $iterm $inversions]
    } elseif {[string match *scan_tap* [$inst getName]]} {
      lappend found [list $iterm $inversions]
    } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
      lappend found {*}[next_scan_pins [[$inst findITerm X] getNet] $inversions]
    } elseif {[string match sg13g2_inv_* $master]} {
      lappend found {*}[next_scan_pins [[$inst findITerm Y] getNet] [expr {$inversions + 1}]]
    }
  }
  return $found
}

set in_chain {}
set chain_flops {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set net ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isPad]} {
      set net [[[$iterm getInst] findITerm p2c] getNet]
    }
  }
  set flops 0
  set ended 0
  for {set step 0} {$step < 1000000 && $net ne "" && $net ne "NULL"} {incr step} {
    set next [next_scan_pins $net]
    if {[llength $next] != 1} {
      fail "chain $chain: [llength $next] scan successors on net [$net getName]"
      break
    }
    lassign [lindex $next 0] iterm inversions
    if {$inversions % 2} {
      fail "chain $chain inverts between [$net getName] and [[$iterm getInst] getName]"
    }
    set inst [$iterm getInst]
    if {[string match *scan_tap* [$inst getName]]} {
      if {[regexp {scan_tap\D*(\d+)} [$inst getName] -> index] && $index == $chain} {
        set ended 1
      } else {
        fail "chain $chain ends on [$inst getName]"
      }
      break
    }
    if {[dict exists $in_chain [$inst getName]]} {
      fail "chain $chain reaches [$inst getName] a second time"
      break
    }
    dict set in_chain [$inst getName] $chain
    if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
      incr flops
    }
    set net [[$inst findITerm Q] getNet]
  }
  if {$ended} {
    dict set chain_flops $chain $flops
  } else {
    fail "chain $chain does not reach its tap"
  }
}

set flop_total 0
set missing 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} continue
  incr flop_total
  if {![dict exists $in_chain [$inst getName]]} {
    incr missing
  }
}
if {$missing} {
  fail "$missing of $flop_total scan flops are on no chain"
}

if {[dict size $chain_flops] == $chain_count} {
  set longest [tcl::mathfunc::max {*}[dict values $chain_flops]]
  dict for {chain flops} $chain_flops {
    set short [expr {100.0 * ($longest - $flops) / $longest}]
    if {$short > $chain_spread_pct} {
      fail [format "chain %d holds %d flops, %.2f%% under the longest" $chain $flops $short]
    }
  }
  set mean [expr {$flop_total / 3.0}]
  foreach {group first second} {a 0 1 b 2 3 c 4 5} {
    set flops [expr {[dict get $chain_flops $first] + [dict get $chain_flops $second]}]
    set off [expr {100.0 * ($flops - $mean) / $mean}]
    if {abs($off) > $group_spread_pct} {
      fail [format "group %s holds %d flops, %+.2f%% of the mean" $group $flops $off]
    }
  }
  pass "six chains of [join [dict values $chain_flops] {, }] flops cover all $flop_total scan flops"
}

# The chain table agrees with the netlist
set in [open $::env(CHECK_CHAINS)]
gets $in
set table_flops {}
while {[gets $in line] >= 0} {
  lassign [split $line ,] chain position instance master
  if {[string match sg13g2_sdfrbp* $master]} {
    dict incr table_flops $chain
  }
}
close $in
if {$table_flops eq $chain_flops} {
  pass "chain table agrees with the netlist"
} else {
  fail "chain table gives $table_flops flops a chain, the netlist $chain_flops"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {[llength $failures]} {
  puts "check_floorplan: FAIL, [llength $failures] failures"
  exit 1
}
puts "check_floorplan: PASS"
