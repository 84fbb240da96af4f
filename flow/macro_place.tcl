# ----------------------------------------------------------------------------
# macro_place.tcl   Buffer bands, window macro and their keep-outs
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_left   [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right  [ord::dbu_to_microns [$core xMax]]
set core_top    [ord::dbu_to_microns [$core yMax]]

# ----------------------------------------------------------------------------
# Macros by master and instance path
# ----------------------------------------------------------------------------

# Buffer macro m (0 to 9) holds rows r mod 5 of buffer m / 5; the index is
# the last one in the instance path
set buffer_macros {}
set window_macros {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $::env(BUFFER_MACRO)} {
    if {![regexp {\[(\d+)\\?\][^\[]*$} [$inst getName] -> index]} {
      utl::error FLW 921 "macro place: no index in [$inst getName]"
    }
    dict set buffer_macros $index $inst
  } elseif {$master eq $::env(WINDOW_MACRO)} {
    lappend window_macros $inst
  }
}
if {[dict size $buffer_macros] != 10 || [llength $window_macros] != 1} {
  utl::error FLW 922 "macro place: found [dict size $buffer_macros] buffer and [llength $window_macros] window macros"
}

# ----------------------------------------------------------------------------
# Buffer bands
# ----------------------------------------------------------------------------

# Turned a quarter, each 784 um pin edge is vertical: R90 puts the pins on
# the east edge, R270 on the west. Macros 0/1 and 2/3 face a shared channel
# of at least 180 um, macro 4 one of its own of at least 100 um; every
# channel runs into the middle band. The east strip of 350 um keeps the DSP
# logic beside its pads, and what the core has beyond that widens the
# channels in proportion.
set macro_width    336.46
set macro_height   784.48
set shared_channel 180.0
set single_channel 100.0
set east_strip     350.0
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y

set channels [expr {2 * $shared_channel + $single_channel}]
set spare [expr {$core_right - $core_left - 5 * $macro_width - $channels - $east_strip}]
if {$spare > 0} {
  set shared_channel [expr {$shared_channel * (1 + $spare / $channels)}]
  set single_channel [expr {$single_channel * (1 + $spare / $channels)}]
}

set columns [list \
  0 R90  $core_left \
  1 R270 [expr {$core_left + $macro_width + $shared_channel}] \
  2 R90  [expr {$core_left + 2 * $macro_width + $shared_channel}] \
  3 R270 [expr {$core_left + 3 * $macro_width + 2 * $shared_channel}] \
  4 R90  [expr {$core_left + 4 * $macro_width + 2 * $shared_channel}]]

# Columns snap to the site grid: a macro off the manufacturing grid leaves
# its pins without router access. Columns 2 and 4 stand back to back with
# 1 and 3, 2.4 um apart. Each macro's n-well reaches its edge, 0.225 um
# past the LEF outline on one side, and the p-well between two wells of
# different nets must be 1.8 um wide (NW.b1).
set site_width 0.48
set back_to_back 2.4
set snapped {}
set previous_right 0.0
foreach {column orient x} $columns {
  if {$column in {2 4}} {
    set x [expr {ceil(($previous_right + $back_to_back) / $site_width) * $site_width}]
  } else {
    set x [expr {round($x / $site_width) * $site_width}]
  }
  set previous_right [expr {$x + $macro_width}]
  lappend snapped $column $orient $x
}

# Buffer 0 flush with the north edge of the core, buffer 1 with the south,
# both with the west edge, so that no strip of rows is left without straps
foreach {column orient x} $snapped {
  set north [dict get $buffer_macros $column]
  set south [dict get $buffer_macros [expr {$column + 5}]]
  place_macro -macro_name [$north getName] -orientation $orient \
    -location [list $x [expr {$core_top - $macro_height}]]
  place_macro -macro_name [$south getName] -orientation $orient \
    -location [list $x $core_bottom]
}

set band_right [expr {$core_left + 5 * $macro_width + 2 * $shared_channel + $single_channel}]
puts [format "macro place: channels %.1f and %.1f um, east strip %.1f um" \
  $shared_channel $single_channel [expr {$core_right - $band_right}]]

# ----------------------------------------------------------------------------
# Window macro
# ----------------------------------------------------------------------------

# In the middle band near the east edge, pins west towards conceal; the
# space east of it keeps out_fifo and the DSP port beside their pads
set window [lindex $window_macros 0]
set window_width  385.37
set window_height 685.49
set window_x [expr {$core_right - 150.0 - $window_width}]
set window_y [expr {($core_bottom + $core_top - $window_height) / 2}]
set window_x [expr {round($window_x / $site_width) * $site_width}]
set window_y [expr {$core_bottom + round(($window_y - $core_bottom) / 3.78) * 3.78}]
place_macro -macro_name [$window getName] -orientation R270 \
  -location [list $window_x $window_y]

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# A hard placement blockage of the halo around every macro
foreach inst [concat [dict values $buffer_macros] $window_macros] {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {[$box xMin] - [ord::microns_to_dbu $halo_x]}] \
    [expr {[$box yMin] - [ord::microns_to_dbu $halo_y]}] \
    [expr {[$box xMax] + [ord::microns_to_dbu $halo_x]}] \
    [expr {[$box yMax] + [ord::microns_to_dbu $halo_y]}]
}
