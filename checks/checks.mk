# ----------------------------------------------------------------------------
# checks.mk   Project checks beyond the sign-off command
# ----------------------------------------------------------------------------

BUILD   ?= build
RESULTS ?= $(abspath $(BUILD))/flow/results/ihp-sg13g2/mantis_chip/base

# The layout that the checks judge, the release's by default, and its final
# stage; CHECK_STAGE=3_place runs on the start's placed database
CHECK_RESULTS ?= $(RESULTS)
CHECK_STAGE   ?= 6_final
CHECK_FOLDER   = $(if $(filter 3_place,$(CHECK_STAGE)),$(RESULTS),$(CHECK_RESULTS))
CHECK_DB      ?= $(CHECK_FOLDER)/$(CHECK_STAGE).odb
CHECK_DEF     ?= $(CHECK_FOLDER)/$(if $(filter 3_place,$(CHECK_STAGE)),placed,$(CHECK_STAGE)).def
CHECK_GDS     ?= $(CHECK_FOLDER)/$(CHECK_STAGE).gds
CHAIN_TABLE   ?= $(CHECK_FOLDER)/chains.csv
CHECK_DIR      = $(abspath $(BUILD))/checks/$(CHECK_STAGE)
CHECK_NETLIST  = $(CHECK_DIR)/netlist.v

SCAN_TB  = $(abspath tests/scan/scan_shift_tb.sv)
MBIST_TB = $(abspath tests/mbist/mbist_tb.sv)

.PHONY: own-checks check-netlist check-scan check-mbist check-xprop check-implementation check-tm2 \
  check-top-layer check-clock-tree check-clock-slew shift-activity check-ir check-antenna check-port-timing \
  workload-activity ir-map

own-checks: check-scan check-mbist check-xprop check-implementation check-tm2 check-top-layer \
  check-clock-tree check-clock-slew check-ir check-antenna check-port-timing

# ----------------------------------------------------------------------------
# Netlist of the stage
# ----------------------------------------------------------------------------

# Layout files are checked in the recipes and are never prerequisites, so
# that a check never starts the flow that builds them
define need_file
	@test -f "$(1)" || { echo "$@: FAIL, $(1) not found"; exit 1; }
endef

check-netlist:
	$(call need_file,$(CHECK_DB))
	@mkdir -p $(CHECK_DIR)
	CHECK_DB=$(CHECK_DB) CHECK_NETLIST=$(CHECK_NETLIST) $(ROUTER) -exit checks/write_netlist.tcl \
	  > $(CHECK_DIR)/netlist.log 2>&1 || { tail -20 $(CHECK_DIR)/netlist.log; rm -f $(CHECK_NETLIST); exit 1; }

# ----------------------------------------------------------------------------
# Scan shift through all six chains
# ----------------------------------------------------------------------------

check-scan: check-netlist
	$(call need_file,$(CHAIN_TABLE))
	python3 checks/chain_table.py $(CHAIN_TABLE) > $(CHECK_DIR)/scan.args
	$(call netlist_sim,scan_shift_tb,$(SCAN_TB),$(CHECK_NETLIST),$(CHECK_DIR)/scan.args,$(CHECK_DIR)/scan.log,SCAN PASS)

# ----------------------------------------------------------------------------
# Memory BIST on all eleven macros
# ----------------------------------------------------------------------------

check-mbist: check-netlist
	$(call netlist_sim,mbist_tb,$(MBIST_TB),$(CHECK_NETLIST),,$(CHECK_DIR)/mbist.log,MBIST PASS)

# ----------------------------------------------------------------------------
# Four-state run from reset: no output unknown
# ----------------------------------------------------------------------------

check-xprop: check-netlist
	$(call netlist_sim,reset_x_tb,$(XCHECK_TB),$(CHECK_NETLIST),,$(CHECK_DIR)/xprop.log,XCHECK PASS)

# ----------------------------------------------------------------------------
# Floorplan, scan balance, pin sides and hold-repair area
# ----------------------------------------------------------------------------

# Both parts run before the verdict, so that one failure hides no other
check-implementation:
	$(call need_file,$(CHECK_DEF))
	$(call need_file,$(CHAIN_TABLE))
	@mkdir -p $(CHECK_DIR)
	@FLOW_SCRIPTS=flow CHECK_DEF=$(CHECK_DEF) CHECK_FLOORPLAN_DEF=$(RESULTS)/2_floorplan.def \
	CHECK_CHAINS=$(CHAIN_TABLE) FLOW_CONFIG=flow/config.mk FLOORPLAN_SIZE=$(BUILD)/flow/floorplan.mk \
	PENDING_LIST=signoff/pending \
	  $(ROUTER) -exit flow/check_floorplan.tcl > $(CHECK_DIR)/floorplan.log 2>&1; \
	  floorplan=$$?; \
	  FLOW_SCRIPTS=flow CHECK_DEF=$(CHECK_DEF) \
	  $(ROUTER) -exit checks/hold_area.tcl > $(CHECK_DIR)/hold_area.log 2>&1; \
	  hold=$$?; \
	  grep -E '^(ok|FAIL|open) |^check_floorplan' $(CHECK_DIR)/floorplan.log; \
	  sed -n '/^master/,$$p' $(CHECK_DIR)/hold_area.log; \
	  test $$floorplan -eq 0 && grep -q '^check_floorplan: PASS' $(CHECK_DIR)/floorplan.log \
	  && test $$hold -eq 0 && grep -q '^hold_area: PASS' $(CHECK_DIR)/hold_area.log \
	  || { echo "check-implementation: FAIL (logs in $(CHECK_DIR))"; exit 1; }

# ----------------------------------------------------------------------------
# TopMetal2 spacing (TM2.bR)
# ----------------------------------------------------------------------------

# The placed stage has no GDS, so its DEF is read with the LEF views
PYTHON     ?= $(or $(PYTHON_EXE),python3)
TM2_LAYOUT ?= $(if $(filter 3_place,$(CHECK_STAGE)),$(CHECK_DEF),$(CHECK_GDS))
CHECK_LEFS  = $(addprefix $(FLOW_HOME)/platforms/ihp-sg13g2/lef/,sg13g2_tech.lef sg13g2_stdcell.lef \
                sg13g2_io.lef bondpad_70x70.lef RM_IHPSG13_1P_1024x64_c2_bm_bist.lef) \
              $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_1024x32_c2_bm_bist.lef

check-tm2:
	$(call need_file,$(TM2_LAYOUT))
	@mkdir -p $(CHECK_DIR)
	$(PYTHON) checks/tm2_spacing.py $(TM2_LAYOUT) $(if $(filter %.def,$(TM2_LAYOUT)),$(CHECK_LEFS)) \
	  2>&1 | tee $(CHECK_DIR)/tm2.log; test $${PIPESTATUS[0]} -eq 0

# ----------------------------------------------------------------------------
# Signal routing up to Metal5, ports above it only on the bond pads
# ----------------------------------------------------------------------------

# Stands in for sign-off's top-layer item, which counts the bond pads' own
# TopMetal2 port pins as signal routing (signoff/pending)
check-top-layer:
	$(call need_file,$(CHECK_DEF))
	@mkdir -p $(CHECK_DIR)
	python3 checks/top_layer.py $(CHECK_DEF) Metal5 2>&1 | tee $(CHECK_DIR)/top_layer.log; \
	  test $${PIPESTATUS[0]} -eq 0

# ----------------------------------------------------------------------------
# Antennas with a driver counted only where it joins at or below the layer
# ----------------------------------------------------------------------------

# The strict deck is generated from the kit's own in the check folder; it
# takes about half an hour on the chip GDS
ANTENNA_KIT_DECK ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc
ANTENNA_THREADS  ?= $(THREADS)

check-antenna:
	$(call need_file,$(CHECK_GDS))
	@mkdir -p $(CHECK_DIR)/antenna
	python3 checks/strict_antenna.py $(ANTENNA_KIT_DECK) $(CHECK_DIR)/antenna/strict_antenna.drc
	@rm -f $(CHECK_DIR)/antenna/antenna.lyrdb
	cd $(CHECK_DIR)/antenna && klayout -b -r strict_antenna.drc -rd input=$(abspath $(CHECK_GDS)) \
	  -rd topcell=mantis_chip -rd report=$(CHECK_DIR)/antenna/antenna.lyrdb -rd threads=$(ANTENNA_THREADS) \
	  -rd log=$(CHECK_DIR)/antenna/deck.log > $(CHECK_DIR)/antenna/klayout.log 2>&1 \
	  || { tail -5 $(CHECK_DIR)/antenna/klayout.log; echo "check-antenna: FAIL, the deck stopped"; exit 1; }
	python3 checks/antenna_markers.py $(CHECK_DIR)/antenna/antenna.lyrdb 2>&1 | tee $(CHECK_DIR)/antenna/markers.log; \
	  test $${PIPESTATUS[0]} -eq 0

# ----------------------------------------------------------------------------
# Insertion delay and skew per clock, mode and corner
# ----------------------------------------------------------------------------

CHECK_SPEF      ?= $(CHECK_FOLDER)/$(CHECK_STAGE).spef
CLOCK_TREE_SDCS ?= constraints/func.sdc constraints/mbist.sdc constraints/capture.sdc constraints/shift.sdc

check-clock-tree:
	$(call need_file,$(CHECK_DEF))
	@mkdir -p $(CHECK_DIR)
	@rm -f $(CHECK_DIR)/clock_tree.txt; status=0; \
	for sdc in $(CLOCK_TREE_SDCS); do for corner in slow typ fast; do \
	  log=$(CHECK_DIR)/clock_tree_$$(basename $$sdc .sdc)_$$corner.log; \
	  FLOW_SCRIPTS=flow CHECK_CORNER=$$corner CHECK_SDC=$$sdc CHECK_DEF=$(CHECK_DEF) CHECK_SPEF=$(CHECK_SPEF) \
	    $(ROUTER) -exit checks/clock_tree.tcl > $$log 2>&1 && grep -q '^clock_tree: PASS' $$log || status=1; \
	  grep -E '^clock.tree' $$log | grep -v PASS >> $(CHECK_DIR)/clock_tree.txt; \
	done; done; cat $(CHECK_DIR)/clock_tree.txt; \
	test $$status -eq 0 || { echo "check-clock-tree: FAIL (logs in $(CHECK_DIR))"; exit 1; }

# ----------------------------------------------------------------------------
# Clock-path slew, where the SDC limits it
# ----------------------------------------------------------------------------

check-clock-slew:
	@mkdir -p $(CHECK_DIR)
	FLOW_SCRIPTS=flow CHECK_DEF=$(CHECK_DEF) CHECK_SPEF=$(CHECK_SPEF) \
	  python3 checks/clock_slew.py "$(ROUTER)" $(CHECK_DIR)

# ----------------------------------------------------------------------------
# Static drop at 1.25 times the heavier of shift and functional power
# ----------------------------------------------------------------------------

# Shift activity from the shift testbench, in the window where every flop
# holds pattern bits
shift-activity: check-netlist
	$(call need_file,$(CHAIN_TABLE))
	python3 checks/chain_table.py $(CHAIN_TABLE) > $(CHECK_DIR)/shift_vcd.args
	echo "+vcd=$(CHECK_DIR)/shift.vcd" >> $(CHECK_DIR)/shift_vcd.args
	$(call netlist_sim,scan_shift_tb,$(SCAN_TB),$(CHECK_NETLIST),$(CHECK_DIR)/shift_vcd.args,$(CHECK_DIR)/shift_vcd.log,SCAN PASS)

# Workload activity from the chip testbench's sustained workload, one run a
# start in microseconds. Each run ends with the bench, so that a window is
# the difference of two runs; a start of 0 also gives the whole run.
WORKLOAD_TB     ?= $(abspath tb/mantis_tb.sv)
WORKLOAD_STARTS ?= 0 600 1200 1800 2400
WORKLOAD_SAIFS   = $(foreach start,$(WORKLOAD_STARTS),$(CHECK_DIR)/workload_$(start).saif)

workload-activity: $(addprefix workload-activity-,$(WORKLOAD_STARTS))

workload-activity-%: check-netlist
	echo "+test=workload $(call sim_activity,$(CHECK_DIR)/workload_$*.saif,mantis_tb.dut,$*)" \
	  > $(CHECK_DIR)/workload_$*.args
	@rm -f $(CHECK_DIR)/workload_$*.saif
	$(call netlist_sim,mantis_tb,$(WORKLOAD_TB),$(CHECK_NETLIST),$(CHECK_DIR)/workload_$*.args,$(CHECK_DIR)/workload_$*.log,BENCH PASS)

# The whole workload's power is the higher of the router's and the sign-off
# report's; an empty SIGNOFF_REPORT leaves the router's alone
SIGNOFF_REPORT ?= $(BUILD)/signoff/full/report.json

# The drop is solved at the slow corner, where every target stands, with the
# sign-off's parasitics of that corner
IR_CORNER ?= slow
IR_SUPPLY ?= 1.08
IR_SPEF   ?= $(PORT_SPEF_DIR)/slow_1p08V_125C.spef

# $(1) activity, $(2) its files, $(3) the design's scope, $(4) the mode
define ir_drop
	@CHECK_CORNER=$(IR_CORNER) IR_SUPPLY=$(IR_SUPPLY) FLOW_SCRIPTS=flow CHECK_DEF=$(CHECK_DEF) CHECK_SPEF=$(IR_SPEF) \
	CHECK_DIR=$(CHECK_DIR) \
	IR_NAME=$(1) IR_ACTIVITY="$(2)" IR_STARTS="$(WORKLOAD_STARTS)" IR_SCOPE=$(3) IR_SDC=$(4) \
	  $(ROUTER) -exit checks/ir_drop.tcl > $(CHECK_DIR)/ir_$(1).log 2>&1; status=$$?; \
	  grep -E '^(sources|activity|power|ir_drop)' $(CHECK_DIR)/ir_$(1).log; \
	  test $$status -eq 0 && grep -q '^ir_drop: DONE $(1)$$' $(CHECK_DIR)/ir_$(1).log \
	  || { echo "check-ir: FAIL (log $(CHECK_DIR)/ir_$(1).log)"; exit 1; }
endef

check-ir: shift-activity workload-activity
	$(call need_file,$(CHECK_DEF))
	$(call need_file,$(IR_SPEF))
	@rm -f $(CHECK_DIR)/ir_power_*.json $(CHECK_DIR)/ir_voltage_*.csv $(CHECK_DIR)/ir_result.json
	$(call ir_drop,shift,$(CHECK_DIR)/shift.vcd,scan_shift_tb/dut,constraints/shift.sdc)
	$(call ir_drop,workload,$(WORKLOAD_SAIFS),mantis_tb/dut,constraints/func.sdc)
	python3 checks/ir_verdict.py $(CHECK_DIR) shift workload $(addprefix workload_,$(WORKLOAD_STARTS)) --supply $(IR_SUPPLY) \
	  $(if $(SIGNOFF_REPORT),--signoff-report workload=$(SIGNOFF_REPORT)) 2>&1 | tee $(CHECK_DIR)/ir.txt; \
	  test $${PIPESTATUS[0]} -eq 0 || { echo "check-ir: FAIL (logs in $(CHECK_DIR))"; exit 1; }

# Drop map of the worst rail and activity, for the power document
ir-map:
	$(call need_file,$(CHECK_DIR)/ir_result.json)
	python3 checks/ir_map.py $(CHECK_DIR) doc/ir_map.png $(IR_SUPPLY) 400

# ----------------------------------------------------------------------------
# Worst path of each interface, setup at slow and hold at fast
# ----------------------------------------------------------------------------

# Parasitics of the whole sign-off run, one file a corner
PORT_SPEF_DIR ?= $(BUILD)/signoff/full/parasitics
PORT_SDCS     ?= constraints/func.sdc constraints/mbist.sdc constraints/capture.sdc constraints/shift.sdc
PORT_LOGS      = $(foreach sdc,$(PORT_SDCS),$(foreach corner,slow fast,$(CHECK_DIR)/port_timing_$(basename $(notdir $(sdc)))_$(corner).log))

check-port-timing:
	$(call need_file,$(CHECK_DB))
	$(call need_file,$(PORT_SPEF_DIR)/slow_1p08V_125C.spef)
	$(call need_file,$(PORT_SPEF_DIR)/fast_1p32V_m40C.spef)
	@mkdir -p $(CHECK_DIR)
	@status=0; \
	for run in slow:slow_1p08V_125C fast:fast_1p32V_m40C; do for sdc in $(PORT_SDCS); do \
	  corner=$${run%%:*}; log=$(CHECK_DIR)/port_timing_$$(basename $$sdc .sdc)_$$corner.log; \
	  CHECK_CORNER=$$corner CHECK_SDC=$$sdc CHECK_DB=$(CHECK_DB) CHECK_SPEF=$(PORT_SPEF_DIR)/$${run#*:}.spef \
	    $(ROUTER) -exit checks/port_timing.tcl > $$log 2>&1 && grep -q '^port_timing: PASS' $$log || status=1; \
	  grep '^port_timing: FAIL,' $$log; \
	done; done; \
	python3 checks/port_table.py $(PORT_LOGS) > $(CHECK_DIR)/port_timing.rst || status=1; \
	cat $(CHECK_DIR)/port_timing.rst; \
	test $$status -eq 0 || { echo "check-port-timing: FAIL (logs in $(CHECK_DIR))"; exit 1; }

# ----------------------------------------------------------------------------
# Hand-off views read back by other tools
# ----------------------------------------------------------------------------

.PHONY: check-handoff

# Synthesis reads each timing view beside the final netlist, the timer reads
# the SDC of each mode and times the views against the flat layout, and
# KLayout compares the GDS and the abstract
HANDOFF_CHECK_DIR = $(abspath $(BUILD))/checks/handoff
TIMER            ?= sta

check-handoff:
	$(call need_file,$(HANDOFF_DIR)/mantis_chip.lef)
	@mkdir -p $(HANDOFF_CHECK_DIR)
	$(PYTHON) checks/handoff_readback.py --handoff $(HANDOFF_DIR) --build $(BUILD) --config $(SIGNOFF_CONFIG) \
	  --out $(HANDOFF_CHECK_DIR) \
	  --timer "$(TIMER)" --synthesis "$(SYNTH_TOOL)" --jobs $(THREADS) 2>&1 | tee $(HANDOFF_CHECK_DIR)/readback.log; \
	  test $${PIPESTATUS[0]} -eq 0
