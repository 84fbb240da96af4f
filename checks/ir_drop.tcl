# ----------------------------------------------------------------------------
# ir_drop.tcl   Static drop on both rails for each activity
# ----------------------------------------------------------------------------

set supply       $::env(IR_SUPPLY)
set min_coverage 0.95
set name         $::env(IR_NAME)
set files        $::env(IR_ACTIVITY)
set starts       [expr {[info exists ::env(IR_STARTS)] ? $::env(IR_STARTS) : ""}]
set check_dir    $::env(CHECK_DIR)

proc fail {text} {
  puts "ir_drop: FAIL, $text"
  exit 1
}

foreach file [list $::env(CHECK_DEF) $::env(CHECK_SPEF) $::env(IR_SDC) {*}$files] {
  if {![file exists $file] || [file size $file] == 0} {
    fail "$file missing or empty"
  }
}
if {[llength $files] == 0} {
  fail "no activity file"
}
if {[llength $files] > 1 && [llength $starts] != [llength $files]} {
  fail "[llength $files] activity files for [llength $starts] window starts"
}

source $::env(FLOW_SCRIPTS)/read_views.tcl
source checks/read_corner.tcl
read_def $::env(CHECK_DEF)
read_sdc $::env(IR_SDC)
read_spef $::env(CHECK_SPEF)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Die, macros and pads for the drop map
# ----------------------------------------------------------------------------

proc microns {box} {
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}
}

set out [open $check_dir/ir_layout.csv w]
puts $out [format "die,die,%.3f,%.3f,%.3f,%.3f" {*}[microns [$block getDieArea]]]
set pads {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    puts $out [format "macro,%s,%.3f,%.3f,%.3f,%.3f" [$inst getName] {*}[microns [$inst getBBox]]]
  } elseif {[$master isPad]} {
    puts $out [format "pad,%s,%.3f,%.3f,%.3f,%.3f" [$inst getName] {*}[microns [$inst getBBox]]]
    lappend pads $inst
  }
}
close $out

# ----------------------------------------------------------------------------
# Sources at the pads
# ----------------------------------------------------------------------------

# The ring is joined to the supply rails of the pad ring at every pad, and
# those rails, fed by the supply pads, are not in the database. The rails
# are taken as ideal, with a source on each strap piece that lies on a pad.
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    fail "no net $net_name"
  }
  set out [open $check_dir/ir_sources_$net_name.csv w]
  set sources 0
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [[$sbox getTechLayer] getName] eq "Metal1"} continue
      foreach pad $pads {
        set box [$pad getBBox]
        set x0 [expr {max([$sbox xMin], [$box xMin])}]
        set y0 [expr {max([$sbox yMin], [$box yMin])}]
        set x1 [expr {min([$sbox xMax], [$box xMax])}]
        set y1 [expr {min([$sbox yMax], [$box yMax])}]
        if {$x1 <= $x0 || $y1 <= $y0} continue
        puts $out [format "%.3f, %.3f, %.3f, %.3f" [ord::dbu_to_microns [expr {($x0 + $x1) / 2}]] \
          [ord::dbu_to_microns [expr {($y0 + $y1) / 2}]] [ord::dbu_to_microns [expr {min($x1 - $x0, $y1 - $y0)}]] \
          [expr {$net_name eq "VDD" ? $supply : 0.0}]]
        incr sources
      }
    }
  }
  close $out
  if {$sources == 0} {
    fail "no strap of $net_name reaches a pad"
  }
  puts "sources $net_name: $sources"
}

# The pads' power is mostly the output drive, drawn from the I/O supplies.
# Left in, it would enter the core rails at the pads' core supply pins.
foreach pad $pads {
  set_pdnsim_inst_power -inst [$pad getName] -power 0.0
}

# ----------------------------------------------------------------------------
# Activities
# ----------------------------------------------------------------------------

# Toggles, high time and known time of every net in a SAIF file
proc read_saif_nets {file} {
  set in [open $file]
  set text [read $in]
  close $in
  if {![regexp {\(DURATION\s+([0-9]+)\)} $text -> duration]
      || ![regexp {\(TIMESCALE\s+1\s*(ps|ns)\)} $text -> unit]} {
    fail "$file has no DURATION or TIMESCALE"
  }
  if {![regexp "\\(INSTANCE [file tail $::env(IR_SCOPE)]\\s" $text]} {
    fail "$file holds no scope $::env(IR_SCOPE)"
  }
  set nets [dict create]
  foreach line [split $text \n] {
    if {[regexp {^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX \d+\) \(TC (\d+)\)} $line -> net t0 t1 toggles]} {
      dict set nets $net [list $toggles $t1 [expr {$t0 + $t1}]]
    }
  }
  if {[dict size $nets] == 0} {
    fail "$file names no net"
  }
  return [list [expr {$unit eq "ps" ? $duration / 1000.0 : double($duration)}] $nets]
}

# The simulator's SAIF names the nets of the flat netlist only, which the
# SAIF reader matches to no pin, so each net's toggles are set on its pins.
# A window is the difference of two runs that end together.
set net_pins [dict create]
proc annotate_saif {first {later ""}} {
  global net_pins
  lassign $first duration nets
  if {$later ne ""} {
    lassign $later later_duration later_nets
    set duration [expr {$duration - $later_duration}]
  }
  if {$duration <= 0.0} {
    fail "activity window of $duration ns"
  }
  set missing 0
  dict for {net values} $nets {
    lassign $values toggles high known
    if {$later ne ""} {
      if {![dict exists $later_nets $net]} {
        fail "net $net missing from the later activity"
      }
      lassign [dict get $later_nets $net] later_toggles later_high later_known
      set toggles [expr {$toggles - $later_toggles}]
      set high [expr {$high - $later_high}]
      set known [expr {$known - $later_known}]
      if {$toggles < 0 || $high < 0 || $known < 0} {
        fail "activity of net $net shrinks in the later run"
      }
    }
    if {![dict exists $net_pins $net]} {
      set found [get_nets -quiet $net]
      dict set net_pins $net [expr {$found eq "" ? "none" : [get_pins -quiet -of_objects $found]}]
    }
    set pins [dict get $net_pins $net]
    if {$pins eq "none"} {
      incr missing
      continue
    }
    if {$pins eq ""} continue
    set duty [expr {$known > 0 ? double($high) / $known : 0.5}]
    set_power_activity -pins $pins -density [expr {$toggles / $duration}] -duty $duty
  }
  if {$missing > 0.01 * [dict size $nets]} {
    fail "$missing of [dict size $nets] nets of the activity not in the design"
  }
  return [format "%d nets over %.1f us" [dict size $nets] [expr {$duration / 1000.0}]]
}

# One activity a file, or the whole run and its windows
set activities {}
if {[llength $files] == 1 && [file extension $files] eq ".vcd"} {
  lappend activities [list $name vcd $files]
} elseif {[llength $files] == 1 && [file extension $files] eq ".saif"} {
  lappend activities [list $name saif [read_saif_nets $files]]
} else {
  set runs [lmap file $files {
    if {[file extension $file] ne ".saif"} {
      fail "window activity $file is no SAIF file"
    }
    read_saif_nets $file
  }]

  # A net left out of a later run would keep the activity of the window before
  set net_count [dict size [lindex $runs 0 1]]
  foreach file $files run $runs {
    if {[dict size [lindex $run 1]] != $net_count} {
      fail "$file names [dict size [lindex $run 1]] nets, the first run $net_count"
    }
  }
  lappend activities [list $name saif [lindex $runs 0]]
  for {set index 0} {$index < [llength $runs]} {incr index} {
    lappend activities [list ${name}_[lindex $starts $index] window [lindex $runs $index] \
      [lindex $runs [expr {$index + 1}]]]
  }
}

foreach activity $activities {
  lassign $activity label kind source later
  puts "---- $label"
  if {$kind eq "vcd"} {
    read_vcd -scope $::env(IR_SCOPE) -nets $source
    set span "VCD $source"
  } else {
    set span [annotate_saif $source $later]
  }

  # Share of pins with an activity of their own
  with_output_to_variable annotation { report_activity_annotation }
  set annotated 0
  set unannotated -1
  foreach {line source_kind count} [regexp -all -inline -line {^\s*(\S+)\s+(\d+)\s*$} $annotation] {
    if {$source_kind eq "unannotated"} {
      set unannotated $count
    } else {
      incr annotated $count
    }
  }
  if {$unannotated < 0} {
    fail "cannot read the activity annotation report"
  }
  set coverage [expr {double($annotated) / ($annotated + $unannotated)}]
  puts [format "activity %s: %s, %d of %d pins annotated (%.1f%%)" $label $span $annotated \
    [expr {$annotated + $unannotated}] [expr {100.0 * $coverage}]]
  if {$coverage < $min_coverage} {
    fail "activity $label covers [format %.1f [expr {100.0 * $coverage}]]% of the pins"
  }

  # --------------------------------------------------------------------------
  # Power
  # --------------------------------------------------------------------------

  set power_file $check_dir/ir_power_$label.json
  report_power -format json > $power_file
  set in [open $power_file]
  set text [read $in]
  close $in
  foreach {group variable} {Total total_w Pad pad_w} {
    if {![regexp "\"$group\"\\s*:\\s*\\{\[^\\}\]*\"total\"\\s*:\\s*(\[-0-9.eE+\]+)" $text -> $variable]} {
      fail "no $group power in $power_file"
    }
  }
  puts [format "power %s: core %.2f mW, pads %.2f mW" $label \
    [expr {1000.0 * ($total_w - $pad_w)}] [expr {1000.0 * $pad_w}]]

  # --------------------------------------------------------------------------
  # Drop
  # --------------------------------------------------------------------------

  foreach net_name {VDD VSS} {
    set voltage_file $check_dir/ir_voltage_${label}_$net_name.csv
    file delete $voltage_file
    set_pdnsim_net_voltage -net $net_name -voltage [expr {$net_name eq "VDD" ? $supply : 0.0}]
    analyze_power_grid -net $net_name -vsrc $check_dir/ir_sources_$net_name.csv -voltage_file $voltage_file
    if {![file exists $voltage_file]} {
      fail "no voltages for $net_name under $label"
    }
  }
}

puts "ir_drop: DONE $name"
