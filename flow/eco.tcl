# ----------------------------------------------------------------------------
# eco.tcl   Timing repair on the routed, filled database
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Routed timing at both corners
# ----------------------------------------------------------------------------

# The flow's SDC frees scan_en and bist_en, so one pass covers func, mbist
# and the chains in shift
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X

# Extraction reaches the timer only through a SPEF: write it and read it
# back at each corner, so that repair sees the routed wires and not the
# estimates of global route
proc eco_read_extraction {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/$name.spef
  write_spef $spef
  foreach corner [sta::corners] {
    read_spef -corner [$corner name] $spef
  }
}
eco_read_extraction 5_4_eco_before

report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end

# ----------------------------------------------------------------------------
# Repair and incremental route
# ----------------------------------------------------------------------------

remove_fillers
global_route -start_incremental

# Slew and load limits on the extracted wires
repair_design

# Front-end and chain inputs: the first flops behind the pads miss hold at
# the fast corner by up to 0.1 ns, where the inputs may change right at the
# clock's pin edge, although the layout's own extraction shows them met. A
# delay cell behind each pad covers that; the 9 ns input budget of 20 ns and
# the chains' 2 ns of 9.5 leave room for it. A pad whose path already holds
# 0.5 ns of hold slack gets none: a chain into the DSP port's flops carries
# the hold buffers of the scan clock's tree, and one more cell there broke
# the chain input's one-cycle bound in func.
set block [ord::get_db_block]
foreach port [get_ports {fe_data[*] fe_valid fe_erase fe_start scan_in[*]}] {
  foreach iterm [[[$block findBTerm [get_name $port]] getNet] getITerms] {
    set pad [$iterm getInst]
    if {![string match sg13g2_IOPad* [[$pad getMaster] getName]]} continue
    set hold_slack [get_property [get_pins [$pad getName]/p2c] slack_min]
    if {$hold_slack > 0.5} {
      puts "eco: no hold delay behind [$pad getName], hold slack [format %.3f $hold_slack] ns"
      continue
    }
    set core_net [string map {[ \\[ ] \\]} [[[$pad findITerm p2c] getNet] getName]]
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net [get_nets $core_net] \
      -buffer_name fe_hold_delay -net_name fe_hold_net
  }
}

# Each output pad's c2p pin holds 39 fF, and a drive 1 or 2 gate before it
# gives a slow edge on which the timers part: the router's timer and the
# open timer read one status output 44 ps apart (1.1%), so that the timing
# view written here disagrees with flat timing at sign-off. A gate of at
# least drive 4 holds them within 0.6%. Registers keep their size.
set resized_pad_drivers 0
foreach pad [$block getInsts] {
  if {![string match sg13g2_IOPadOut* [[$pad getMaster] getName]]} continue
  set net [[$pad findITerm c2p] getNet]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    set name [[$driver getMaster] getName]
    if {[string match sg13g2_*df* $name] || ![regexp {^(sg13g2_\w+)_([12])$} $name -> base size]} continue
    set stronger [[ord::get_db] findMaster ${base}_4]
    if {$stronger eq "NULL"} continue
    puts "eco: [$driver getName] before [$pad getName] from $name to [$stronger getName]"
    $driver swapMaster $stronger
    incr resized_pad_drivers
  }
}
puts "eco: $resized_pad_drivers gates before output pads resized to drive 4"

# Setup a few cells at a time: a full setup repair on extracted wires
# resizes thousands of cells for area and loses slack. Hold after it.
#
# Port paths are left out of the setup repair in this session only. Sign-off
# times them from the registers' mean clock arrival with the board loads of
# its port budgets, while this session counts the bond pad's metal into the
# clock port's load and the flow SDC's loads into the outputs: here scan_out
# reads 3 ns short where sign-off reads it met, and its repair (a chain of
# large inverters before the 4 mA pad) cost 0.6 ns at sign-off.
#
# scan_en stays in the repair: it has no pad budget of its own, its tree
# reaches every flop and macro, and hold buffers on that tree can eat the
# 11.7 ns that capture leaves it to group b (-0.25 ns at sign-off on the
# layout with 16 mA DSP pads, at a buffer macro's A_BIST_MEN).
#
# The margin covers the gap to sign-off's extraction, which reads the
# SRAM address paths up to 0.15 ns worse than this session.
set budgeted_inputs {}
foreach port [all_inputs] {
  if {[get_name $port] ne "scan_en"} {
    lappend budgeted_inputs $port
  }
}
set_false_path -setup -to [all_outputs]
set_false_path -setup -from $budgeted_inputs
repair_timing -setup -few_cells -setup_margin 0.3
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
global_route -end_incremental
filler_placement [concat $::env(DECAP_CELLS) $::env(FILL_CELLS)]
global_connect
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
check_placement

eco_read_extraction 5_4_eco_after
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
exec cp $::env(RESULTS_DIR)/5_1_grt.sdc $::env(RESULTS_DIR)/5_route.sdc
