# Velourite-LLX back end

BUILD_DIR ?= build/velourite_llx
BACK_END_LOGS := $(BUILD_DIR)/logs
BACK_END_SETTINGS := flow/config.tcl flow/open_corners.tcl
BACK_END_CORNERS := slow fast
BACK_END_MODES := func shift

include tools/back_end_tools.mk

.PHONY: cts global_route detail_route eco eco_shift final views clock_reports back_end_clean

cts: $(BUILD_DIR)/cts.odb
global_route: $(BUILD_DIR)/global_route.odb
detail_route: $(BUILD_DIR)/detail_route.odb
eco: $(BUILD_DIR)/eco.odb
eco_shift: $(BUILD_DIR)/eco_shift.odb
final: $(BUILD_DIR)/final.gds $(BUILD_DIR)/final/velourite_llx.def $(BUILD_DIR)/final/velourite_llx.gds $(BUILD_DIR)/final/velourite_llx.v
views: $(BUILD_DIR)/velourite_llx.lef $(foreach corner,$(BACK_END_CORNERS),$(BUILD_DIR)/velourite_llx_$(corner).lib)
clock_reports: $(foreach corner,$(BACK_END_CORNERS),$(foreach mode,$(BACK_END_MODES),$(BUILD_DIR)/reports/enable_$(mode)_$(corner).rpt))

# Clock trunk, regional trees and repair behind them
$(BUILD_DIR)/cts.odb: $(BUILD_DIR)/placed.odb flow/cts.tcl constraints/func.sdc $(BACK_END_SETTINGS)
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

$(BUILD_DIR)/eco.odb: $(BUILD_DIR)/detail_route.odb flow/eco.tcl constraints/func.sdc $(BACK_END_SETTINGS)
	$(call run_back_end,flow/eco.tcl,$(BACK_END_LOGS)/eco.log)
	@grep -E "^(eco|clocks):" $(BACK_END_LOGS)/eco.log

$(BUILD_DIR)/eco_shift.odb: $(BUILD_DIR)/eco.odb flow/eco_shift.tcl constraints/shift.sdc $(BACK_END_SETTINGS)
	$(call run_back_end,flow/eco_shift.tcl,$(BACK_END_LOGS)/eco_shift.log)
	@grep -E "^(eco shift|clocks):" $(BACK_END_LOGS)/eco_shift.log

# Fill, checks, database, DEF, netlist, SPEF and GDS
$(BUILD_DIR)/final.gds: $(BUILD_DIR)/eco_shift.odb flow/finish.tcl flow/merge_gds.py $(BACK_END_SETTINGS)
	$(call run_back_end,flow/finish.tcl,$(BACK_END_LOGS)/finish.log)
	@grep -E "^(finish|merge|clocks):|^(tns|wns|worst slack)" $(BACK_END_LOGS)/finish.log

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

back_end_clean:
	rm -f $(foreach stage,cts global_route detail_route eco eco_shift final,$(BUILD_DIR)/$(stage).odb $(BUILD_DIR)/$(stage).def)
	rm -f $(BUILD_DIR)/*.spef $(BUILD_DIR)/final.v $(BUILD_DIR)/final.gds $(BUILD_DIR)/velourite_llx*.lib $(BUILD_DIR)/velourite_llx.lef
	rm -rf $(BUILD_DIR)/final
