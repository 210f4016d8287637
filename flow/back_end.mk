# Velourite-LLX back end

BUILD_DIR ?= build/velourite_llx
BACK_END_LOGS := $(BUILD_DIR)/logs
BACK_END_SETTINGS := flow/config.tcl flow/open_corners.tcl
BACK_END_CORNERS := slow fast
BACK_END_MODES := func shift

include tools/back_end_tools.mk

# Extraction in OpenROAD from a DEF: $(1) DEF, $(2) SPEF, $(3) log
run_extraction = EXTRACT_DEF=$(1) EXTRACT_SPEF=$(2) taskset -c $(BACK_END_CPUS) openroad -no_init -no_splash -exit -threads $(TOOL_THREADS) -log $(3) flow/extract.tcl > /dev/null 2>&1

.PHONY: cts global_route detail_route eco eco_shift final views clock_reports handoff_sdc handoff_sdc_check handoff_sdc_selftest back_end_clean

cts: $(BUILD_DIR)/cts.odb
global_route: $(BUILD_DIR)/global_route.odb
detail_route: $(BUILD_DIR)/detail_route.odb
eco: $(BUILD_DIR)/eco.odb
eco_shift: $(BUILD_DIR)/eco_shift.odb
final: $(BUILD_DIR)/final.gds $(BUILD_DIR)/final/velourite_llx.def $(BUILD_DIR)/final/velourite_llx.gds $(BUILD_DIR)/final/velourite_llx.v
views: $(BUILD_DIR)/velourite_llx.lef $(foreach corner,$(BACK_END_CORNERS),$(BUILD_DIR)/velourite_llx_$(corner).lib)
clock_reports: $(foreach corner,$(BACK_END_CORNERS),$(foreach mode,$(BACK_END_MODES),$(BUILD_DIR)/reports/enable_$(mode)_$(corner).rpt))

# Clock trunk, regional trees and repair behind them
$(BUILD_DIR)/cts.odb: $(BUILD_DIR)/placed.odb flow/cts.tcl $(FUNC_SDC) $(BACK_END_SETTINGS)
	@mkdir -p $(BACK_END_LOGS)
	$(call run_back_end,flow/cts.tcl,$(BACK_END_LOGS)/cts.log)
	@grep -E "^(cts|clocks):|^(tns|wns|worst slack)" $(BACK_END_LOGS)/cts.log

# Routing stages, each from the database of the one before
$(BUILD_DIR)/global_route.odb: $(BUILD_DIR)/cts.odb flow/global_route.tcl $(BACK_END_SETTINGS)
	$(call run_back_end,flow/global_route.tcl,$(BACK_END_LOGS)/global_route.log)
	@grep -E "^(global route|clocks):|^(tns|wns|worst slack)|GRT-9010|GRT-0018" $(BACK_END_LOGS)/global_route.log

$(BUILD_DIR)/detail_route.odb: $(BUILD_DIR)/global_route.odb flow/detail_route.tcl $(BACK_END_SETTINGS)
	$(call run_back_end,flow/detail_route.tcl,$(BACK_END_LOGS)/detail_route.log)
	@grep -E "^(detail route|clocks):|^(tns|wns|worst slack)" $(BACK_END_LOGS)/detail_route.log

# Parasitics of a routed stage as sign-off extracts them, from its DEF
$(BUILD_DIR)/%_def.spef: $(BUILD_DIR)/%.odb flow/extract.tcl flow/config.tcl
	$(call run_extraction,$(BUILD_DIR)/$*.def,$@,$(BACK_END_LOGS)/extract_$*.log)
	@grep -E "^extract: .* to " $(BACK_END_LOGS)/extract_$*.log

$(BUILD_DIR)/eco.odb: $(BUILD_DIR)/detail_route.odb $(BUILD_DIR)/detail_route_def.spef flow/eco.tcl $(FUNC_SDC) $(BACK_END_SETTINGS)
	$(call run_back_end,flow/eco.tcl,$(BACK_END_LOGS)/eco.log)
	@grep -E "^(eco|clocks):" $(BACK_END_LOGS)/eco.log

$(BUILD_DIR)/eco_shift.odb: $(BUILD_DIR)/eco.odb $(BUILD_DIR)/eco_def.spef flow/eco_shift.tcl constraints/shift.sdc $(BACK_END_SETTINGS)
	$(call run_back_end,flow/eco_shift.tcl,$(BACK_END_LOGS)/eco_shift.log)
	@grep -E "^(eco shift|clocks):" $(BACK_END_LOGS)/eco_shift.log

# Fill, checks, database, DEF, netlist, SPEF and GDS
# The hand-off SPEF is the sign-off extraction of the final DEF, and every
# later session times on it.
$(BUILD_DIR)/final.gds: $(BUILD_DIR)/eco_shift.odb flow/finish.tcl flow/merge_gds.py flow/extract.tcl $(BACK_END_SETTINGS)
	$(call run_back_end,flow/finish.tcl,$(BACK_END_LOGS)/finish.log)
	@grep -E "^(finish|merge|clocks):|^(tns|wns|worst slack)" $(BACK_END_LOGS)/finish.log
	$(call run_extraction,$(BUILD_DIR)/final.def,$(BUILD_DIR)/final.spef,$(BACK_END_LOGS)/extract_final.log)
	@grep -E "^extract: .* to " $(BACK_END_LOGS)/extract_final.log

# Copies under the names that the sign-off configuration reads
$(BUILD_DIR)/final/velourite_llx.%: $(BUILD_DIR)/final.gds
	@mkdir -p $(BUILD_DIR)/final
	cp $(BUILD_DIR)/final.$* $@

# Views for the chip top, one corner a session
$(BUILD_DIR)/velourite_llx_%.lib: $(BUILD_DIR)/final.gds flow/abstract.tcl $(BACK_END_SETTINGS)
	$(call run_back_end,flow/abstract.tcl,$(BACK_END_LOGS)/abstract_$*.log,CORNERS=$*)
	@grep -E "^abstract:" $(BACK_END_LOGS)/abstract_$*.log

$(BUILD_DIR)/velourite_llx.lef: $(BUILD_DIR)/velourite_llx_slow.lib

# Trunk and enable reports, one corner and mode a session
$(BUILD_DIR)/reports/enable_%.rpt: $(BUILD_DIR)/final.gds flow/clock_report.tcl $(BACK_END_SETTINGS)
	$(call run_back_end,flow/clock_report.tcl,$(BACK_END_LOGS)/clock_report_$*.log,MODE=$(word 1,$(subst _, ,$*)) CORNERS=$(word 2,$(subst _, ,$*)))
	@grep -E "^(clock report|clocks):" $(BACK_END_LOGS)/clock_report_$*.log

# Stand-alone constraints of each mode and corner for the hand-off
HANDOFF_SDC_DIR := $(BUILD_DIR)/handoff_sdc
RETIME_DIR := $(BUILD_DIR)/retime
RETIME_CASES := $(foreach mode,$(BACK_END_MODES),$(foreach corner,$(BACK_END_CORNERS),$(mode)_$(corner)))
HANDOFF_SDC_FILES := $(foreach case,$(RETIME_CASES),$(HANDOFF_SDC_DIR)/velourite_llx_$(case).sdc)

handoff_sdc: $(HANDOFF_SDC_FILES)

$(HANDOFF_SDC_DIR)/velourite_llx_%.sdc: $(BUILD_DIR)/final.gds flow/handoff_sdc.tcl $(FUNC_SDC) $(SHIFT_SDC) $(BACK_END_SETTINGS)
	@mkdir -p $(HANDOFF_SDC_DIR)
	$(call run_back_end,flow/handoff_sdc.tcl,$(BACK_END_LOGS)/handoff_sdc_$*.log,MODE=$(word 1,$(subst _, ,$*)) CORNERS=$(word 2,$(subst _, ,$*)) HANDOFF_SDC=$@)
	@grep -E "^handoff sdc:" $(BACK_END_LOGS)/handoff_sdc_$*.log

MODE_SDC_func = $(FUNC_SDC)
MODE_SDC_shift = $(SHIFT_SDC)

# Slack tables of the routed layout, one mode and corner a session:
# flow_MODE_CORNER under the flow's constraints, handoff_MODE_CORNER under the copy
$(RETIME_DIR)/flow_%.txt: $(BUILD_DIR)/final.gds flow/retime.tcl $(BACK_END_SETTINGS)
	@mkdir -p $(RETIME_DIR)
	$(call run_back_end,flow/retime.tcl,$(BACK_END_LOGS)/retime_flow_$*.log,CORNERS=$(word 2,$(subst _, ,$*)) RETIME_SDC=$(MODE_SDC_$(word 1,$(subst _, ,$*))) RETIME_TABLE=$@)
	@grep -E "^retime:" $(BACK_END_LOGS)/retime_flow_$*.log

$(RETIME_DIR)/handoff_%.txt: $(BUILD_DIR)/final.gds flow/retime.tcl $(HANDOFF_SDC_DIR)/velourite_llx_%.sdc $(BACK_END_SETTINGS)
	@mkdir -p $(RETIME_DIR)
	$(call run_back_end,flow/retime.tcl,$(BACK_END_LOGS)/retime_handoff_$*.log,CORNERS=$(word 2,$(subst _, ,$*)) RETIME_SDC=$(HANDOFF_SDC_DIR)/velourite_llx_$*.sdc RETIME_TABLE=$@)
	@grep -E "^retime:" $(BACK_END_LOGS)/retime_handoff_$*.log

# Hold each hand-off copy to the flow's constraints, slack by slack
handoff_sdc_check: $(foreach case,$(RETIME_CASES),$(RETIME_DIR)/flow_$(case).txt $(RETIME_DIR)/handoff_$(case).txt)
	@status=0; for case in $(RETIME_CASES); do \
	  python3 scripts/compare_retime.py "hand-off sdc $$case" $(RETIME_DIR)/flow_$$case.txt $(RETIME_DIR)/handoff_$$case.txt || status=1; \
	done; exit $$status

# Show the comparison failing on a copy whose east input budget is cut
handoff_sdc_selftest: $(RETIME_DIR)/flow_func_slow.txt $(HANDOFF_SDC_DIR)/velourite_llx_func_slow.sdc
	sed 's/-max 400 \$$east_inputs/-max 398 $$east_inputs/' $(HANDOFF_SDC_DIR)/velourite_llx_func_slow.sdc > $(RETIME_DIR)/bad_func.sdc
	! cmp -s $(RETIME_DIR)/bad_func.sdc $(HANDOFF_SDC_DIR)/velourite_llx_func_slow.sdc
	$(call run_back_end,flow/retime.tcl,$(BACK_END_LOGS)/retime_bad_func_slow.log,CORNERS=slow RETIME_SDC=$(RETIME_DIR)/bad_func.sdc RETIME_TABLE=$(RETIME_DIR)/bad_func_slow.txt)
	! python3 scripts/compare_retime.py "hand-off sdc self-test" $(RETIME_DIR)/flow_func_slow.txt $(RETIME_DIR)/bad_func_slow.txt
	@echo "hand-off sdc self-test: failed as expected on an east input budget cut by 2 ps"

back_end_clean:
	rm -f $(foreach stage,cts global_route detail_route eco eco_shift final,$(BUILD_DIR)/$(stage).odb $(BUILD_DIR)/$(stage).def)
	rm -f $(BUILD_DIR)/*.spef $(BUILD_DIR)/final.v $(BUILD_DIR)/final.gds $(BUILD_DIR)/velourite_llx*.lib $(BUILD_DIR)/velourite_llx.lef
	rm -rf $(BUILD_DIR)/final
