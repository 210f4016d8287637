# Memory clock gate test of the memory wrappers

# The test applies from release 1.3 on, whose memory wrappers put a clock gate
# in front of every macro clock pin. Release 1.2's wrappers have no gates and
# no test_enable port, so the test refuses its RTL.

MEMORY_GATES_TOOLS ?= tools/checks.mk
include $(MEMORY_GATES_TOOLS)
memory_gates_tools = $(if $(bench_sim),,$(error $(MEMORY_GATES_TOOLS) defines no bench_sim))

# The test runs on release 1.3's RTL copy, which make rtl_1_3 writes. Set
# RTL_DIR on the command line to run it on another copy. Only a command-line
# or environment RTL_DIR is taken, because other includes of the Makefile
# give RTL_DIR a release 1.2 default.
MEMORY_GATES_RTL ?= build/rtl_1_3/rtl
memory_gates_rtl := $(if $(filter command% environment%,$(origin RTL_DIR)),$(RTL_DIR),$(MEMORY_GATES_RTL))
MEMORY_GATES_DIR ?= build/memory_gates
MEMORY_GATES_SEED ?= 1
MEMORY_GATES_TB := tests/memory_gates/memory_gates_tb.sv
MEMORY_GATES_PATCH := tests/memory_gates/test_enable_tied.patch
MEMORY_GATES_NAME := $(notdir $(patsubst %/rtl,%,$(memory_gates_rtl)))
MEMORY_GATES_MUTANT := $(MEMORY_GATES_DIR)/mutant
MEMORY_GATES_RTL_FILES := llx_clock_gate.sv llx_sram_256x128.sv llx_sram_256x64.sv llx_sram_256x32.sv \
  llx_regfile_128x64.sv llx_regfile_64x64.sv
MEMORY_GATES_MODELS := $(sort $(wildcard macros/*.v)) $(sort $(wildcard tb/cells/*.v))
MEMORY_GATES_PINS := u_data.u_macro.clk u_framing.u_macro.clk u_count.u_macro.clk \
  u_queue.u_macro.wclk u_queue.u_macro.rclk u_fifo.u_macro.wclk u_fifo.u_macro.rclk

# Write the file list of an RTL folder
# $(call memory_gates_list,RTL_FOLDER,NAME)
memory_gates_list = printf '%s\n' $(addprefix $(1)/,$(MEMORY_GATES_RTL_FILES)) $(MEMORY_GATES_MODELS) \
  $(MEMORY_GATES_TB) > $(MEMORY_GATES_DIR)/$(2).f

# Run the test on a file list into its log
# $(call memory_gates_sim,NAME)
memory_gates_sim = $(call bench_sim,$(MEMORY_GATES_DIR)/$(1).f,memory_gates_tb,$(MEMORY_GATES_SEED),) \
  > $(MEMORY_GATES_DIR)/$(1).log 2>&1

# Print the progress, the first errors and the verdict of a log
# $(call memory_gates_report,NAME)
memory_gates_report = \
  grep "^memory_gates: " $(MEMORY_GATES_DIR)/$(1).log | grep -v "^memory_gates: PASS\|^memory_gates: FAIL" | sed "s/^/  /"; \
  grep -m 8 -i "error" $(MEMORY_GATES_DIR)/$(1).log | sed "s/^/  /"; \
  grep "^memory_gates: PASS\|^memory_gates: FAIL" $(MEMORY_GATES_DIR)/$(1).log | sed "s/^/  /"

memory_gates_need_rtl = for file in $(MEMORY_GATES_RTL_FILES); do \
    test -f $(memory_gates_rtl)/$$file \
      || { echo "memory_gates: no $$file in $(memory_gates_rtl), run make rtl_1_3 or set RTL_DIR"; exit 1; }; \
  done; \
  for file in $(filter-out llx_clock_gate.sv,$(MEMORY_GATES_RTL_FILES)); do \
    grep -q "llx_clock_gate" $(memory_gates_rtl)/$$file \
      || { echo "memory_gates: $(memory_gates_rtl)/$$file has no memory clock gate, the test needs release 1.3"; exit 1; }; \
  done

.PHONY: memory_gates memory_gates_selftest

memory_gates:
	$(memory_gates_tools)
	@$(memory_gates_need_rtl)
	@mkdir -p $(MEMORY_GATES_DIR)
	@$(call memory_gates_list,$(memory_gates_rtl),$(MEMORY_GATES_NAME))
	@echo "memory_gates: memory wrappers from $(memory_gates_rtl), log in $(MEMORY_GATES_DIR)/$(MEMORY_GATES_NAME).log"
	@$(call memory_gates_sim,$(MEMORY_GATES_NAME)); status=$$?; \
	$(call memory_gates_report,$(MEMORY_GATES_NAME)); \
	if test $$status -eq 0 && grep -q "^memory_gates: PASS" $(MEMORY_GATES_DIR)/$(MEMORY_GATES_NAME).log \
	  && ! grep -q "^memory_gates: FAIL" $(MEMORY_GATES_DIR)/$(MEMORY_GATES_NAME).log; then \
	  echo "memory_gates: passed on $(memory_gates_rtl)"; \
	else \
	  echo "memory_gates: failed on $(memory_gates_rtl) with exit status $$status"; exit 1; \
	fi

# Run the test on a copy of the RTL with the mutant, whose clock gates have
# their test enable tied high. The patch applies with -p1 inside the copy.
# Only the test's own report of a rising edge in an idle cycle, at every
# macro clock pin, counts as the mutant caught, so a build error or a
# time-out fails the self-test.
memory_gates_selftest:
	$(memory_gates_tools)
	@$(memory_gates_need_rtl)
	rm -rf $(MEMORY_GATES_MUTANT)
	mkdir -p $(MEMORY_GATES_MUTANT)
	cp $(addprefix $(memory_gates_rtl)/,$(MEMORY_GATES_RTL_FILES)) $(MEMORY_GATES_MUTANT)
	patch -p1 -s -F0 -d $(MEMORY_GATES_MUTANT) < $(MEMORY_GATES_PATCH)
	@$(call memory_gates_list,$(MEMORY_GATES_MUTANT),mutant)
	@echo "memory_gates self-test: memory wrappers from $(MEMORY_GATES_MUTANT), log in $(MEMORY_GATES_DIR)/mutant.log"
	@! $(call memory_gates_sim,mutant) \
	  || { $(call memory_gates_report,mutant); echo "memory_gates self-test: FAIL, the mutant passed"; exit 1; }
	@$(call memory_gates_report,mutant)
	@grep -q "^memory_gates: FAIL, [0-9]* of [0-9]* checks failed" $(MEMORY_GATES_DIR)/mutant.log \
	  || { echo "memory_gates self-test: FAIL, the mutant failed without the test's verdict"; exit 1; }
	@for pin in $(MEMORY_GATES_PINS); do \
	  grep -q "memory_gates: $$pin rises in an idle cycle" $(MEMORY_GATES_DIR)/mutant.log \
	    || { echo "memory_gates self-test: FAIL, no idle-cycle edge reported at $$pin"; exit 1; }; \
	done
	@echo "memory_gates self-test: the mutant fails the test at every macro clock pin, as it must"
