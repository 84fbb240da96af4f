# ----------------------------------------------------------------------------
# write_netlist.tcl   Netlist of a layout stage for simulation
# ----------------------------------------------------------------------------

read_db $::env(CHECK_DB)

# Bond pads and other cover cells have no function and no model
set cover_cells {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master isCover]} {
      lappend cover_cells [$master getName]
    }
  }
}

write_verilog -remove_cells $cover_cells $::env(CHECK_NETLIST)
puts "netlist: $::env(CHECK_NETLIST) without [llength $cover_cells] cover cells ($cover_cells)"
