# ----------------------------------------------------------------------------
# port_timing.tcl   Worst path of each chip interface
# ----------------------------------------------------------------------------

# Setup at the slow corner, hold at the fast
set corner $::env(CHECK_CORNER)
set sides {slow max fast min}
if {![dict exists $sides $corner]} {
  puts "port_timing: FAIL, no check at corner '$corner'"
  exit 1
}
set side [dict get $sides $corner]

# Inputs
foreach input {CHECK_DB CHECK_SDC CHECK_SPEF} {
  if {![file exists $::env($input)]} {
    puts "port_timing: FAIL, $input $::env($input) not found"
    exit 1
  }
}
set mode [file rootname [file tail $::env(CHECK_SDC)]]

# ----------------------------------------------------------------------------
# Libraries, layout and constraints
# ----------------------------------------------------------------------------

source checks/read_corner.tcl
read_db $::env(CHECK_DB)
read_sdc $::env(CHECK_SDC)

# The parasitics are read after the SDC, because a board load set after them
# is left out of the port net's reduced model.
read_spef $::env(CHECK_SPEF)

# Analysis as sign-off runs it
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# ----------------------------------------------------------------------------
# Interfaces
# ----------------------------------------------------------------------------

# Name, direction, ports, modes and sides in which the SDCs time it. The
# pad resets have no hold or removal check (set_false_path -hold), and
# scan_en is held by case analysis outside capture.
set interfaces {
  fe_inputs   from {fe_data[*] fe_valid fe_erase fe_start} {func mbist capture shift} {max min}
  dsp_ready   from {dsp_ready}                             {func mbist capture shift} {max min}
  dsp_outputs to   {dsp_data[*] dsp_valid dsp_tag[*]}      {func mbist capture shift} {max min}
  status      to   {scan_out[*]}                           {func mbist}               {max min}
  scan_in     from {scan_in[*]}                            {func mbist capture shift} {max min}
  scan_out    to   {scan_out[*]}                           {capture shift}            {max min}
  scan_en     from {scan_en}                               {capture}                  {max min}
  rst_n       from {rst_n}                                 {func mbist capture shift} {max}
  dsp_rst_n   from {dsp_rst_n}                             {func mbist capture shift} {max}
}

proc ns {seconds} {
  expr {$seconds * 1e9}
}

# Worst path end through the ports, or "" where none is timed. A bound set
# by set_max_delay without -to also ends at pins that a case-analysis
# constant cuts off (the bypass input of a reset synchronizer), where no
# clock captures; those ends are skipped.
proc worst_end {direction ports side} {
  set worst ""
  foreach end [find_timing_paths -$direction $ports -path_delay $side \
                 -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack] {
    if {[$end target_clk] eq "NULL"} continue
    if {$worst eq "" || [$end slack] < [$worst slack]} {
      set worst $end
    }
  }
  return $worst
}

# ----------------------------------------------------------------------------
# Worst path of each interface
# ----------------------------------------------------------------------------

set covered {}
foreach {name direction patterns modes checked} $interfaces {
  if {$mode in $modes && $side in $checked} {
    dict lappend covered $patterns $name
  }
}

set failed 0
foreach {name direction patterns modes checked} $interfaces {
  set ports {}
  foreach pattern $patterns {
    set matched [get_ports -quiet $pattern]
    if {[llength $matched] == 0} {
      puts "port_timing: FAIL, $name pattern $pattern matches no port"
      set failed 1
    }
    lappend ports {*}$matched
  }
  if {[llength $ports] == 0} continue

  set expected [expr {$mode in $modes && $side in $checked}]
  if {!$expected && [dict exists $covered $patterns]} continue
  set end [worst_end $direction $ports $side]

  if {!$expected} {
    if {$end ne ""} {
      puts "port_timing: FAIL, $name is timed in $mode ($side) but not listed there"
      set failed 1
    }
    continue
  }
  if {$end eq ""} {
    puts "port_timing: FAIL, $name has no timed path in $mode ($side)"
    set failed 1
    continue
  }

  set slack [ns [$end slack]]
  set check [string map {" " _} [$end check_role]]
  set start [get_full_name [get_property $end startpoint]]
  set finish [get_full_name [$end pin]]

  # Time from the launching clock's edge at its port to the loaded output
  # port, against the period less the output delay. Both ends are on one
  # clock a cycle apart.
  set used "-"
  set window "-"
  if {$name eq "dsp_outputs" && $side eq "max"} {
    if {[$end source_clk] ne [$end target_clk]} {
      puts "port_timing: FAIL, $name launched and captured by different clocks in $mode"
      set failed 1
    }
    set period [get_property [$end target_clk] period]
    set launch [expr {[ns [$end target_clk_time]] - $period}]
    set used [format %.3f [expr {[ns [$end data_arrival_time]] - $launch}]]
    set window [format %.3f [expr {$period - [ns [$end margin]]}]]
  }

  puts [format "port %-11s %-7s %-4s %-12s %8.3f %s %s %s %s" \
    $name $mode $corner $check $slack $start $finish $used $window]
  report_checks -from [get_property $end startpoint] -to [$end pin] -path_delay $side \
    -format full_clock_expanded -digits 3
  if {$slack < 0} {
    puts "port_timing: FAIL, $name misses $check by [format %.3f [expr {-$slack}]] ns in $mode"
    set failed 1
  }
}

if {$failed} {
  puts "port_timing: FAIL"
  exit 1
}
puts "port_timing: PASS"
