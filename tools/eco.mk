# ----------------------------------------------------------------------------
# eco.mk   Equivalence runs of the functional ECO
# ----------------------------------------------------------------------------

ECO_COMPARE_LIBS = $(filter-out %io_dummy.lib,$(SLOW_LIBS))
eco_libs = $(subst $(space),$(comma) ,$(foreach lib,$(1),'$(lib)'))

# ----------------------------------------------------------------------------
# Synthesis of the new RTL
# ----------------------------------------------------------------------------

# The release's script and settings on the current sources
$(ECO_NETLIST): $(RTL_FILES) $(CONSTRAINTS) tools/synth.tcl design.json
	@mkdir -p $(dir $@)
	$(call timed,eco_synthesis) $(SYNTH_TOOL) tools/synth.tcl $(dir $@) $(SDC_FUNC) $(RTL_FILES) \
	  > $(dir $@)synth.log 2>&1 || { tail -20 $(dir $@)synth.log; exit 1; }
	@grep -h "FLOW-040" $(dir $@)synth.log

# ----------------------------------------------------------------------------
# Changed points, start netlist against the new one
# ----------------------------------------------------------------------------

# Registers pair by name and every point is searched once. The checker
# exits 2 with the points that differ; those it leaves undecided are
# written by its 'open' command and count as changed.
$(ECO_POINTS)/points.txt: $(ECO_POINTS)/pairs.txt tools/eco_compare.yaml tools/eco_points.py
	sed "s|@LIBS@|$(call eco_libs,$(ECO_COMPARE_LIBS))|" tools/eco_compare.yaml > $(ECO_POINTS)/job.yaml
	cd $(ECO_POINTS) && { $(call timed,eco_compare) $(EQUIV_TOOL) --config job.yaml > compare.out 2>&1; \
	  echo $$? > compare.status; }
	cd $(ECO_POINTS) && if grep -q "[1-9][0-9]* are not decided" compare.log; then \
	  $(EQUIV_TOOL) open --config job.yaml open.txt > open.out 2>&1 || { tail -5 open.out; exit 1; }; fi
	python3 tools/eco_points.py $$(cat $(ECO_POINTS)/compare.status) $(ECO_POINTS)/compare.json \
	  $(ECO_POINTS)/compare.log $(wildcard $(ECO_POINTS)/open.txt) > $@.new
	mv $@.new $@

# ----------------------------------------------------------------------------
# Patched layout against the new netlist
# ----------------------------------------------------------------------------

# The layout's netlist loses the scan outputs as in the release check, and
# the new netlist loses them too. Both read the pads as plain logic, so that
# scan_en and test_mode reach the core as the constants of the job.
ECO_EQUIV = $(abspath $(ECO_BUILD))/equiv

.PHONY: eco-equiv
eco-equiv: $(ECO_EQUIV)/equiv.log

$(ECO_EQUIV)/equiv.log: $(ECO_FINAL_DEF) tools/eco_equiv.yaml tools/equiv.tcl tools/equiv_pads.v tools/equiv_supply.v \
                        flow/eco_reference.py
	rm -rf $(ECO_EQUIV)
	mkdir -p $(ECO_EQUIV)/in
	cp tools/equiv_pads.v $(ECO_EQUIV)/in/pads.v
	cp tools/equiv_supply.v $(ECO_EQUIV)/in/supply.v
	python3 flow/eco_reference.py $(ECO_NETLIST) $(ECO_EQUIV)/in/reference.v
	FLOW_SCRIPTS=flow EQUIV_DB=$(ECO_RESULTS)/6_final.odb EQUIV_NETLIST=$(ECO_EQUIV)/in/layout.v \
	  $(ROUTER) -exit tools/equiv.tcl > $(ECO_EQUIV)/netlist.log 2>&1
	sed "s|@LIBS@|$(call eco_libs,$(EQUIV_LIBS))|" tools/eco_equiv.yaml > $(ECO_EQUIV)/job.yaml
	cd $(ECO_EQUIV) && $(call timed,eco_equivalence) $(EQUIV_TOOL) --config job.yaml > equiv.log 2>&1 \
	  || { tail -30 equiv.log; exit 1; }
	@grep -h "Verdict" $@

# ----------------------------------------------------------------------------
# Patched layout against the new RTL
# ----------------------------------------------------------------------------

# The release job of the placed netlist against the RTL (equiv.yaml), run on
# the ECO layout's netlist with a reference read from the current sources.
# It stands beside the sign-off's rtl check of the ECO layout.
ECO_RTL_EQUIV = $(abspath $(ECO_BUILD))/rtl_equiv

.PHONY: eco-rtl-equiv
eco-rtl-equiv: $(ECO_RTL_EQUIV)/equiv.log

$(ECO_RTL_EQUIV)/equiv.log: $(ECO_FINAL_DEF) $(RTL_FILES) tools/equiv.yaml tools/equiv.tcl tools/equiv_pads.v \
                            tools/equiv_supply.v
	rm -rf $(ECO_RTL_EQUIV)
	mkdir -p $(ECO_RTL_EQUIV)/in
	cp tools/equiv_pads.v $(ECO_RTL_EQUIV)/in/pads.v
	$(call timed,eco_rtl_reference) $(SYNTH_TOOL) ref --top mantis_chip $(addprefix --lib ,$(EQUIV_LIBS)) \
	  --blackbox sg13g2_Corner --remove-port scan_out -o $(ECO_RTL_EQUIV)/in/ref.v \
	  $(RTL_FILES) $(ECO_RTL_EQUIV)/in/pads.v tools/equiv_supply.v \
	  > $(ECO_RTL_EQUIV)/ref.log 2>&1 || { tail -20 $(ECO_RTL_EQUIV)/ref.log; exit 1; }
	FLOW_SCRIPTS=flow EQUIV_DB=$(ECO_RESULTS)/6_final.odb EQUIV_NETLIST=$(ECO_RTL_EQUIV)/in/net.v \
	  $(ROUTER) -exit tools/equiv.tcl > $(ECO_RTL_EQUIV)/netlist.log 2>&1
	sed "s|@LIBS@|$(subst $(space),$(comma) ,$(foreach lib,$(EQUIV_LIBS),'$(lib)'))|" \
	  tools/equiv.yaml > $(ECO_RTL_EQUIV)/job.yaml
	cd $(ECO_RTL_EQUIV) && $(call timed,eco_rtl_equivalence) $(EQUIV_TOOL) --config job.yaml > equiv.log 2>&1 \
	  || { tail -30 equiv.log; exit 1; }
	@grep -h "Verdict" $@
