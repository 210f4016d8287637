# Counter clear test of llx_ctrl

CTRL_CLEAR_TOOLS ?= tools/checks.mk
include $(CTRL_CLEAR_TOOLS)
ctrl_clear_tools = $(if $(bench_sim),,$(error $(CTRL_CLEAR_TOOLS) defines no bench_sim))

# The test runs on release 1.2's RTL, which make rtl_1_2 writes. Set RTL_DIR
# to run it on another copy of the RTL (build/rtl_1_3/rtl, for example).
CTRL_CLEAR_RTL ?= build/rtl_1_2/rtl
RTL_DIR ?= $(CTRL_CLEAR_RTL)
CTRL_CLEAR_DIR ?= build/ctrl_clear
CTRL_CLEAR_SEED ?= 1
CTRL_CLEAR_TB := tests/ctrl_clear/ctrl_clear_tb.sv
CTRL_CLEAR_PATCH := tests/ctrl_clear/event_wins.patch
CTRL_CLEAR_NAME := $(notdir $(patsubst %/rtl,%,$(RTL_DIR)))
CTRL_CLEAR_MUTANT := $(CTRL_CLEAR_DIR)/mutant

# Write the file list of an RTL folder
# $(call ctrl_clear_list,RTL_FOLDER,NAME)
ctrl_clear_list = printf '%s\n' $(1)/llx_pkg.sv $(1)/llx_ctrl.sv $(CTRL_CLEAR_TB) > $(CTRL_CLEAR_DIR)/$(2).f

# Run the test on a file list into its log
# $(call ctrl_clear_sim,NAME)
ctrl_clear_sim = $(call bench_sim,$(CTRL_CLEAR_DIR)/$(1).f,ctrl_clear_tb,$(CTRL_CLEAR_SEED),) > $(CTRL_CLEAR_DIR)/$(1).log 2>&1

# Print the progress, the first errors and the verdict of a log
# $(call ctrl_clear_report,NAME)
ctrl_clear_report = \
  grep "^ctrl_clear: " $(CTRL_CLEAR_DIR)/$(1).log | grep -v "as expected after\|^ctrl_clear: PASS\|^ctrl_clear: FAIL" | sed "s/^/  /"; \
  grep -m 6 -i "error" $(CTRL_CLEAR_DIR)/$(1).log | sed "s/^/  /"; \
  grep "^ctrl_clear: PASS\|^ctrl_clear: FAIL" $(CTRL_CLEAR_DIR)/$(1).log | sed "s/^/  /"

ctrl_clear_need_rtl = test -f $(RTL_DIR)/llx_ctrl.sv \
  || { echo "ctrl_clear: no llx_ctrl.sv in $(RTL_DIR), run make rtl_1_2 or set RTL_DIR"; exit 1; }

.PHONY: ctrl_clear ctrl_clear_selftest

ctrl_clear:
	$(ctrl_clear_tools)
	@$(ctrl_clear_need_rtl)
	@mkdir -p $(CTRL_CLEAR_DIR)
	@$(call ctrl_clear_list,$(RTL_DIR),$(CTRL_CLEAR_NAME))
	@echo "ctrl_clear: llx_ctrl from $(RTL_DIR), log in $(CTRL_CLEAR_DIR)/$(CTRL_CLEAR_NAME).log"
	@$(call ctrl_clear_sim,$(CTRL_CLEAR_NAME)); status=$$?; \
	$(call ctrl_clear_report,$(CTRL_CLEAR_NAME)); \
	if test $$status -eq 0 && grep -q "^ctrl_clear: PASS" $(CTRL_CLEAR_DIR)/$(CTRL_CLEAR_NAME).log \
	  && ! grep -q "^ctrl_clear: FAIL" $(CTRL_CLEAR_DIR)/$(CTRL_CLEAR_NAME).log; then \
	  echo "ctrl_clear: passed on $(RTL_DIR)"; \
	else \
	  echo "ctrl_clear: failed on $(RTL_DIR) with exit status $$status"; exit 1; \
	fi

# Run the test on a copy of the RTL with the mutant, in which an event wins
# over a clear in the same cycle. The patch applies with -p1 inside the copy.
# Only the test's own report of a counter left at its increment where the
# clear must leave 0 counts as the mutant caught, so a build error or a
# time-out fails the self-test.
ctrl_clear_selftest:
	$(ctrl_clear_tools)
	@$(ctrl_clear_need_rtl)
	rm -rf $(CTRL_CLEAR_MUTANT)
	mkdir -p $(CTRL_CLEAR_MUTANT)
	cp $(RTL_DIR)/llx_pkg.sv $(RTL_DIR)/llx_ctrl.sv $(CTRL_CLEAR_MUTANT)
	patch -p1 -s -F0 -d $(CTRL_CLEAR_MUTANT) < $(CTRL_CLEAR_PATCH)
	@$(call ctrl_clear_list,$(CTRL_CLEAR_MUTANT),mutant)
	@echo "ctrl_clear self-test: llx_ctrl from $(CTRL_CLEAR_MUTANT), log in $(CTRL_CLEAR_DIR)/mutant.log"
	@! $(call ctrl_clear_sim,mutant) \
	  || { $(call ctrl_clear_report,mutant); echo "ctrl_clear self-test: FAIL, the mutant passed"; exit 1; }
	@$(call ctrl_clear_report,mutant)
	@grep -q "^ctrl_clear: FAIL, [0-9]* of [0-9]* checks failed" $(CTRL_CLEAR_DIR)/mutant.log \
	  && grep -q "ctrl_clear: COUNTER\[[0-9]*\] reads [12] after clear-all with events, expected 0" $(CTRL_CLEAR_DIR)/mutant.log \
	  && grep -q "ctrl_clear: COUNTER\[[0-9]*\] reads [12] after COUNTER\[[0-9]*\] clear with events, expected 0" $(CTRL_CLEAR_DIR)/mutant.log \
	  || { echo "ctrl_clear self-test: FAIL, the mutant failed without the counter checks catching it"; exit 1; }
	@echo "ctrl_clear self-test: the mutant fails the test, as it must"
