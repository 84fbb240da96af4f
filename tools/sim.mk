# ----------------------------------------------------------------------------
# sim.mk   Poppy simulation rules
# ----------------------------------------------------------------------------

SIM_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
SIM_BUILD   ?= $(SIM_ROOT)/build/xcheck
KIT_REF     ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref

# Package first where design.json is missing
RTL_FILES   ?= $(if $(wildcard $(SIM_ROOT)/design.json), \
                 $(addprefix $(SIM_ROOT)/,$(shell jq -r '.files[]' $(SIM_ROOT)/design.json)), \
                 $(SIM_ROOT)/rtl/mantis_pkg.sv \
                 $(filter-out %/mantis_pkg.sv,$(wildcard $(SIM_ROOT)/rtl/*.sv)))

# ----------------------------------------------------------------------------
# Kit models
# ----------------------------------------------------------------------------

KIT_MODELS   = $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
               $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
               $(KIT_REF)/sg13g2_io/verilog/sg13g2_io.v \
               $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v \
               $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
               $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_1024x32_c2_bm_bist.v \
               $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# The RTL holds kit cells too (clock gates, muxes, pads). Both runs drop their
# specify blocks, so that RTL and netlist see the same zero-delay models.
POPPY       ?= poppy
POPPY_FLAGS  = --timescale 1ns/1ps -DFUNCTIONAL -nospecify

# ----------------------------------------------------------------------------
# Reset X check
# ----------------------------------------------------------------------------

XCHECK_TB    = $(SIM_ROOT)/tests/xcheck/reset_x_tb.sv
XCHECK_ARGS ?=

# A run passes only on exit 0 with the bench's own pass line
define xcheck_run
	@mkdir -p $(SIM_BUILD)
	@test -n "$(PDK_ROOT)" || { echo "PDK_ROOT is not set"; exit 1; }
	@$(POPPY) sim $(POPPY_FLAGS) --top reset_x_tb $(1) $(KIT_MODELS) $(XCHECK_TB) \
	  $(XCHECK_ARGS) > $(2) 2>&1; status=$$?; cat $(2); \
	  test $$status -eq 0 && grep -q '^XCHECK PASS' $(2)
endef

.PHONY: xcheck-rtl xcheck-netlist

xcheck-rtl:
	$(call xcheck_run,$(RTL_FILES),$(SIM_BUILD)/rtl.log)

xcheck-netlist:
	@test -f "$(NETLIST)" || { echo "NETLIST not found: '$(NETLIST)'"; exit 1; }
	$(call xcheck_run,$(abspath $(NETLIST)),$(SIM_BUILD)/netlist.log)

# ----------------------------------------------------------------------------
# Netlist benches
# ----------------------------------------------------------------------------

SIM_TIMEOUT ?= 3600

# $(1) bench top, $(2) bench file, $(3) netlist, $(4) argument file or
# nothing, $(5) log, $(6) the bench's pass line. A run passes only on exit 0
# with the pass line and no FAIL line.
define netlist_sim
	@test -n "$(PDK_ROOT)" || { echo "PDK_ROOT is not set"; exit 1; }
	@test -f "$(3)" || { echo "netlist not found: '$(3)'"; exit 1; }
	@mkdir -p $(dir $(5))
	@timeout $(SIM_TIMEOUT) $(POPPY) sim $(POPPY_FLAGS) --top $(1) $(3) $(KIT_MODELS) $(2) \
	  $(if $(4),-f $(4)) > $(5) 2>&1; status=$$?; \
	  grep -v '^ *Time:' $(5) | tail -20; \
	  test $$status -eq 0 && grep -q '^$(6)$$' $(5) && ! grep -q 'FAIL' $(5) \
	  || { echo "$(1): FAIL (exit $$status, log $(5))"; exit 1; }
endef

# Arguments that write the activity of scope $(2) into the SAIF file $(1),
# from $(3) us to the end of the run
sim_activity = --activity $(1) --activity-scope $(2) --activity-from $(3)000000
