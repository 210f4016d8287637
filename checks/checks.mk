# Project checks

CHECK_TOOLS ?= tools/checks.mk
-include $(CHECK_TOOLS)
check_tools = $(if $(CHECK_PNR),,$(error $(CHECK_TOOLS) defines no CHECK_PNR))

CHECK_BUILD ?= build/checks
CHECK_DESIGN ?= build/velourite_llx
LAYOUT_DEF ?= $(CHECK_DESIGN)/final/velourite_llx.def
LAYOUT_SPEF ?=
DRAWN_SPEF ?= $(CHECK_DESIGN)/final_drawn.spef
FUNC_SDC ?= constraints/func.sdc
SHIFT_SDC ?= constraints/shift.sdc
CHECK_MODES ?= func shift
CHECK_CORNERS ?= ss ff
FINAL_NETLIST ?= $(CHECK_DESIGN)/final/velourite_llx.v
SYNTH_NETLIST ?= $(CHECK_DESIGN)/synth/velourite_llx.v
SCAN_NETLIST ?= $(FINAL_NETLIST)
XCHECK_NETLIST ?= $(firstword $(wildcard $(FINAL_NETLIST)) $(SYNTH_NETLIST))
CHECK_MACRO_MODELS ?= $(sort $(wildcard macros/*.v))

.PHONY: checks clock-report enable-report drawn-timing cells-report scan-shift xcheck checks-selftest

checks: clock-report enable-report drawn-timing cells-report scan-shift xcheck

# Trunk, insertion, skew and gated share at every mode and corner
clock-report:
	$(check_tools)
	CHECK_PNR="$(CHECK_PNR)" CHECK_BUILD=$(CHECK_BUILD)/clock CHECK_DEF=$(LAYOUT_DEF) \
	  CHECK_SPEF=$(LAYOUT_SPEF) CHECK_SDC_FUNC=$(FUNC_SDC) CHECK_SDC_SHIFT=$(SHIFT_SDC) \
	  CHECK_MODES="$(CHECK_MODES)" CHECK_CORNERS="$(CHECK_CORNERS)" \
	  sh checks/run_corners.sh checks/clock_report.tcl clock_report

# Gating checks at every regional gate enable
enable-report:
	$(check_tools)
	CHECK_PNR="$(CHECK_PNR)" CHECK_BUILD=$(CHECK_BUILD)/enable CHECK_DEF=$(LAYOUT_DEF) \
	  CHECK_SPEF=$(LAYOUT_SPEF) CHECK_SDC_FUNC=$(FUNC_SDC) CHECK_SDC_SHIFT=$(SHIFT_SDC) \
	  CHECK_MODES="$(CHECK_MODES)" CHECK_CORNERS="$(CHECK_CORNERS)" \
	  sh checks/run_corners.sh checks/enable_report.tcl enable_report

# Setup and hold on the router's extraction at the drawn wire width
drawn-timing:
	$(check_tools)
	CHECK_PNR="$(CHECK_PNR)" CHECK_BUILD=$(CHECK_BUILD)/drawn CHECK_DEF=$(LAYOUT_DEF) \
	  CHECK_SPEF=$(DRAWN_SPEF) CHECK_SDC_FUNC=$(FUNC_SDC) CHECK_SDC_SHIFT=$(SHIFT_SDC) \
	  CHECK_MODES="$(CHECK_MODES)" CHECK_CORNERS="$(CHECK_CORNERS)" \
	  sh checks/run_corners.sh checks/drawn_timing.tcl drawn_timing

# Utilization and SLVT share
cells-report:
	$(check_tools)
	mkdir -p $(CHECK_BUILD)/cells
	rm -f $(CHECK_BUILD)/cells/cells_report.txt
	CHECK_DEF=$(LAYOUT_DEF) CHECK_REPORT=$(CHECK_BUILD)/cells/cells_report.txt \
	  $(CHECK_PNR) checks/cells_report.tcl > $(CHECK_BUILD)/cells/cells_report.log 2>&1; \
	  status=$$?; cat $(CHECK_BUILD)/cells/cells_report.txt 2>/dev/null; \
	  grep "^FAIL\|^PASS\|^Error" $(CHECK_BUILD)/cells/cells_report.log; \
	  test $$status -eq 0 && grep -q "^PASS: cells report" $(CHECK_BUILD)/cells/cells_report.log

# Trace the chains, then shift a pattern through all of them
scan-shift:
	$(check_tools)
	mkdir -p $(CHECK_BUILD)/scan
	rm -f $(CHECK_BUILD)/scan/scan_chains.svh
	CHECK_NETLIST=$(SCAN_NETLIST) CHECK_CHAINS=$(CHECK_BUILD)/scan/scan_chains.svh \
	  CHECK_REPORT=$(CHECK_BUILD)/scan/scan_chains.txt \
	  $(CHECK_PNR) checks/scan_chains.tcl > $(CHECK_BUILD)/scan/scan_chains.log 2>&1; \
	  status=$$?; grep "^scan chains\|^chain\|^FAIL\|^PASS\|^Error\|flops are on" $(CHECK_BUILD)/scan/scan_chains.log; \
	  test $$status -eq 0 && grep -q "^PASS: scan chains" $(CHECK_BUILD)/scan/scan_chains.log
	python3 checks/cell_models.py $(SCAN_NETLIST) $(CHECK_BUILD)/scan/cells.v
	printf '%s\n' +incdir+$(CHECK_BUILD)/scan $(CHECK_BUILD)/scan/cells.v $(CHECK_MACRO_MODELS) \
	  $(SCAN_NETLIST) checks/scan_shift_tb.sv > $(CHECK_BUILD)/scan/scan_shift.f
	@echo "scan shift: simulating $(SCAN_NETLIST)"
	$(call check_sim,$(CHECK_BUILD)/scan/scan_shift.f,scan_shift_tb) > $(CHECK_BUILD)/scan/scan_shift.log 2>&1; \
	  status=$$?; grep "^scan shift\|FAIL\|PASS\|rror" $(CHECK_BUILD)/scan/scan_shift.log; \
	  test $$status -eq 0 && grep -q "^PASS: scan shift" $(CHECK_BUILD)/scan/scan_shift.log

# Four-state run through reset
xcheck:
	$(check_tools)
	mkdir -p $(CHECK_BUILD)/xcheck
	python3 checks/cell_models.py $(XCHECK_NETLIST) $(CHECK_BUILD)/xcheck/cells.v
	printf '%s\n' $(CHECK_BUILD)/xcheck/cells.v $(CHECK_MACRO_MODELS) $(XCHECK_NETLIST) \
	  checks/xcheck_tb.sv > $(CHECK_BUILD)/xcheck/xcheck.f
	@echo "xcheck: simulating $(XCHECK_NETLIST)"
	$(call check_sim,$(CHECK_BUILD)/xcheck/xcheck.f,xcheck_tb) > $(CHECK_BUILD)/xcheck/xcheck.log 2>&1; \
	  status=$$?; grep "^xcheck\|FAIL\|PASS\|rror" $(CHECK_BUILD)/xcheck/xcheck.log; \
	  test $$status -eq 0 && grep -q "^PASS: xcheck" $(CHECK_BUILD)/xcheck/xcheck.log

# Each check on its bad input
checks-selftest:
	CHECK_BUILD=$(CHECK_BUILD)/selftest MAKE="$(MAKE)" CHECK_MAKEFILE=checks/checks.mk \
	  CHECK_TOOLS=$(CHECK_TOOLS) sh checks/selftest.sh
