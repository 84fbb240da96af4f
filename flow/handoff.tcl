# ----------------------------------------------------------------------------
# handoff.tcl   Hand-off views of the final layout, one corner
# ----------------------------------------------------------------------------

# One corner a session, so that each timing view carries its own delays.
# The slow session also writes the views that have no corner.
set corner   $::env(HANDOFF_CORNER)
set out_dir  $::env(HANDOFF_DIR)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set modes    {func mbist capture shift}
set database [file tail $::env(HANDOFF_DB)]

read_db $::env(HANDOFF_DB)

# Comment lines under the writer's own stamp, in the comment style of the view
proc label_view {file lines} {
  lassign [dict get {.lib {"/* " " */"} .lef {"# " ""} .v {"// " ""}} [file extension $file]] open close
  set label ""
  foreach line $lines {
    append label $open $line $close \n
  }
  set channel [open $file]
  set body [read $channel]
  close $channel
  set first [string first \n $body]
  if {[string match "*generated-by*" [string range $body 0 $first]]} {
    set body [string replace $body $first $first "\n$label"]
  } else {
    set body "$label$body"
  }
  set channel [open $file w]
  puts -nonewline $channel $body
  close $channel
}

# ----------------------------------------------------------------------------
# Libraries of the corner
# ----------------------------------------------------------------------------

switch $corner {
  slow { set io_corner slow_1p08V_3p0V_125C ; set cell_corner slow_1p08V_125C ; set sram_corner slow_1p08V_125C }
  typ  { set io_corner typ_1p2V_3p3V_25C    ; set cell_corner typ_1p20V_25C   ; set sram_corner typ_1p20V_25C }
  fast { set io_corner fast_1p32V_3p6V_m40C ; set cell_corner fast_1p32V_m40C ; set sram_corner fast_1p32V_m55C }
}

read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
read_liberty $platform/lib/sg13g2_io_$io_corner.lib
read_liberty $sram_kit/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_$sram_corner.lib
read_liberty $sram_kit/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_$sram_corner.lib

# ----------------------------------------------------------------------------
# Constraints by mode
# ----------------------------------------------------------------------------

# A mode's file with every sourced file written in at its place, so that
# the result reads without the project's folders
proc sdc_text {file} {
  set channel [open $file]
  set text ""
  foreach line [split [string trimright [read $channel]] \n] {
    if {[regexp {^\s*source\s+(\S+)\s*$} $line -> inner]} {
      append text [sdc_text $inner] \n
    } else {
      append text $line \n
    }
  }
  close $channel
  return $text
}

# The mode file's own banner gives way to the view's
set banner {^# -+\n#[^\n]*\n# -+\n\n}

if {$corner eq "slow"} {
  foreach mode $modes {
    set channel [open $out_dir/mantis_chip_$mode.sdc w]
    puts $channel "# ----------------------------------------------------------------------------"
    puts $channel "# mantis_chip_$mode.sdc   Mode $mode on the final netlist"
    puts $channel "# ----------------------------------------------------------------------------"
    puts $channel "# Written by flow/handoff.tcl from constraints/$mode.sdc and the files that"
    puts $channel "# it sources, for the final netlist and its built clock trees.\n"
    regsub $banner [sdc_text constraints/$mode.sdc] {} text
    puts $channel $text
    puts $channel "# Clock trees of the final netlist"
    puts $channel "set_propagated_clock \[all_clocks\]"
    close $channel
  }
}

# The timing view takes the functional mode without the board's driving
# cells: its arcs are tables over the input transition, which the
# integrator's own board gives.
set model_sdc $out_dir/model/func_$corner.sdc
file mkdir $out_dir/model
set model_text ""
regsub $banner [sdc_text constraints/func.sdc] {} text
foreach line [split $text \n] {
  if {![regexp {^\s*set_driving_cell\s} $line]} {
    append model_text $line \n
  }
}
if {[string match "*set_driving_cell*" $model_text]} {
  error "handoff: a set_driving_cell in constraints/func.sdc spans lines"
}
set channel [open $model_sdc w]
puts $channel "# Mode func without driving cells, for the timing view at $corner"
puts $channel "# Written by flow/handoff.tcl from constraints/func.sdc\n"
puts $channel $model_text
puts $channel "set_propagated_clock \[all_clocks\]"
close $channel

# ----------------------------------------------------------------------------
# Parasitics of the corner
# ----------------------------------------------------------------------------

# The kit's extraction rules hold one model, so the flow's final extraction
# is nominal. The slow and fast views take its capacitance 12% up and down,
# the RC corners that sign-off times, by the SPEF's capacitance unit.
set cap_scale [dict get {slow 1.12 typ 1 fast 0.88} $corner]
set spef_file $out_dir/mantis_chip_$corner.spef

set channel [open $::env(HANDOFF_SPEF)]
set spef [read $channel]
close $channel
set label "// mantis_chip_$corner.spef   Parasitics of the final layout at $corner\n"
append label "// Written by flow/handoff.tcl from [file tail $::env(HANDOFF_SPEF)] with capacitance x $cap_scale\n"
if {![regsub {\n\*C_UNIT 1 PF\n} $spef "\n$label*C_UNIT $cap_scale PF\n" spef]} {
  error "handoff: no '*C_UNIT 1 PF' line in $::env(HANDOFF_SPEF)"
}
set channel [open $spef_file w]
puts -nonewline $channel $spef
close $channel
unset spef

# The timer sees the wires only through a SPEF that it reads
read_spef $spef_file

# ----------------------------------------------------------------------------
# Timing view
# ----------------------------------------------------------------------------

read_sdc $model_sdc

set lib_file $out_dir/mantis_chip_$corner.lib
write_timing_model -library_name mantis_chip_$corner $lib_file
label_view $lib_file [list \
  "mantis_chip_$corner.lib   Timing view of the chip at $cell_corner" \
  "Written by flow/handoff.tcl from $database, mantis_chip_$corner.spef and model/func_$corner.sdc"]

# ----------------------------------------------------------------------------
# Abstract and netlist
# ----------------------------------------------------------------------------

if {$corner eq "slow"} {
  write_abstract_lef $out_dir/mantis_chip.lef
  label_view $out_dir/mantis_chip.lef [list \
    "mantis_chip.lef   Abstract of the chip" \
    "Written by flow/handoff.tcl from $database"]

  # Spacer, tap and end cells leave the netlist: fill, decap and the ring's
  # corner and filler cells. Bond pads and antenna diodes stay, so that the
  # SPEF finds every node, except the supply pads' bond pads, whose nets the
  # netlist does not carry.
  set spacers {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      set type [$master getType]
      if {$type in {CORE_SPACER PAD_SPACER CORE_WELLTAP} || [string match ENDCAP* $type]} {
        lappend spacers [$master getName]
      }
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isCover]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} {
        odb::dbInst_destroy $inst
        break
      }
    }
  }
  write_verilog -remove_cells $spacers $out_dir/mantis_chip.v
  label_view $out_dir/mantis_chip.v [list \
    "mantis_chip.v   Final netlist of the chip" \
    "Written by flow/handoff.tcl from $database, without spacer cells"]
}
