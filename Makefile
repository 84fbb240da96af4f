# ----------------------------------------------------------------------------
# Makefile   Mantis-ECC synthesis, layout and checks
# ----------------------------------------------------------------------------

SHELL := /bin/bash

BUILD   ?= build
THREADS ?= 8

# Sources in the order that design.json gives
RTL_FILES   ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FUNC     = constraints/func.sdc
SDC_FLOW     = constraints/flow.sdc
CONSTRAINTS  = $(wildcard constraints/*.sdc constraints/*.tcl)
# Scripts of the stages after placement, which a placement does not wait for
LATE_SOURCES = flow/cts_post.tcl flow/macro_clock.tcl flow/fastroute.tcl flow/global_route_post.tcl \
               flow/decap.tcl flow/eco.tcl flow/congestion_picture.tcl
FLOW_SOURCES = $(filter-out $(LATE_SOURCES) flow/eco_%,$(wildcard flow/*.tcl)) flow/config.mk

# Build folders
SYNTH_DIR  = $(BUILD)/synth
NETLIST    = $(SYNTH_DIR)/mantis_chip.v
FLOW_DIR   = $(abspath $(BUILD)/flow)
RESULTS    = $(FLOW_DIR)/results/ihp-sg13g2/mantis_chip/base
PLACED_DEF = $(RESULTS)/placed.def
TIMING_DIR = $(BUILD)/reports/timing

# Wall time of each stage, appended to one table
$(shell mkdir -p $(BUILD))
timed = /usr/bin/time -a -o $(abspath $(BUILD))/stage_times.txt -f "$(1) %e s"

include tools/tools.mk
include tools/sim.mk

.DEFAULT_GOAL := synth

SIGNOFF_CONFIG = signoff/mantis_chip.toml

.PHONY: bench synth floorplan place timing-place check-floorplan chain-table pinout picture early equiv ci \
        cts route eco final gds handoff signoff signoff-timing

# ----------------------------------------------------------------------------
# Function
# ----------------------------------------------------------------------------

# Testbench on the RTL, the mutation check and coverage
bench:
	$(call timed,bench) signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(THREADS) \
	  --out $(BUILD)/signoff/bench

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

synth: $(NETLIST)

floorplan: $(RESULTS)/2_floorplan.odb

# Through global placement with scan, repair and legal placement
place: $(PLACED_DEF)

timing-place: $(TIMING_DIR)/summary.txt

# Clock trees with the flow's repair, then routing, the ECO round, the final
# database and the chip GDS, each restarting from the one before
cts: $(CTS_ODB)

route: $(ROUTED_ODB)

eco: $(ECO_ODB)

final: $(FINAL_DEF)

gds: $(CHIP_GDS)

# GDS, abstract, timing views by corner, netlist, parasitics and SDC
handoff: $(HANDOFF_DIR)/mantis_chip.lef

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check-floorplan: $(PLACED_DEF)
	FLOW_SCRIPTS=flow CHECK_DEF=$(PLACED_DEF) CHECK_FLOORPLAN_DEF=$(RESULTS)/2_floorplan.def \
	CHECK_CHAINS=$(RESULTS)/chains.csv \
	FLOW_CONFIG=flow/config.mk FLOORPLAN_SIZE=$(FLOW_DIR)/floorplan.mk PENDING_LIST=signoff/pending \
	  $(ROUTER) -exit flow/check_floorplan.tcl

# Chain table for the documentation, from the stitching stage of this
# build; RUN names the layout run in the page
RUN ?= local
chain-table: $(PLACED_DEF)
	python3 flow/chain_summary.py $(RESULTS)/chains.csv $(RUN) > doc/scan_chains.rst.new
	mv doc/scan_chains.rst.new doc/scan_chains.rst

# Pad table for the integration notes, from the final DEF of this build
pinout: $(FINAL_DEF)
	python3 flow/pinout_table.py $(FINAL_DEF) $(RUN) > doc/pinout.rst.new
	mv doc/pinout.rst.new doc/pinout.rst

# Layout picture of the final DEF for the README
picture: $(FINAL_DEF)
	PICTURE_DEF=$(FINAL_DEF) PICTURE_PNG=doc/layout.png PICTURE_WIDTH=700 QT_QPA_PLATFORM=offscreen \
	  $(or $(PYTHON_EXE),python3) flow/picture.py > $(BUILD)/picture.log 2>&1 || { tail -5 $(BUILD)/picture.log; exit 1; }

early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF)

equiv: $(EQUIV_DIR)/equiv.log

# The sequence that CI runs after the bench
ci: bench place timing-place check-floorplan early equiv
	@cat $(BUILD)/stage_times.txt

# Slack and electrical checks between layouts
signoff-timing: $(FINAL_DEF)
	$(call timed,signoff_timing) signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD) --only slack,electrical \
	  -j $(THREADS) --out $(BUILD)/signoff/se

# The whole sign-off on the chip GDS, built from the sources as needed,
# then the project's own checks whatever its verdict. The run's exit status
# is kept in a file, so that the line that calls make for the checks holds
# no run: make -n executes such a line.
SIGNOFF_STATUS = $(BUILD)/signoff/full.status

# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv;
# OWN_CHECK_JOBS runs that many own checks side by side
SIGNOFF_FLAGS  ?=
OWN_CHECK_JOBS ?= 1

signoff: $(CHIP_GDS)
	@mkdir -p $(BUILD)/signoff
	$(call timed,signoff) signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD) -j $(THREADS) $(SIGNOFF_FLAGS) \
	  --out $(BUILD)/signoff/full; echo $$? > $(SIGNOFF_STATUS)
	$(MAKE) --no-print-directory -k -j $(OWN_CHECK_JOBS) own-checks
	@test "$$(cat $(SIGNOFF_STATUS))" = 0 || { echo "signoff: the sign-off run did not pass"; exit 1; }

include checks/checks.mk
