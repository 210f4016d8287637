# Velourite-LLX

SHELL := /bin/bash
CONFIG := signoff/velourite_llx.toml
CI_DIR := build/ci

.PHONY: all
all: place

include flow/flow.mk
-include flow/back_end.mk
-include checks/checks.mk
-include model/model.mk

.PHONY: design-json lint function ci signoff handoff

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
	signoff run $(CONFIG) --only lock,design,bench,mutants -j 4 --out $(CI_DIR)/function
	$(MAKE) place
	signoff run $(CONFIG) --early $(BUILD_DIR)/placed.def --out $(CI_DIR)/early
	$(MAKE) check_floorplan

# Whole sign-off from a clean checkout
signoff: place
	signoff run $(CONFIG) --out build/signoff/velourite_llx
