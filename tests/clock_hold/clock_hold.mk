# Regional enable hold test of llx_clock_ctrl

CLOCK_HOLD_TOOLS ?= tools/checks.mk
include $(CLOCK_HOLD_TOOLS)
clock_hold_tools = $(if $(bench_sim),,$(error $(CLOCK_HOLD_TOOLS) defines no bench_sim))

# The test runs on release 1.2's RTL, which make rtl_1_2 writes. Set RTL_DIR
# to run it on another copy of the RTL (build/rtl_1_3/rtl, for example).
CLOCK_HOLD_RTL ?= build/rtl_1_2/rtl
RTL_DIR ?= $(CLOCK_HOLD_RTL)
CLOCK_HOLD_DIR ?= build/clock_hold
CLOCK_HOLD_SEED ?= 1
CLOCK_HOLD_SECONDS ?= 300
CLOCK_HOLD_TB := tests/clock_hold/clock_hold_tb.sv
CLOCK_HOLD_PATCH := tests/clock_hold/rx_hold.patch
CLOCK_HOLD_NAME := $(notdir $(patsubst %/rtl,%,$(RTL_DIR)))
CLOCK_HOLD_MUTANT := $(CLOCK_HOLD_DIR)/mutant

# Write the file list of an RTL folder
# $(call clock_hold_list,RTL_FOLDER,NAME)
clock_hold_list = printf '%s\n' $(1)/llx_pkg.sv $(1)/llx_clock_ctrl.sv $(CLOCK_HOLD_TB) > $(CLOCK_HOLD_DIR)/$(2).f

# Run the test on a file list into its log, stopping a hung simulator
# $(call clock_hold_sim,NAME)
clock_hold_sim = timeout $(CLOCK_HOLD_SECONDS) \
  $(call bench_sim,$(CLOCK_HOLD_DIR)/$(1).f,clock_hold_tb,$(CLOCK_HOLD_SEED),+seed=$(CLOCK_HOLD_SEED)) \
  < /dev/null > $(CLOCK_HOLD_DIR)/$(1).log 2>&1

# Print the progress, the first errors and the verdict of a log
# $(call clock_hold_report,NAME)
clock_hold_report = \
  grep "^clock_hold: " $(CLOCK_HOLD_DIR)/$(1).log | grep -v "^clock_hold: PASS\|^clock_hold: FAIL" | sed "s/^/  /"; \
  grep -m 6 -i "error" $(CLOCK_HOLD_DIR)/$(1).log | sed "s/^/  /"; \
  grep "^clock_hold: PASS\|^clock_hold: FAIL" $(CLOCK_HOLD_DIR)/$(1).log | sed "s/^/  /"

clock_hold_need_rtl = test -f $(RTL_DIR)/llx_clock_ctrl.sv \
  || { echo "clock_hold: no llx_clock_ctrl.sv in $(RTL_DIR), run make rtl_1_2 or set RTL_DIR"; exit 1; }

.PHONY: clock_hold clock_hold_selftest

clock_hold:
	$(clock_hold_tools)
	@$(clock_hold_need_rtl)
	@mkdir -p $(CLOCK_HOLD_DIR)
	@$(call clock_hold_list,$(RTL_DIR),$(CLOCK_HOLD_NAME))
	@echo "clock_hold: llx_clock_ctrl from $(RTL_DIR), log in $(CLOCK_HOLD_DIR)/$(CLOCK_HOLD_NAME).log"
	@$(call clock_hold_sim,$(CLOCK_HOLD_NAME)); status=$$?; \
	$(call clock_hold_report,$(CLOCK_HOLD_NAME)); \
	if test $$status -eq 0 && grep -q "^clock_hold: PASS" $(CLOCK_HOLD_DIR)/$(CLOCK_HOLD_NAME).log \
	  && ! grep -q "^clock_hold: FAIL" $(CLOCK_HOLD_DIR)/$(CLOCK_HOLD_NAME).log; then \
	  echo "clock_hold: passed on $(RTL_DIR)"; \
	else \
	  echo "clock_hold: failed on $(RTL_DIR) with exit status $$status"; exit 1; \
	fi

# Run the test on a copy of the RTL with the mutant, in which the rx enable
# has no hold. Only the test's own report of rx_on off inside the hold counts
# as the mutant caught, so a build error, a crash or a time-out fails the
# self-test.
clock_hold_selftest:
	$(clock_hold_tools)
	@$(clock_hold_need_rtl)
	rm -rf $(CLOCK_HOLD_MUTANT)
	mkdir -p $(CLOCK_HOLD_MUTANT)
	cp $(RTL_DIR)/llx_pkg.sv $(RTL_DIR)/llx_clock_ctrl.sv $(CLOCK_HOLD_MUTANT)
	patch -p1 -s -F0 -d $(CLOCK_HOLD_MUTANT) < $(CLOCK_HOLD_PATCH)
	@$(call clock_hold_list,$(CLOCK_HOLD_MUTANT),mutant)
	@echo "clock_hold self-test: llx_clock_ctrl from $(CLOCK_HOLD_MUTANT), log in $(CLOCK_HOLD_DIR)/mutant.log"
	@! $(call clock_hold_sim,mutant) \
	  || { $(call clock_hold_report,mutant); echo "clock_hold self-test: FAIL, the mutant passed"; exit 1; }
	@$(call clock_hold_report,mutant)
	@grep -q "^clock_hold: FAIL, [0-9]* of [0-9]* checks failed" $(CLOCK_HOLD_DIR)/mutant.log \
	  && grep -q "clock_hold: rx_on is 0 in cycle [0-9]*, in the hold of the wake in cycle [0-9]* (.*), expected on through cycle [0-9]*" $(CLOCK_HOLD_DIR)/mutant.log \
	  && grep -q "^clock_hold: rx_on opened [0-9]* times and closed [0-9]* times after the hold, [1-9][0-9]* checks failed" $(CLOCK_HOLD_DIR)/mutant.log \
	  || { echo "clock_hold self-test: FAIL, the mutant failed without the rx enable checks catching it"; exit 1; }
	@echo "clock_hold self-test: the mutant fails the test, as it must"
