# ----------------------------------------------------------------------------
# eco.mk   Functional ECO from the release 1.1 layout
# ----------------------------------------------------------------------------

# The start is a complete release 1.1 build: its synthesized netlist, routed
# database, SDC and chain table. By default it is this checkout's own build,
# which the release rules make from release 1.1's sources; ECO_START can
# name a kept copy instead. ECO_START_DEF_MD5 pins it to that release.
ECO_START         ?= $(BUILD)
ECO_START_DEF_MD5 ?= 9952b9a0469b2ef20194ac605499467b
START_RESULTS      = $(abspath $(ECO_START))/flow/results/ihp-sg13g2/mantis_chip/base
START_NETLIST      = $(ECO_START)/synth/mantis_chip.v

# The ECO build is a build folder of its own, so that the release rules for
# synthesis, the final database and the GDS serve it unchanged
ECO_BUILD     = $(BUILD)/eco
ECO_NETLIST   = $(ECO_BUILD)/synth/mantis_chip.v
ECO_POINTS    = $(abspath $(ECO_BUILD))/points
ECO_PATCH     = $(ECO_BUILD)/patch/patch.txt
ECO_FLOW_DIR  = $(abspath $(ECO_BUILD)/flow)
ECO_RESULTS   = $(ECO_FLOW_DIR)/results/ihp-sg13g2/mantis_chip/base
ECO_ROUTED    = $(ECO_RESULTS)/5_route.odb
ECO_FINAL_DEF = $(ECO_RESULTS)/6_final.def
ECO_CHIP_GDS  = $(ECO_RESULTS)/6_final.gds
ECO_FROZEN    = $(ECO_BUILD)/frozen.txt

ECO_LEFS = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(PLATFORM_DIR)/lef/sg13g2_io.lef \
           $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef \
           $(SRAM_KIT)/lef/RM_IHPSG13_2P_1024x32_c2_bm_bist.lef $(PLATFORM_DIR)/lef/bondpad_70x70.lef

ECO_SOURCES = flow/eco_netlist.py flow/eco_pair.py flow/eco_cone.py

# Unchanged registers whose cones are copied all the same
ECO_RESTRUCTURE = flow/eco_restructure.txt

.PHONY: eco-synth eco-points eco-patch eco-layout eco-final eco-gds eco-frozen eco-start-check \
        eco-patch-session

eco-synth:  $(ECO_NETLIST)
eco-points: $(ECO_POINTS)/points.txt
eco-patch:  $(ECO_PATCH)
eco-layout: $(ECO_ROUTED)
eco-final:  $(ECO_FINAL_DEF) $(ECO_FROZEN)
eco-gds:    $(ECO_CHIP_GDS)

# ----------------------------------------------------------------------------
# Start
# ----------------------------------------------------------------------------

eco-start-check: $(START_RESULTS)/6_final.def
	@test "$$(md5sum < $(START_RESULTS)/6_final.def | cut -d' ' -f1)" = $(ECO_START_DEF_MD5) \
	  || { echo "eco: $(START_RESULTS)/6_final.def is not the release 1.1 layout"; exit 1; }

# Synthesis of the new RTL, with the release's script and settings, stands
# in tools/eco.mk

# ----------------------------------------------------------------------------
# Register pairs and changed points
# ----------------------------------------------------------------------------

$(ECO_POINTS)/pairs.txt: $(ECO_NETLIST) $(START_NETLIST) $(ECO_SOURCES) | eco-start-check
	rm -rf $(ECO_POINTS)
	mkdir -p $(ECO_POINTS)
	$(call timed,eco_pairs) python3 flow/eco_pair.py $(START_NETLIST) $(ECO_NETLIST) $(ECO_POINTS) $(ECO_LEFS)

# The points rule names the equivalence tool and stands in tools/eco.mk

# ----------------------------------------------------------------------------
# Cones
# ----------------------------------------------------------------------------

$(ECO_PATCH): $(ECO_POINTS)/points.txt $(ECO_POINTS)/pairs.txt $(ECO_SOURCES) $(ECO_RESTRUCTURE)
	@mkdir -p $(dir $@)
	ECO_LIBERTY=$(firstword $(SLOW_LIBS)) ECO_RESTRUCTURE=$(ECO_RESTRUCTURE) $(call timed,eco_cones) python3 flow/eco_cone.py $(ECO_NETLIST) $(START_RESULTS)/6_final.v \
	  $(ECO_POINTS)/pairs.txt \
	  $(ECO_POINTS)/points.txt $@ $(ECO_LEFS)

# ----------------------------------------------------------------------------
# Layout patch, repair and routing
# ----------------------------------------------------------------------------

# One session on a copy of the start's final database; it writes the routed
# database under the name that the release's final stage reads
$(ECO_ROUTED): $(ECO_PATCH) flow/eco_patch.tcl flow/eco_size.tcl | eco-start-check
	mkdir -p $(ECO_RESULTS)
	cp $(ECO_START)/flow/floorplan.mk $(ECO_FLOW_DIR)/floorplan.mk
	cp $(START_RESULTS)/6_final.odb $(ECO_RESULTS)/5_5_eco_start.odb
	cp $(START_RESULTS)/6_final.sdc $(ECO_RESULTS)/5_5_eco_start.sdc
	cp $(START_RESULTS)/1_2_yosys.sdc $(ECO_RESULTS)/1_2_yosys.sdc
	cp $(ECO_NETLIST) $(ECO_RESULTS)/1_2_yosys.v
	$(MAKE) --no-print-directory BUILD=$(ECO_BUILD) eco-patch-session \
	  ECO_PATCH_FILE=$(abspath $(ECO_PATCH)) ECO_START_CHAINS=$(abspath $(START_RESULTS)/chains.csv)

# Runs inside the ECO build, where FLOW_MAKE points at its flow folder
eco-patch-session:
	ECO_PATCH=$(ECO_PATCH_FILE) ECO_START_CHAINS=$(ECO_START_CHAINS) ECO_CHAINS=$(RESULTS)/chains.csv \
	ECO_ACTIONS=$(RESULTS)/eco_actions.txt \
	  $(call timed,eco_patch) $(FLOW_MAKE) run RUN_SCRIPT=$(abspath flow/eco_patch.tcl) RUN_LOG_NAME_STEM=5_5_eco_patch \
	  > $(FLOW_DIR)/eco_patch.log 2>&1 || { tail -30 $(FLOW_DIR)/eco_patch.log; exit 1; }
	@grep -h "eco patch:\|eco timing\|^worst slack" $(FLOW_DIR)/eco_patch.log

# ----------------------------------------------------------------------------
# Final database and chip GDS
# ----------------------------------------------------------------------------

# The release rules in the ECO build, which take the patched database as is
# and need not look further back. Under -o the database counts as old, so
# the files after it are removed first or they would stand.
$(ECO_FINAL_DEF): $(ECO_ROUTED)
	rm -f $(ECO_FINAL_DEF) $(ECO_RESULTS)/6_1_merged.gds $(ECO_CHIP_GDS)
	$(MAKE) --no-print-directory BUILD=$(ECO_BUILD) -o $(ECO_ROUTED) final

$(ECO_CHIP_GDS): $(ECO_FINAL_DEF) flow/chip_gds.py
	rm -f $(ECO_RESULTS)/6_1_merged.gds $(ECO_CHIP_GDS)
	$(MAKE) --no-print-directory BUILD=$(ECO_BUILD) -o $(ECO_ROUTED) -o $(ECO_FINAL_DEF) gds

# ----------------------------------------------------------------------------
# Frozen figures
# ----------------------------------------------------------------------------

$(ECO_FROZEN): $(ECO_FINAL_DEF) flow/eco_frozen.py
	python3 flow/eco_frozen.py $(START_RESULTS)/6_final.def $(ECO_FINAL_DEF) $(ECO_RESULTS)/eco_actions.txt > $@
	@head -8 $@

# The sign-off's frozen exceptions are generated and committed beside its
# configuration; eco-except-check fails when they are not this build's
ECO_EXCEPT = signoff/mantis_chip_eco_frozen.toml

.PHONY: eco-except eco-except-check
eco-except: $(ECO_FROZEN) flow/eco_except.py
	python3 flow/eco_except.py $(ECO_FROZEN) > $(ECO_EXCEPT)

eco-except-check: $(ECO_FROZEN) flow/eco_except.py
	python3 flow/eco_except.py $(ECO_FROZEN) | diff -q - $(ECO_EXCEPT) > /dev/null \
	  || { echo "eco: $(ECO_EXCEPT) is not this build's list; make eco-except"; exit 1; }
