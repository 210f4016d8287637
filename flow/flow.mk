# Velourite-LLX layout flow

BUILD_DIR ?= build/velourite_llx
RUNS_DIR ?= runs
FLOW_RTL := rtl/llx_pkg.sv $(filter-out rtl/llx_pkg.sv,$(wildcard rtl/*.sv))
FLOW_SETTINGS := flow/config.tcl flow/open.tcl
FLOW_LOGS := $(BUILD_DIR)/logs
FUNC_SDC ?= constraints/func.sdc
SHIFT_SDC ?= constraints/shift.sdc

include tools/tools.mk

.PHONY: synth floorplan power scan global_place spares place images routed_images early check_floorplan check_floorplan_selftest flow_clean

synth: $(BUILD_DIR)/synth/velourite_llx.v
floorplan: $(BUILD_DIR)/floorplan.odb
power: $(BUILD_DIR)/power.odb
scan: $(BUILD_DIR)/scan_swap.odb
global_place: $(BUILD_DIR)/global_place.odb
spares: $(BUILD_DIR)/spares.odb
place: $(BUILD_DIR)/placed.odb

# Synthesis
$(BUILD_DIR)/synth/velourite_llx.v: $(FLOW_RTL) constraints/func.sdc tools/synth.tcl
	@mkdir -p $(BUILD_DIR)/synth
	@echo "synthesis: $(words $(FLOW_RTL)) RTL files"
	$(call run_synthesis,$(BUILD_DIR)/synth,constraints/func.sdc)
	@grep -E "FLOW-040|^area" $(BUILD_DIR)/synth/synth.log

# Layout stages, each from the database of the one before
$(BUILD_DIR)/floorplan.odb: $(BUILD_DIR)/synth/velourite_llx.v flow/floorplan.tcl $(FUNC_SDC) $(FLOW_SETTINGS)
	@mkdir -p $(FLOW_LOGS)
	$(call run_layout,flow/floorplan.tcl,$(FLOW_LOGS)/floorplan.log)
	@grep -E "^floorplan:" $(FLOW_LOGS)/floorplan.log

$(BUILD_DIR)/power.odb: $(BUILD_DIR)/floorplan.odb flow/power.tcl $(FLOW_SETTINGS)
	$(call run_layout,flow/power.tcl,$(FLOW_LOGS)/power.log)
	@grep -E "PSM-0040|PSM-9098" $(FLOW_LOGS)/power.log

$(BUILD_DIR)/scan_swap.odb: $(BUILD_DIR)/power.odb flow/scan_swap.tcl $(FLOW_SETTINGS)
	$(call run_layout,flow/scan_swap.tcl,$(FLOW_LOGS)/scan_swap.log)
	@grep -E "^scan swap:" $(FLOW_LOGS)/scan_swap.log

$(BUILD_DIR)/global_place.odb: $(BUILD_DIR)/scan_swap.odb flow/global_place.tcl flow/scan_stitch.tcl $(FLOW_SETTINGS)
	$(call run_layout,flow/global_place.tcl,$(FLOW_LOGS)/global_place.log)
	@grep -E "^scan stitch: .*(domain, [0-9]+ flops$$|chains)" $(FLOW_LOGS)/global_place.log

$(BUILD_DIR)/spares.odb: $(BUILD_DIR)/global_place.odb flow/spares.tcl $(FLOW_SETTINGS)
	$(call run_layout,flow/spares.tcl,$(FLOW_LOGS)/spares.log)
	@grep -E "^spares:" $(FLOW_LOGS)/spares.log

$(BUILD_DIR)/placed.odb: $(BUILD_DIR)/spares.odb flow/detail_place.tcl $(FLOW_SETTINGS)
	$(call run_layout,flow/detail_place.tcl,$(FLOW_LOGS)/detail_place.log)
	@grep -E "^(Design area|tns|wns|placed:)" $(FLOW_LOGS)/detail_place.log

# Pictures of the placed layout
images: $(RUNS_DIR)/velourite_llx_placed.png $(RUNS_DIR)/velourite_llx_congestion.png

$(RUNS_DIR)/velourite_llx_placed.png $(RUNS_DIR)/velourite_llx_congestion.png: $(BUILD_DIR)/placed.odb flow/images.tcl
	BUILD_DIR=$(BUILD_DIR) RUNS_DIR=$(RUNS_DIR) QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit -threads $(TOOL_THREADS) -log $(FLOW_LOGS)/images.log flow/images.tcl > /dev/null 2>&1
	@grep -E "^images:" $(FLOW_LOGS)/images.log

# Pictures of the routed layout
routed_images: $(RUNS_DIR)/velourite_llx_routed.png

$(RUNS_DIR)/velourite_llx_routed.png $(RUNS_DIR)/velourite_llx_clock.png: $(BUILD_DIR)/final.gds flow/images_routed.tcl
	BUILD_DIR=$(BUILD_DIR) RUNS_DIR=$(RUNS_DIR) QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit -threads $(TOOL_THREADS) -log $(FLOW_LOGS)/images_routed.log flow/images_routed.tcl > /dev/null 2>&1
	@grep -E "^images:" $(FLOW_LOGS)/images_routed.log

# Early sign-off of constraints and taps on the placed layout
early: $(BUILD_DIR)/placed.odb
	signoff run signoff/velourite_llx.toml --early $(BUILD_DIR)/placed.def

# Floorplan and scan targets
check_floorplan: $(BUILD_DIR)/placed.odb
	python3 flow/check_floorplan.py $(BUILD_DIR)/placed.def

# Show the floorplan check failing on a bad input: chain 3's scan_out gate
# loses its scan_mode input
check_floorplan_selftest: $(BUILD_DIR)/placed.odb
	sed 's/( u_scan_out_gate_3 B )//' $(BUILD_DIR)/placed.def > $(BUILD_DIR)/placed_bad_gate.def
	! python3 flow/check_floorplan.py $(BUILD_DIR)/placed_bad_gate.def > $(BUILD_DIR)/check_floorplan_selftest.log
	grep -q "FAIL chain 3 runs from scan_in to scan_out" $(BUILD_DIR)/check_floorplan_selftest.log
	@echo "check_floorplan self-test: failed as expected on chain 3"

flow_clean:
	rm -rf $(BUILD_DIR)/*.odb $(BUILD_DIR)/*.def $(FLOW_LOGS)
