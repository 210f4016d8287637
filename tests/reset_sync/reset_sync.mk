# Release timing test of llx_reset_sync

RESET_SYNC_TOOLS ?= tools/checks.mk
include $(RESET_SYNC_TOOLS)
reset_sync_tools = $(if $(bench_sim),,$(error $(RESET_SYNC_TOOLS) defines no bench_sim))

# The test runs on release 1.2's RTL, which make rtl_1_2 writes. Set RTL_DIR
# to run it on another copy of the RTL (build/rtl_1_3/rtl, for example).
RESET_SYNC_RTL ?= build/rtl_1_2/rtl
RTL_DIR ?= $(RESET_SYNC_RTL)
RESET_SYNC_DIR ?= build/reset_sync
RESET_SYNC_SEED ?= 1
RESET_SYNC_SECONDS ?= 300
RESET_SYNC_TB := tests/reset_sync/reset_sync_tb.sv
RESET_SYNC_PATCH := tests/reset_sync/stage_bypass.patch
RESET_SYNC_CELLS := $(sort $(wildcard tb/cells/*.v))
RESET_SYNC_NAME := $(notdir $(patsubst %/rtl,%,$(RTL_DIR)))
RESET_SYNC_MUTANT := $(RESET_SYNC_DIR)/mutant

# Write the file list of an RTL folder
# $(call reset_sync_list,RTL_FOLDER,NAME)
reset_sync_list = printf '%s\n' $(RESET_SYNC_CELLS) $(1)/llx_reset_sync.sv $(RESET_SYNC_TB) > $(RESET_SYNC_DIR)/$(2).f

# Run the test on a file list into its log, stopping a hung simulator
# $(call reset_sync_sim,NAME)
reset_sync_sim = timeout $(RESET_SYNC_SECONDS) \
  $(call bench_sim,$(RESET_SYNC_DIR)/$(1).f,reset_sync_tb,$(RESET_SYNC_SEED),+seed=$(RESET_SYNC_SEED)) \
  < /dev/null > $(RESET_SYNC_DIR)/$(1).log 2>&1

# Print the progress, the first errors and the verdict of a log
# $(call reset_sync_report,NAME)
reset_sync_report = \
  grep "^reset_sync: " $(RESET_SYNC_DIR)/$(1).log | grep -v "^reset_sync: PASS\|^reset_sync: FAIL" | sed "s/^/  /"; \
  grep -m 6 -i "error" $(RESET_SYNC_DIR)/$(1).log | sed "s/^/  /"; \
  grep "^reset_sync: PASS\|^reset_sync: FAIL" $(RESET_SYNC_DIR)/$(1).log | sed "s/^/  /"

reset_sync_need_rtl = test -f $(RTL_DIR)/llx_reset_sync.sv \
  || { echo "reset_sync: no llx_reset_sync.sv in $(RTL_DIR), run make rtl_1_2 or set RTL_DIR"; exit 1; }

.PHONY: reset_sync reset_sync_selftest

reset_sync:
	$(reset_sync_tools)
	@$(reset_sync_need_rtl)
	@mkdir -p $(RESET_SYNC_DIR)
	@$(call reset_sync_list,$(RTL_DIR),$(RESET_SYNC_NAME))
	@echo "reset_sync: llx_reset_sync from $(RTL_DIR), log in $(RESET_SYNC_DIR)/$(RESET_SYNC_NAME).log"
	@$(call reset_sync_sim,$(RESET_SYNC_NAME)); status=$$?; \
	$(call reset_sync_report,$(RESET_SYNC_NAME)); \
	if test $$status -eq 0 && grep -q "^reset_sync: PASS" $(RESET_SYNC_DIR)/$(RESET_SYNC_NAME).log \
	  && ! grep -q "^reset_sync: FAIL" $(RESET_SYNC_DIR)/$(RESET_SYNC_NAME).log; then \
	  echo "reset_sync: passed on $(RTL_DIR)"; \
	else \
	  echo "reset_sync: failed on $(RTL_DIR) with exit status $$status"; exit 1; \
	fi

# Run the test on a copy of the RTL with the mutant, in which the first stage
# is bypassed. Only the test's own report of a release at the first rising
# edge counts as the mutant caught, so a build error, a crash or a time-out
# fails the self-test.
reset_sync_selftest:
	$(reset_sync_tools)
	@$(reset_sync_need_rtl)
	rm -rf $(RESET_SYNC_MUTANT)
	mkdir -p $(RESET_SYNC_MUTANT)
	cp $(RTL_DIR)/llx_reset_sync.sv $(RESET_SYNC_MUTANT)
	patch -p1 -s -F0 -d $(RESET_SYNC_MUTANT) < $(RESET_SYNC_PATCH)
	@$(call reset_sync_list,$(RESET_SYNC_MUTANT),mutant)
	@echo "reset_sync self-test: llx_reset_sync from $(RESET_SYNC_MUTANT), log in $(RESET_SYNC_DIR)/mutant.log"
	@! $(call reset_sync_sim,mutant) \
	  || { $(call reset_sync_report,mutant); echo "reset_sync self-test: FAIL, the mutant passed"; exit 1; }
	@$(call reset_sync_report,mutant)
	@grep -q "^reset_sync: FAIL, [0-9]* of [0-9]* checks failed" $(RESET_SYNC_DIR)/mutant.log \
	  && grep -q "reset_sync: sync_rst_n rose at the first rising edge (.*) after the release at .*, expected the second" $(RESET_SYNC_DIR)/mutant.log \
	  || { echo "reset_sync self-test: FAIL, the mutant failed without the release checks catching it"; exit 1; }
	@echo "reset_sync self-test: the mutant fails the test, as it must"
