# ----------------------------------------------------------------------------
# handoff_sdc.tcl   One mode's hand-off SDC read on the final netlist
# ----------------------------------------------------------------------------

source checks/read_corner.tcl
read_verilog $::env(READBACK_NETLIST)
link_design mantis_chip

# Every message between the two marks belongs to the SDC. It is read from
# a folder of its own, so that a file that it sources from the project is
# not found.
set project [pwd]
cd $::env(READBACK_SCRATCH)
puts "readback: sdc begin"
read_sdc $::env(READBACK_SDC)
puts "readback: sdc end"
cd $project

set clocks {}
foreach clock [all_clocks] {
  lappend clocks [get_name $clock]
}
puts "readback: clocks [lsort $clocks]"
puts "readback: done"
