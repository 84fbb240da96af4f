# ----------------------------------------------------------------------------
# equiv.tcl   Placed netlist prepared for the equivalence check
# ----------------------------------------------------------------------------
#
# laypnr script: reads EQUIV_DB, writes EQUIV_NETLIST.

source $::env(FLOW_SCRIPTS)/read_views.tcl
read_db $::env(EQUIV_DB)
set block [ord::get_db_block]

# The chain outputs differ from the RTL by design, and the reference has
# them removed with their pads; the pad ring's supply terminals have no RTL
# port at all.
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match scan_out* $name]} {
    foreach iterm [[$bterm getNet] getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbBTerm_destroy $bterm
  } elseif {[$bterm getSigType] in {POWER GROUND}} {
    odb::dbBTerm_destroy $bterm
  }
}

# Bond pads are drawing only
write_verilog -remove_cells {bondpad_70x70} $::env(EQUIV_NETLIST)
