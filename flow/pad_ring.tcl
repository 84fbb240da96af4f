# ----------------------------------------------------------------------------
# pad_ring.tcl   Pad ring of 86 pads, corners, fillers and bond pads
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Pad supplies
# ----------------------------------------------------------------------------

add_global_connection -net VDD   -pin_pattern {^vdd$}   -power
add_global_connection -net VSS   -pin_pattern {^vss$}   -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# ----------------------------------------------------------------------------
# Rows
# ----------------------------------------------------------------------------

# Bond pads sit outside the pads, the seal ring outside those
set pad_depth   180.0
set ring_offset [expr {$::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET)}]

# The kit's pad site is 1 um by 180 um; corners need a square one
make_fake_io_site -name mantis_corner_site -width $pad_depth -height $pad_depth
make_io_sites -horizontal_site sg13g2_ioSite -vertical_site sg13g2_ioSite \
  -corner_site mantis_corner_site -offset $ring_offset

# ----------------------------------------------------------------------------
# Pad order by side
# ----------------------------------------------------------------------------

# Each side is a row of equal slots, west and east from south to north,
# north and south from west to east. A slot holds a port name, a supply
# (VDD VSS IOVDD IOVSS) or "-" for an empty slot.
set sides {
  IO_WEST {
    core_clk rst_n VDD VSS fe_start fe_erase fe_valid {fe_data[0]}
    VDD VSS fe_clk {fe_data[1]} {fe_data[2]} {fe_data[3]} {fe_data[4]}
    {fe_data[5]} {fe_data[6]} {fe_data[7]}
  }
  IO_SOUTH {
    test_mode bist_en scan_en scan_clk_a {scan_in[0]} {scan_out[0]}
    {scan_in[1]} {scan_out[1]} scan_clk_b {scan_in[2]} {scan_out[2]}
    {scan_in[3]} {scan_out[3]} VDD VSS scan_clk_c {scan_in[4]} {scan_out[4]}
    {scan_in[5]} {scan_out[5]} {dsp_data[31]} {dsp_data[30]} {dsp_data[29]}
    {dsp_data[28]} {dsp_data[27]} {dsp_data[26]} {dsp_data[25]} {dsp_data[24]}
  }
  IO_EAST {
    {dsp_data[23]} {dsp_data[22]} {dsp_data[21]} {dsp_data[20]} IOVDD IOVSS
    {dsp_data[19]} {dsp_data[18]} {dsp_data[17]} {dsp_data[16]} {dsp_tag[1]}
    {dsp_tag[0]} dsp_valid VDD VSS dsp_ready dsp_clk dsp_rst_n {dsp_data[15]}
    {dsp_data[14]} {dsp_data[13]} {dsp_data[12]} VDD VSS {dsp_data[11]}
    {dsp_data[10]} {dsp_data[9]} {dsp_data[8]}
  }
  IO_NORTH {
    - - - - - IOVDD IOVSS - - - - - - VDD VSS - - - - - {dsp_data[0]}
    {dsp_data[1]} {dsp_data[2]} {dsp_data[3]} {dsp_data[4]} {dsp_data[5]}
    {dsp_data[6]} {dsp_data[7]}
  }
}

# ----------------------------------------------------------------------------
# Pad instances by query
# ----------------------------------------------------------------------------

# Signal pads by the port on their pad pin
set pad_of {}
foreach bterm [$block getBTerms] {
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
      dict set pad_of [$bterm getName] $inst
    }
  }
}

# Supply pads by master, in name order
set supply_masters {
  VDD   sg13g2_IOPadVdd
  VSS   sg13g2_IOPadVss
  IOVDD sg13g2_IOPadIOVdd
  IOVSS sg13g2_IOPadIOVss
}
set supplies {}
foreach {supply master} $supply_masters {
  set found [lsort [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    $inst getName
  }]]
  dict set supplies $supply $found
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set die        [$block getDieArea]
set die_width  [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set pad_width  80.0

foreach {row slots} $sides {
  if {$row in {IO_WEST IO_EAST}} {
    set side_length $die_height
  } else {
    set side_length $die_width
  }
  set first [expr {$ring_offset + $pad_depth}]
  set span  [expr {$side_length - 2 * $first}]
  set pitch [expr {$span / [llength $slots]}]

  set index 0
  foreach slot $slots {
    set location [expr {$first + ($index + 0.5) * $pitch - $pad_width / 2}]
    set location [expr {round($location)}]
    incr index
    if {$slot eq "-"} continue

    if {[dict exists $supplies $slot]} {
      set names [dict get $supplies $slot]
      if {![llength $names]} {
        utl::error FLW 901 "pad ring: no $slot pad left for $row"
      }
      # A supply pad named for this side, else the next one
      set side [string tolower [string range $row 3 end]]
      set pick [lsearch -glob $names *$side*]
      if {$pick < 0} {
        set pick 0
      }
      set name [lindex $names $pick]
      dict set supplies $slot [lreplace $names $pick $pick]
    } elseif {[dict exists $pad_of $slot]} {
      set name [[dict get $pad_of $slot] getName]
      dict unset pad_of $slot
    } else {
      utl::error FLW 902 "pad ring: no pad drives port $slot"
    }
    place_pad -row $row -location $location $name
  }
}

# Every pad has a place
dict for {port inst} $pad_of {
  utl::error FLW 903 "pad ring: port $port has no slot"
}
dict for {supply names} $supplies {
  if {[llength $names]} {
    utl::error FLW 904 "pad ring: [llength $names] $supply pads have no slot"
  }
}

# ----------------------------------------------------------------------------
# Corners, fillers, bond pads
# ----------------------------------------------------------------------------

# The netlist holds the four corner cells, named by corner
set far [expr {$die_width - $ring_offset - $pad_depth}]
set corner_places [list \
  sw [list $ring_offset $ring_offset R0] \
  nw [list $ring_offset $far         MX] \
  ne [list $far         $far         R180] \
  se [list $far         $ring_offset MY]]
set corners 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_Corner"} continue
  if {![regexp {(nw|ne|sw|se)$} [$inst getName] -> corner]} {
    utl::error FLW 905 "pad ring: corner [$inst getName] is named for no corner"
  }
  lassign [dict get $corner_places $corner] x y orient
  $inst setOrient $orient
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
  incr corners
}
if {$corners != 4} {
  utl::error FLW 906 "pad ring: $corners corner cells in the netlist, not 4"
}

# Fillers close every gap between pads, so that no supply pad abuts
# another one; some of them break the kit's rules where they touch
set fillers {
  sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000
  sg13g2_Filler1000  sg13g2_Filler400  sg13g2_Filler200
}
foreach row {IO_NORTH IO_SOUTH IO_EAST IO_WEST} {
  place_io_fill -row $row {*}$fillers
}

connect_by_abutment

# Bond pads outside every pad
set pads [lmap inst [$block getInsts] {
  if {![string match sg13g2_IOPad* [[$inst getMaster] getName]]} continue
  $inst getName
}]
place_bondpad -bond bondpad_70x70 -offset {5.0 -70.0} $pads

remove_io_rows
