# ----------------------------------------------------------------------------
# scan_swap.tcl   Every reset flop becomes its scan twin
# ----------------------------------------------------------------------------

# Runs before the grid is built: on this kit, master swaps after the grid
# has been made crash the router.

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Core side of the scan_en pad
# ----------------------------------------------------------------------------

set scan_enable ""
foreach iterm [[[$block findBTerm scan_en] getNet] getITerms] {
  set pad [$iterm getInst]
  if {[string match sg13g2_IOPad* [[$pad getMaster] getName]]} {
    set scan_enable [[$pad findITerm p2c] getNet]
  }
}
if {$scan_enable eq "" || $scan_enable eq "NULL"} {
  utl::error FLW 911 "scan swap: the scan_en pad drives no net"
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# The twin has more pins than the flop, so the flop is rebuilt under its
# own name with every net moved across
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^sg13g2_(dfrbpq?_\d)$} $name -> kind]} continue

  set twin [$db findMaster sg13g2_s$kind]
  if {$twin eq "NULL"} {
    utl::error FLW 912 "scan swap: $name has no scan twin"
  }
  set inst_name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $inst_name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable

  # Until the chains are stitched each flop shifts from its own output,
  # so that no scan data pin floats
  set own_output [[$scan_flop findITerm Q] getNet]
  if {$own_output ne "NULL"} {
    [$scan_flop findITerm SCD] connect $own_output
  }
  incr swapped
}

puts "scan swap: $swapped flops to scan twins, enable on [$scan_enable getName]"
