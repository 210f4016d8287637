# Velourite-LLX release 1.2: a metal-only ECO on release 1.1's routed layout

# Release 1.1's layout, as the flow builds it, and the ECO's own folder
ECO_BASE_DIR ?= $(BUILD_DIR)
ECO_DIR ?= build/velourite_llx_1_2

# Release 1.2's RTL: a copy of rtl/ with the change applied
RTL_1_2_DIR := build/rtl_1_2
RTL_1_2 := $(RTL_1_2_DIR)/rtl/llx_pkg.sv $(filter-out $(RTL_1_2_DIR)/rtl/llx_pkg.sv,$(patsubst rtl/%,$(RTL_1_2_DIR)/rtl/%,$(FLOW_RTL)))

.PHONY: rtl_1_2 synth_1_2

rtl_1_2: $(RTL_1_2_DIR)/patched

$(RTL_1_2_DIR)/patched: $(FLOW_RTL) eco/clear_counters.patch
	rm -rf $(RTL_1_2_DIR)
	mkdir -p $(RTL_1_2_DIR)
	cp -r rtl $(RTL_1_2_DIR)/rtl
	patch -p1 -s -d $(RTL_1_2_DIR) < eco/clear_counters.patch
	@echo "rtl 1.2: rtl/ with eco/clear_counters.patch in $(RTL_1_2_DIR)/rtl"
	touch $@

# Release 1.2's RTL synthesized as release 1.1's was: the reference of the
# ECO's equivalence and sign-off's files.synth
synth_1_2: $(ECO_DIR)/synth/velourite_llx.v

$(ECO_DIR)/synth/velourite_llx.v: $(RTL_1_2_DIR)/patched constraints/func.sdc tools/synth.tcl
	@mkdir -p $(ECO_DIR)/synth
	@echo "synthesis: release 1.2, $(words $(RTL_1_2)) RTL files"
	RTL_DIR=$(RTL_1_2_DIR)/rtl $(call run_synthesis,$(ECO_DIR)/synth,constraints/func.sdc)
	@grep -E "FLOW-040|^area" $(ECO_DIR)/synth/synth.log

# The metal-only ECO: patch on spare gates, route the changed nets alone,
# then check and write the layout, netlist and both extractions
ECO_LOGS := $(ECO_DIR)/logs
ECO_SCRIPTS := flow/eco_patch.py flow/eco_metal.tcl flow/eco_route.tcl flow/eco_splice.py flow/eco_finish.tcl
ECO_ENV = ECO_BASE_DIR=$(ECO_BASE_DIR) ECO_DIR=$(ECO_DIR)

.PHONY: eco_metal eco_final eco_equivalence eco_equivalence_selftest

eco_metal: $(ECO_DIR)/final.gds
eco_final: $(ECO_DIR)/final.gds $(ECO_DIR)/final/velourite_llx.def $(ECO_DIR)/final/velourite_llx.gds $(ECO_DIR)/final/velourite_llx.v

$(ECO_DIR)/final.gds: $(ECO_BASE_DIR)/final.gds $(RTL_1_2_DIR)/patched $(ECO_SCRIPTS) $(BACK_END_SETTINGS)
	@mkdir -p $(ECO_LOGS) $(ECO_DIR)/reports
	python3 flow/eco_patch.py --netlist $(ECO_BASE_DIR)/final.v --def $(ECO_BASE_DIR)/final.def \
	  --lib-dir $(FLOW_HOME)/platforms/asap7/lib/NLDM \
	  --old-package rtl/llx_pkg.sv --new-package $(RTL_1_2_DIR)/rtl/llx_pkg.sv \
	  --plan $(ECO_DIR)/eco_plan.tcl --report $(ECO_DIR)/reports/eco_patch.txt > $(ECO_LOGS)/eco_patch.log
	@grep -E "spare gates|check:" $(ECO_LOGS)/eco_patch.log
	$(call run_back_end,flow/eco_metal.tcl,$(ECO_LOGS)/eco_metal.log,$(ECO_ENV))
	@grep -E "^eco metal: .*(reroute|up to)" $(ECO_LOGS)/eco_metal.log
	$(call run_back_end,flow/eco_route.tcl,$(ECO_LOGS)/eco_route.log,$(ECO_ENV))
	@grep -E "^eco route:" $(ECO_LOGS)/eco_route.log
	python3 flow/eco_splice.py $(ECO_DIR)/eco_patched.def $(ECO_DIR)/eco_routed_scratch.def $(ECO_DIR)/eco_nets.txt $(ECO_DIR)/eco_routed.def
	$(call run_back_end,flow/eco_finish.tcl,$(ECO_LOGS)/eco_finish.log,$(ECO_ENV))
	@grep -E "^eco finish:" $(ECO_LOGS)/eco_finish.log
	@grep -q "^eco finish: 0 router violations" $(ECO_LOGS)/eco_finish.log && grep -q "^eco finish: 0 antenna violations" $(ECO_LOGS)/eco_finish.log \
	  || { echo "eco: the patched layout has router or antenna violations"; rm -f $@; exit 1; }
	$(call run_extraction,$(ECO_DIR)/final.def,$(ECO_DIR)/final.spef,$(ECO_LOGS)/extract_final.log)
	@grep -E "^extract: .* to " $(ECO_LOGS)/extract_final.log

$(ECO_DIR)/final/velourite_llx.%: $(ECO_DIR)/final.gds
	@mkdir -p $(ECO_DIR)/final
	cp $(ECO_DIR)/final.$* $@

# Equivalence of the ECO's netlist to release 1.2's RTL, in two steps: the
# resynthesized netlist against the RTL, with that synthesis's hints, then the
# ECO's netlist against the resynthesized one, register by register. A single
# run of the ECO's netlist against the RTL found no relation between the
# registers within 1,500 s, since the hints of either synthesis fit only its
# own netlist.
eco_equivalence: $(ECO_DIR)/final.gds $(ECO_DIR)/synth/velourite_llx.v
	$(MAKE) equivalence BUILD_DIR=$(ECO_DIR) FLOW_RTL="$(RTL_1_2)" \
	  EQUIVALENCE_NETLIST=$(ECO_DIR)/synth/velourite_llx.v EQUIVALENCE_DIR=$(ECO_DIR)/equivalence_synth
	$(MAKE) equivalence_paired BUILD_DIR=$(ECO_DIR) \
	  EQUIVALENCE_GOLDEN=$(ECO_DIR)/synth/velourite_llx.v EQUIVALENCE_NETLIST=$(ECO_DIR)/final.v

# The project's checks, the stand-alone SDC and the hand-off on the ECO's
# layout, by the same rules as release 1.1's, with its final files kept
ECO_MAKE = $(MAKE) BUILD_DIR=$(ECO_DIR) CHECK_DESIGN=$(ECO_DIR) -o $(ECO_DIR)/final.gds
ECO_HANDOFF_DIR := build/handoff_1_2

.PHONY: eco_checks eco_handoff_sdc_check eco_handoff eco_image

eco_checks: eco_final
	$(ECO_MAKE) checks

eco_handoff_sdc_check: eco_final
	$(ECO_MAKE) -j 4 handoff_sdc_check TOOL_THREADS=2

eco_handoff: eco_final
	$(ECO_MAKE) handoff HANDOFF_DIR=$(ECO_HANDOFF_DIR)

# Picture of the rerouted nets over the control region
eco_image: $(RUNS_DIR)/velourite_llx_1_2_eco.png

$(RUNS_DIR)/velourite_llx_1_2_eco.png: $(ECO_DIR)/final.gds flow/eco_image.py
	klayout -zz -rd def_file=$(ECO_DIR)/final.def -rd nets_file=$(ECO_DIR)/eco_nets.txt \
	  -rd out_file=$@ -r flow/eco_image.py

# Show the paired check failing on release 1.1's netlist, which lacks the
# change, against release 1.2's synthesis
eco_equivalence_selftest: $(ECO_DIR)/synth/velourite_llx.v
	@mkdir -p $(ECO_LOGS)
	-$(MAKE) equivalence_paired BUILD_DIR=$(ECO_DIR) EQUIVALENCE_PAIRED_DIR=$(ECO_DIR)/equivalence_selftest \
	  EQUIVALENCE_GOLDEN=$(ECO_DIR)/synth/velourite_llx.v EQUIVALENCE_NETLIST=$(ECO_BASE_DIR)/final.v \
	  > $(ECO_LOGS)/equivalence_selftest.log 2>&1
	@grep -q "^equivalence: FAIL, NOT-EQUIVALENT" $(ECO_LOGS)/equivalence_selftest.log \
	  || { tail -5 $(ECO_LOGS)/equivalence_selftest.log; echo "equivalence self-test: FAIL, release 1.1's netlist was not found different"; exit 1; }
	@$(call equivalence_first_difference,$(ECO_DIR)/equivalence_selftest)
	@echo "equivalence self-test: release 1.1's netlist differs from release 1.2's synthesis, as it must"
