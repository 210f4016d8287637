# Velourite-LLX

SHELL := /bin/bash
CONFIG := signoff/velourite_llx.toml
CI_DIR := build/ci

.PHONY: all
all: place

include flow/flow.mk
-include tools/equivalence.mk
-include flow/back_end.mk
-include checks/checks.mk
-include model/model.mk

.PHONY: design-json lint function ci signoff handoff flow-gate-selftest

# Regenerate design.json from the file lists
design-json:
	python3 scripts/design_json.py

# Lint the RTL
lint:
	verilator --lint-only -Wall -Wno-fatal -Irtl $(FLOW_RTL) macros/*.v tb/cells/*.v --top-module velourite_llx

# Bench, design and lock, as sign-off judges them
function:
	signoff run $(CONFIG) --only lock,design,bench --out $(CI_DIR)/function

# Every landing: lock, design, bench, the flow as far as it goes, early
# sign-off on the placed layout and the floorplan targets
ci:
	signoff lock
	python3 scripts/design_json.py --check
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out $(CI_DIR)/function
	$(MAKE) place
	signoff run $(CONFIG) --early $(BUILD_DIR)/placed.def --out $(CI_DIR)/early
	$(MAKE) check_floorplan check_floorplan_selftest
	$(MAKE) final
	$(MAKE) equivalence
	python3 scripts/flow_gate.py $(BUILD_DIR)/logs/finish.log signoff/pending
	$(MAKE) flow-gate-selftest checks-selftest
	$(MAKE) checks

# Show the flow gate failing on bad logs
flow-gate-selftest:
	! python3 scripts/flow_gate.py tests/cases/flow_gate/violations.log tests/cases/flow_gate/empty_pending
	! python3 scripts/flow_gate.py tests/cases/flow_gate/truncated.log tests/cases/flow_gate/empty_pending
	@echo "flow gate self-test: 2 passed, 0 failed"

# Whole sign-off from a clean checkout, with the project's own checks
signoff: final views
	signoff run $(CONFIG) --out build/signoff/velourite_llx
	$(MAKE) checks

# Hand-off views: GDS, LEF, Liberty, netlist, SPEF and the SDC of both modes
handoff: final views
	@mkdir -p build/handoff
	cp $(BUILD_DIR)/final/velourite_llx.gds $(BUILD_DIR)/velourite_llx.lef $(BUILD_DIR)/velourite_llx_*.lib build/handoff/
	cp $(BUILD_DIR)/final.v build/handoff/velourite_llx.v
	cp $(BUILD_DIR)/final.spef build/handoff/velourite_llx.spef
	cp constraints/func.sdc constraints/shift.sdc build/handoff/
	@ls build/handoff
