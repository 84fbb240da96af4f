# ----------------------------------------------------------------------------
# dsp_drive.tcl   DSP output timing and bounce with one pad drive
# ----------------------------------------------------------------------------

set_thread_count 2

proc fail {message} {
  puts "dsp_drive: FAIL, $message"
  exit 1
}

proc setting {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

set corner   $::env(CHECK_CORNER)
set pad_cell $::env(DSP_PAD)
set load_pf  [setting DSP_LOAD_PF 10.0]

# ----------------------------------------------------------------------------
# Layout and libraries of the corner
# ----------------------------------------------------------------------------

foreach path [list $::env(DSP_DB) $::env(DSP_SPEF)] {
  if {![file exists $path]} {
    fail "$path not found"
  }
}

read_db $::env(DSP_DB)
source checks/read_corner.tcl

# I/O supply of the corner, from the pad library itself
set channel [open $platform_lib/$io.lib]
set io_text [read $channel]
close $channel
if {![regexp {voltage_map \(iovdd, ([0-9.]+)\)} $io_text -> io_volts]} {
  fail "no iovdd voltage in $io.lib"
}

# ----------------------------------------------------------------------------
# Pads of the DSP outputs
# ----------------------------------------------------------------------------

read_sdc constraints/func.sdc

set outputs [get_ports {dsp_data[*] dsp_valid dsp_tag[*]}]
if {[llength $outputs] != 35} {
  fail "[llength $outputs] DSP output ports, expected 35"
}

set block [ord::get_db_block]
set pads {}
foreach port $outputs {
  set port_name [get_full_name $port]
  set driver ""
  foreach pin [get_pins -of_objects [get_nets -of_objects $port]] {
    if {[get_property $pin direction] eq "output"} {
      set driver [get_property $pin full_name]
    }
  }
  if {![regexp {^(.*)/pad$} $driver -> pad]} {
    fail "$port_name is not driven by a pad pin"
  }
  if {![string match sg13g2_IOPadOut* [[[$block findInst $pad] getMaster] getName]]} {
    fail "$pad driving $port_name is not an output pad"
  }
  dict set pads $port_name $pad
}

# Swapped in this session only; the database is never written back
set swapped 0
dict for {port_name pad} $pads {
  if {[[[$block findInst $pad] getMaster] getName] ne $pad_cell} {
    if {![replace_cell $pad $pad_cell]} {
      fail "$pad not swapped to $pad_cell"
    }
    incr swapped
  }
}
dict for {port_name pad} $pads {
  if {[[[$block findInst $pad] getMaster] getName] ne $pad_cell} {
    fail "$pad is still [[[$block findInst $pad] getMaster] getName]"
  }
}

set_load $load_pf $outputs
read_spef $::env(DSP_SPEF)
set_propagated_clock [all_clocks]

# A placeholder pad view read after the corner's gives one delay and slew
# at every load, so the slew must follow the load
set probe_port [lindex $outputs 0]
set probe_pin  [get_pins [dict get $pads [get_full_name $probe_port]]/pad]
set_load [expr {$load_pf / 10.0}] $probe_port
set light_slew [get_property $probe_pin slew_max_rise]
set_load $load_pf $probe_port
set loaded_slew [get_property $probe_pin slew_max_rise]
if {$loaded_slew < 1.5 * $light_slew} {
  fail [format "pad slew %.3f ns at %.1f pF against %.3f ns at a tenth, not the pad's own tables" \
    $loaded_slew $load_pf $light_slew]
}

# The wire from each output register to its pad must be extracted
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set unannotated [sta::redirect_string_end]
dict for {port_name pad} $pads {
  foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $pad/c2p]]] {
    set name [get_full_name $pin]
    if {[get_property $pin direction] eq "output" && [lsearch -exact $unannotated $name] >= 0} {
      fail "no parasitics on $name driving $pad"
    }
  }
}

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------

report_checks -path_delay max -to $outputs -format full_clock_expanded -fields {slew cap} -digits 3
report_checks -path_delay min -to $outputs -format full_clock_expanded -fields {slew cap} -digits 3

# ----------------------------------------------------------------------------
# Slack at the DSP's input thresholds
# ----------------------------------------------------------------------------

# STA times the pad at its 50% point, while the DSP decides at V_IL and
# V_IH. On a 10-90 slew s the crossing moves by (threshold - 50%) / 0.8 * s,
# later for setup and earlier for hold.
set vil [setting DSP_VIL 0.8]
set vih [setting DSP_VIH 2.0]
set high_shift [expr {($vih / $io_volts - 0.5) / 0.8}]
set low_shift  [expr {(0.5 - $vil / $io_volts) / 0.8}]

set rows {}
foreach port $outputs {
  set port_name [get_full_name $port]
  set pad_pin [get_pins [dict get $pads $port_name]/pad]
  foreach edge {rise fall} {
    foreach key {slack_max slack_min slew_max slew_min arrival_max arrival_min} {
      if {[string match slack* $key]} {
        set value [get_property $port ${key}_$edge]
      } else {
        set value [get_property $pad_pin ${key}_$edge]
      }
      if {![string is double -strict $value] || abs($value) > 1e6} {
        fail "$port_name $key $edge is '$value'"
      }
      set $key $value
    }
    if {$edge eq "rise"} {
      set setup [expr {$slack_max - $high_shift * $slew_max}]
      set hold  [expr {$slack_min - $low_shift * $slew_min}]
    } else {
      set setup [expr {$slack_max - $low_shift * $slew_max}]
      set hold  [expr {$slack_min - $high_shift * $slew_min}]
    }
    lappend rows [list $port_name $edge $arrival_max $arrival_min $slew_max $slew_min \
      $slack_max $setup $slack_min $hold]
  }
}

puts [format "%-14s %-4s %8s %8s %7s %7s %8s %8s %8s %8s" port edge arr_max arr_min slew_mx \
  slew_mn setup thresh hold thresh]
foreach row [lrange [lsort -real -index 7 $rows] 0 5] {
  puts [format "%-14s %-4s %8.3f %8.3f %7.3f %7.3f %8.3f %8.3f %8.3f %8.3f" {*}$row]
}
set setup_mid   [lindex [lsort -real -index 6 $rows] 0]
set hold_mid    [lindex [lsort -real -index 8 $rows] 0]
set worst_setup [lindex [lsort -real -index 7 $rows] 0]
set worst_hold  [lindex [lsort -real -index 9 $rows] 0]
set arrivals    [lsort -real [lmap row $rows { lindex $row 2 }]]
set early       [lsort -real [lmap row $rows { lindex $row 3 }]]

# ----------------------------------------------------------------------------
# Simultaneous switching
# ----------------------------------------------------------------------------

# Every output takes the same edge at once. Each edge is a triangular
# current pulse that moves C * V over the full swing T = s / 0.8, so it
# peaks at 2CV/T and rises at 4CV/T^2. Falling edges return through the
# IOVSS pads, rising edges draw from the IOVDD pads.
set supply_nh [setting DSP_SUPPLY_NH 5.0]
set supply_pads {sg13g2_IOPadIOVss 0 sg13g2_IOPadIOVdd 0}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $supply_pads $master]} {
    dict incr supply_pads $master
  }
}

set charge_pc [expr {$load_pf * $io_volts}]
set bounce_worst 0.0
foreach {edge master} {fall sg13g2_IOPadIOVss rise sg13g2_IOPadIOVdd} {
  set count [dict get $supply_pads $master]
  if {$count == 0} {
    fail "no $master in the ring"
  }
  set peak_ma 0.0
  set slope_ma_ns 0.0
  foreach row $rows {
    if {[lindex $row 1] ne $edge} continue
    set swing_ns [expr {[lindex $row 5] / 0.8}]
    set peak_ma     [expr {$peak_ma + 2.0 * $charge_pc / $swing_ns}]
    set slope_ma_ns [expr {$slope_ma_ns + 4.0 * $charge_pc / ($swing_ns * $swing_ns)}]
  }
  set pad_slope [expr {$slope_ma_ns / $count}]
  set bounce    [expr {$supply_nh * $pad_slope / 1000.0}]
  set bounce_worst [expr {max($bounce_worst, $bounce)}]
  puts [format "dsp switching: %s edges, %d %s pads, peak %.0f mA (%.0f mA a pad), %.0f mA/ns a pad, %.3f V at %.1f nH" \
    $edge $count $master $peak_ma [expr {$peak_ma / $count}] $pad_slope $bounce $supply_nh]
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set setup_margin [setting DSP_SETUP_MARGIN 1.4]
set hold_margin  [setting DSP_HOLD_MARGIN 1.0]
set bounce_limit [setting DSP_BOUNCE_LIMIT 0.33]

puts [format "dsp drive: corner %s, %s, %d pads swapped, %.1f pF, iovdd %.2f V" \
  $corner $pad_cell $swapped $load_pf $io_volts]
puts [format "dsp timing: pad arrival %.3f to %.3f ns, earliest %.3f ns" \
  [lindex $arrivals 0] [lindex $arrivals end] [lindex $early 0]]
puts [format "dsp setup: %.3f ns at 50%% (%s %s), %.3f ns at the DSP threshold (%s %s)" \
  [lindex $setup_mid 6] {*}[lrange $setup_mid 0 1] [lindex $worst_setup 7] {*}[lrange $worst_setup 0 1]]
puts [format "dsp hold: %.3f ns at 50%% (%s %s), %.3f ns at the DSP threshold (%s %s)" \
  [lindex $hold_mid 8] {*}[lrange $hold_mid 0 1] [lindex $worst_hold 9] {*}[lrange $worst_hold 0 1]]

set misses {}
if {[lindex $worst_setup 7] < $setup_margin} {
  lappend misses [format "setup %.3f ns below %.2f ns" [lindex $worst_setup 7] $setup_margin]
}
if {[lindex $worst_hold 9] < $hold_margin} {
  lappend misses [format "hold %.3f ns below %.2f ns" [lindex $worst_hold 9] $hold_margin]
}
if {$bounce_worst > $bounce_limit} {
  lappend misses [format "bounce %.3f V above %.2f V" $bounce_worst $bounce_limit]
}
if {[llength $misses]} {
  fail [join $misses ", "]
}
puts "dsp_drive: PASS"
