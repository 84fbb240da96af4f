# ----------------------------------------------------------------------------
# tools.mk   Tool commands and the rules that run them
# ----------------------------------------------------------------------------

SYNTH_TOOL  = gatesyn
ROUTER      = /usr/local/bin/laypnr
EQUIV_TOOL  = eqcheck

PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_KIT     = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SLOW_LIBS    = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
               $(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
               $(PLATFORM_DIR)/lib/sg13g2_io_dummy.lib \
               $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib \
               $(SRAM_KIT)/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_slow_1p08V_125C.lib

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

$(NETLIST): $(RTL_FILES) $(CONSTRAINTS) tools/synth.tcl design.json
	@mkdir -p $(SYNTH_DIR)
	$(call timed,synthesis) $(SYNTH_TOOL) tools/synth.tcl $(SYNTH_DIR) $(SDC_FUNC) $(RTL_FILES) \
	  > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(SYNTH_DIR)/synth.log

# ----------------------------------------------------------------------------
# Layout through placement
# ----------------------------------------------------------------------------

# The flow takes the netlist as it stands and would otherwise synthesize
# again at each call
FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(FLOW_DIR) \
  OPENROAD_EXE=$(ROUTER) SYNTH_NETLIST_FILES=$(abspath $(NETLIST)) NUM_CORES=$(THREADS) \
  -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

$(FLOW_DIR)/floorplan.mk: $(NETLIST) flow/size_core.tcl
	@mkdir -p $(FLOW_DIR)
	SIZE_NETLIST=$(NETLIST) SIZE_OUTPUT=$@ $(call timed,core_size) \
	  $(ROUTER) -exit flow/size_core.tcl > $(FLOW_DIR)/size_core.log 2>&1
	@grep -h "size_core:" $(FLOW_DIR)/size_core.log

# Every run starts from the netlist
define flow_start
	rm -rf $(FLOW_DIR)/results $(FLOW_DIR)/logs $(FLOW_DIR)/reports $(FLOW_DIR)/objects
	mkdir -p $(RESULTS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(SDC_FLOW) $(RESULTS)/1_2_yosys.sdc
endef

$(RESULTS)/2_floorplan.odb: $(NETLIST) $(FLOW_DIR)/floorplan.mk $(FLOW_SOURCES) $(CONSTRAINTS)
	$(flow_start)
	$(call timed,floorplan) $(FLOW_MAKE) $@ > $(FLOW_DIR)/floorplan.log 2>&1 \
	  || { tail -30 $(FLOW_DIR)/floorplan.log; exit 1; }

$(PLACED_DEF): $(NETLIST) $(FLOW_DIR)/floorplan.mk $(FLOW_SOURCES) $(CONSTRAINTS)
	$(flow_start)
	$(call timed,floorplan) $(FLOW_MAKE) $(RESULTS)/2_floorplan.odb > $(FLOW_DIR)/floorplan.log 2>&1 \
	  || { tail -30 $(FLOW_DIR)/floorplan.log; exit 1; }
	$(call timed,placement) $(FLOW_MAKE) $(RESULTS)/3_place.odb > $(FLOW_DIR)/place.log 2>&1 \
	  || { tail -30 $(FLOW_DIR)/place.log; exit 1; }
	@grep -h "scan stitch:\|macro place:\|scan swap:" $(FLOW_DIR)/place.log $(FLOW_DIR)/floorplan.log
	for stage in 2_floorplan 3_3_place_gp 3_4_place_resized; do \
	  FLOW_SCRIPTS=flow EXPORT_DB=$(RESULTS)/$$stage.odb EXPORT_DEF=$(RESULTS)/$$stage.def \
	    $(ROUTER) -exit flow/export_def.tcl > $(FLOW_DIR)/export_$$stage.log 2>&1 || exit 1; \
	done
	FLOW_SCRIPTS=flow EXPORT_DB=$(RESULTS)/3_place.odb EXPORT_DEF=$@ \
	  $(ROUTER) -exit flow/export_def.tcl > $(FLOW_DIR)/export_placed.log 2>&1

# ----------------------------------------------------------------------------
# Timing after placement, slow corner
# ----------------------------------------------------------------------------

$(TIMING_DIR)/summary.txt: $(PLACED_DEF) flow/report_timing.tcl
	@mkdir -p $(TIMING_DIR)
	rm -f $@
	for stage in 3_3_place_gp 3_4_place_resized; do \
	  for mode in func mbist; do \
	    FLOW_SCRIPTS=flow REPORT_DEF=$(RESULTS)/$$stage.def REPORT_MODE=$$mode \
	    REPORT_FILE=$(TIMING_DIR)/$${stage}_$$mode.rpt \
	      $(ROUTER) -exit flow/report_timing.tcl > $(TIMING_DIR)/$${stage}_$$mode.log 2>&1 || exit 1; \
	    grep -h "^timing" $(TIMING_DIR)/$${stage}_$$mode.log >> $@; \
	  done; \
	done
	@cat $@

# ----------------------------------------------------------------------------
# Equivalence of the placed netlist with the RTL
# ----------------------------------------------------------------------------

# The checker refuses paths through links and inputs in its own folder, so
# it runs in the real folder with its inputs one level below. Both designs
# read the pads as plain logic, so that scan_en and test_mode reach the
# core as the constants that the job holds them at.
EQUIV_DIR  = $(realpath $(BUILD))/equiv
EQUIV_LIBS = $(filter-out %io_slow_1p08V_3p0V_125C.lib %io_dummy.lib,$(SLOW_LIBS))

$(EQUIV_DIR)/equiv.log: $(PLACED_DEF) tools/equiv.tcl tools/equiv.yaml tools/equiv_pads.v tools/equiv_supply.v
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	cp tools/equiv_pads.v $(EQUIV_DIR)/in/pads.v
	$(call timed,reference) $(SYNTH_TOOL) ref --top mantis_chip $(addprefix --lib ,$(EQUIV_LIBS)) \
	  --blackbox sg13g2_Corner --remove-port scan_out -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) $(EQUIV_DIR)/in/pads.v \
	  tools/equiv_supply.v \
	  > $(EQUIV_DIR)/ref.log 2>&1 || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
	FLOW_SCRIPTS=flow EQUIV_DB=$(RESULTS)/3_place.odb EQUIV_NETLIST=$(EQUIV_DIR)/in/net.v \
	  $(ROUTER) -exit tools/equiv.tcl > $(EQUIV_DIR)/netlist.log 2>&1
	sed "s|@LIBS@|$(subst $(space),$(comma) ,$(foreach lib,$(EQUIV_LIBS),'$(lib)'))|" \
	  tools/equiv.yaml > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(call timed,equivalence) $(EQUIV_TOOL) --config job.yaml > equiv.log 2>&1 \
	  || { tail -30 equiv.log; exit 1; }
	@grep -h "Verdict" $@

empty :=
space := $(empty) $(empty)
comma := ,

# ----------------------------------------------------------------------------
# Clock tree, routing, ECO and final database
# ----------------------------------------------------------------------------

CTS_ODB    = $(RESULTS)/4_cts.odb
ROUTED_ODB = $(RESULTS)/5_3_fillcell.odb
ECO_ODB    = $(RESULTS)/5_route.odb
FINAL_DEF  = $(RESULTS)/6_final.def
MERGED_GDS = $(RESULTS)/6_1_merged.gds
CHIP_GDS   = $(RESULTS)/6_final.gds

CTS_SOURCES   = flow/cts_post.tcl flow/macro_clock.tcl
ROUTE_SOURCES = flow/fastroute.tcl flow/global_route_post.tcl flow/decap.tcl

# A layout database written as DEF, for signoff and pictures
export_def = FLOW_SCRIPTS=flow EXPORT_DB=$(1) EXPORT_DEF=$(2) \
  $(ROUTER) -exit flow/export_def.tcl > $(FLOW_DIR)/export_$(notdir $(2)).log 2>&1

# Clock tree, repair and hold at both corners
$(CTS_ODB): $(PLACED_DEF) $(CTS_SOURCES)
	$(call timed,cts) $(FLOW_MAKE) do-3_place.sdc do-cts > $(FLOW_DIR)/cts.log 2>&1 \
	  || { tail -30 $(FLOW_DIR)/cts.log; exit 1; }
	@grep -h "macro clock: [0-9]" $(FLOW_DIR)/cts.log
	$(call export_def,$@,$(RESULTS)/4_cts.def)

# Global route, decaps, detailed route and fill
$(ROUTED_ODB): $(CTS_ODB) $(ROUTE_SOURCES)
	$(call timed,global_route) $(FLOW_MAKE) do-5_1_grt > $(FLOW_DIR)/grt.log 2>&1 \
	  || { tail -30 $(FLOW_DIR)/grt.log; exit 1; }
	@grep -h "GRT-9010\|GRT-9011" $(FLOW_DIR)/grt.log | tail -2
	$(call timed,detailed_route) $(FLOW_MAKE) do-5_2_route do-5_3_fillcell > $(FLOW_DIR)/route.log 2>&1 \
	  || { tail -30 $(FLOW_DIR)/route.log; exit 1; }
	@grep -h "DRT-0199" $(FLOW_DIR)/route.log | tail -1

# Last repairs on the routed database
$(ECO_ODB): $(ROUTED_ODB) flow/eco.tcl
	$(call timed,eco) $(FLOW_MAKE) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco \
	  > $(FLOW_DIR)/eco.log 2>&1 || { tail -30 $(FLOW_DIR)/eco.log; exit 1; }

# Final database, DEF, netlist and parasitics
$(FINAL_DEF): $(ECO_ODB)
	$(call timed,final) $(FLOW_MAKE) do-finish > $(FLOW_DIR)/final.log 2>&1 \
	  || { tail -30 $(FLOW_DIR)/final.log; exit 1; }

# The flow's GDS merge, then seal ring and fill in the top cell
KLAYOUT_ENV = KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout PDK=ihp-sg13g2
CORE_AREA   = $(shell sed -n 's/^export CORE_AREA *= *//p' $(FLOW_DIR)/floorplan.mk)

$(MERGED_GDS): $(FINAL_DEF)
	$(call timed,gds_merge) $(FLOW_MAKE) do-klayout_tech do-klayout do-klayout_wrap do-gds-merged \
	  > $(FLOW_DIR)/gds.log 2>&1 || { tail -30 $(FLOW_DIR)/gds.log; exit 1; }

$(CHIP_GDS): $(MERGED_GDS) flow/chip_gds.py
	$(KLAYOUT_ENV) $(call timed,seal_fill) klayout -n sg13g2 -zz -rd input=$(MERGED_GDS) -rd output=$@ \
	  -rd core="$(CORE_AREA)" -r flow/chip_gds.py > $(FLOW_DIR)/chip_gds.log 2>&1 \
	  || { tail -30 $(FLOW_DIR)/chip_gds.log; exit 1; }
	@grep -h "chip gds:" $(FLOW_DIR)/chip_gds.log

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

HANDOFF_DIR      = $(BUILD)/handoff
HANDOFF_RESULTS ?= $(RESULTS)
FINAL_ODB        = $(HANDOFF_RESULTS)/6_final.odb
FINAL_SPEF       = $(HANDOFF_RESULTS)/6_final.spef

# One session a corner, so that each timing view keeps its own delays; the
# slow one also writes the abstract, the netlist and the SDC of each mode
$(HANDOFF_DIR)/mantis_chip.lef: $(HANDOFF_RESULTS)/6_final.def $(HANDOFF_RESULTS)/6_final.gds flow/handoff.tcl \
                                $(CONSTRAINTS)
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)
	for corner in slow typ fast; do \
	  HANDOFF_CORNER=$$corner HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_DB=$(FINAL_ODB) HANDOFF_SPEF=$(FINAL_SPEF) \
	    $(call timed,handoff_$$corner) $(ROUTER) -threads $(THREADS) -exit flow/handoff.tcl \
	    > $(HANDOFF_DIR)/$$corner.log 2>&1 || { tail -20 $(HANDOFF_DIR)/$$corner.log; rm -f $@; exit 1; }; \
	done
	cp $(HANDOFF_RESULTS)/6_final.gds $(HANDOFF_DIR)/mantis_chip.gds || { rm -f $@; exit 1; }
