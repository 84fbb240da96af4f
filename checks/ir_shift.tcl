# ----------------------------------------------------------------------------
# ir_shift.tcl   Static drop at 1.25 times the heavier power
# ----------------------------------------------------------------------------

set limit_pct 2.0
set margin    1.25
set supply    1.2

source $::env(FLOW_SCRIPTS)/read_views.tcl
source checks/read_corner.tcl
read_def $::env(CHECK_DEF)
read_sdc constraints/shift.sdc
set block [ord::get_db_block]

# Parasitics
if {[info exists ::env(CHECK_SPEF)] && [file exists $::env(CHECK_SPEF)]} {
  read_spef $::env(CHECK_SPEF)
  set parasitics "extracted"
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Shift power
# ----------------------------------------------------------------------------

read_vcd -scope $::env(CHECK_VCD_SCOPE) -nets $::env(CHECK_VCD)
set power_file $::env(CHECK_DIR)/shift_power.json
report_power -format json > $power_file

# Core power: the design total without the pads, whose own current the
# grid does not carry
set in [open $power_file]
set text [read $in]
close $in
foreach {group name} {Total total_w Pad pad_w} {
  if {![regexp "\"$group\"\\s*:\\s*\\{\[^\\}\]*\"total\"\\s*:\\s*(\[-0-9.eE+\]+)" $text -> $name]} {
    puts "ir_shift: FAIL, no $group power in $power_file"
    exit 1
  }
}
set shift_mw [expr {1000.0 * ($total_w - $pad_w)}]

# Functional core power from the sign-off report, or an estimate given
# while the layout has no workload run
if {[info exists ::env(CHECK_FUNCTIONAL_MW)] && $::env(CHECK_FUNCTIONAL_MW) ne ""} {
  set functional_mw $::env(CHECK_FUNCTIONAL_MW)
  set functional_source "estimate"
} else {
  set report $::env(CHECK_SIGNOFF_REPORT)
  if {![file exists $report]} {
    puts "ir_shift: FAIL, no sign-off report $report"
    exit 1
  }
  set in [open $report]
  set text [read $in]
  close $in
  if {![regexp {"power_mw"\s*:\s*([0-9.eE+]+)} $text -> power_mw]} {
    puts "ir_shift: FAIL, $report has no power_mw"
    exit 1
  }
  set pad_mw 0.0
  regexp {"pad_power_mw"\s*:\s*([0-9.eE+]+)} $text -> pad_mw
  set functional_mw [expr {$power_mw - $pad_mw}]
  set functional_source "sign-off workload"
}
if {$shift_mw <= 0.0} {
  puts "ir_shift: FAIL, no shift power"
  exit 1
}
set heavier_mw [expr {max($shift_mw, $functional_mw)}]
set scale [expr {$margin * $heavier_mw / $shift_mw}]
puts [format "power: shift %.2f mW (%s), functional %.2f mW (%s), analysed at %.2f x shift" \
  $shift_mw $parasitics $functional_mw $functional_source $scale]

# ----------------------------------------------------------------------------
# Sources at the pads
# ----------------------------------------------------------------------------

# The ring is joined to the supply rails of the pad ring at every pad, and
# those rails, fed by the supply pads, are not in the database. The rails
# are taken as ideal, with a source on each strap piece that lies on a pad.
set pad_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isPad]} {
    set box [$inst getBBox]
    lappend pad_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

set failed 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set source_file $::env(CHECK_DIR)/sources_$net_name.csv
  set out [open $source_file w]
  set sources 0
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [[$sbox getTechLayer] getName] eq "Metal1"} continue
      foreach pad $pad_boxes {
        lassign $pad px0 py0 px1 py1
        set x0 [expr {max([$sbox xMin], $px0)}]
        set y0 [expr {max([$sbox yMin], $py0)}]
        set x1 [expr {min([$sbox xMax], $px1)}]
        set y1 [expr {min([$sbox yMax], $py1)}]
        if {$x1 <= $x0 || $y1 <= $y0} continue
        set size [ord::dbu_to_microns [expr {min($x1 - $x0, $y1 - $y0)}]]
        puts $out [format "%.3f, %.3f, %.3f, %.3f" [ord::dbu_to_microns [expr {($x0 + $x1) / 2}]] \
          [ord::dbu_to_microns [expr {($y0 + $y1) / 2}]] $size [expr {$net_name eq "VDD" ? $supply : 0.0}]]
        incr sources
      }
    }
  }
  close $out
  if {$sources == 0} {
    puts "ir_shift: FAIL, no strap of $net_name reaches a pad"
    exit 1
  }

  # ----------------------------------------------------------------------------
  # Drop
  # ----------------------------------------------------------------------------

  set voltage_file $::env(CHECK_DIR)/voltage_$net_name.csv
  file delete $voltage_file
  set_pdnsim_net_voltage -net $net_name -voltage [expr {$net_name eq "VDD" ? $supply : 0.0}]
  analyze_power_grid -net $net_name -vsrc $source_file -voltage_file $voltage_file

  # Worst pin voltage from the solution
  if {![file exists $voltage_file]} {
    puts "ir_shift: FAIL, no voltages for $net_name"
    exit 1
  }
  set in [open $voltage_file]
  gets $in
  set worst 0.0
  set pins 0
  while {[gets $in line] >= 0} {
    set fields [split $line ,]
    set volts [lindex $fields end]
    if {![string is double -strict $volts]} {
      puts "ir_shift: FAIL, cannot read '$line' in $voltage_file"
      exit 1
    }
    set drop [expr {$net_name eq "VDD" ? $supply - $volts : $volts}]
    set worst [expr {max($worst, $drop)}]
    incr pins
  }
  close $in
  set drop_pct [expr {100.0 * $worst * $scale / $supply}]
  puts [format "ir %s: %d sources, %d pins, worst %.2f mV at shift power, %.2f mV (%.2f%%) scaled, limit %.1f%%" \
    $net_name $sources $pins [expr {1000.0 * $worst}] [expr {1000.0 * $worst * $scale}] $drop_pct $limit_pct]
  if {$pins == 0 || $drop_pct > $limit_pct} {
    set failed 1
  }
}

if {$failed} {
  puts "ir_shift: FAIL"
  exit 1
}
puts "ir_shift: PASS"
