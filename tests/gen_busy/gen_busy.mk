# Load hold test of llx_gen behind the gen clock gate

# The busy check is white-box. It reads the streams' holding flags inside
# llx_gen and needs busy set after every gen edge that ends a cycle with a
# stream holding. The load hold checks at the ports pass even without that
# busy term, because the descriptor's own wake keeps the region open for 4
# cycles, exactly as long as the hold.

GEN_BUSY_TOOLS ?= tools/checks.mk
include $(GEN_BUSY_TOOLS)
gen_busy_tools = $(if $(bench_sim),,$(error $(GEN_BUSY_TOOLS) defines no bench_sim))

# The test runs on release 1.2's RTL, which make rtl_1_2 writes. Set RTL_DIR
# to run it on another copy of the RTL (build/rtl_1_3/rtl, for example).
GEN_BUSY_RTL ?= build/rtl_1_2/rtl
RTL_DIR ?= $(GEN_BUSY_RTL)
GEN_BUSY_DIR ?= build/gen_busy
GEN_BUSY_SEED ?= 1
GEN_BUSY_SECONDS ?= 300
GEN_BUSY_TB := tests/gen_busy/gen_busy_tb.sv
GEN_BUSY_PATCH := tests/gen_busy/holding_dropped.patch
GEN_BUSY_CELLS := tb/cells/ICGx2_ASAP7_75t_L.v
GEN_BUSY_RTL_FILES := llx_pkg.sv llx_stream_gen.sv llx_credit.sv llx_gen_fifo.sv llx_tag_alloc.sv \
  llx_issue_arb.sv llx_gen.sv llx_clock_ctrl.sv llx_clock_gate.sv
GEN_BUSY_NAME := $(notdir $(patsubst %/rtl,%,$(RTL_DIR)))
GEN_BUSY_MUTANT := $(GEN_BUSY_DIR)/mutant

# Write the file list of an RTL folder
# $(call gen_busy_list,RTL_FOLDER,NAME)
gen_busy_list = printf '%s\n' $(addprefix $(1)/,$(GEN_BUSY_RTL_FILES)) $(GEN_BUSY_CELLS) $(GEN_BUSY_TB) \
  > $(GEN_BUSY_DIR)/$(2).f

# Run the test on a file list into its log
# $(call gen_busy_sim,NAME)
gen_busy_sim = timeout $(GEN_BUSY_SECONDS) $(call bench_sim,$(GEN_BUSY_DIR)/$(1).f,gen_busy_tb,$(GEN_BUSY_SEED),) \
  < /dev/null > $(GEN_BUSY_DIR)/$(1).log 2>&1

# Print the progress, the first errors and the verdict of a log
# $(call gen_busy_report,NAME)
gen_busy_report = \
  grep "^gen_busy: " $(GEN_BUSY_DIR)/$(1).log | grep -v "^gen_busy: PASS\|^gen_busy: FAIL" | sed "s/^/  /"; \
  grep -m 6 -i "error" $(GEN_BUSY_DIR)/$(1).log | sed "s/^/  /"; \
  grep "^gen_busy: PASS\|^gen_busy: FAIL" $(GEN_BUSY_DIR)/$(1).log | sed "s/^/  /"

gen_busy_need_rtl = for file in $(GEN_BUSY_RTL_FILES); do test -f $(RTL_DIR)/$$file \
  || { echo "gen_busy: no $$file in $(RTL_DIR), run make rtl_1_2 or set RTL_DIR"; exit 1; }; done

.PHONY: gen_busy gen_busy_selftest

gen_busy:
	$(gen_busy_tools)
	@$(gen_busy_need_rtl)
	@mkdir -p $(GEN_BUSY_DIR)
	@$(call gen_busy_list,$(RTL_DIR),$(GEN_BUSY_NAME))
	@echo "gen_busy: llx_gen and llx_clock_ctrl from $(RTL_DIR), log in $(GEN_BUSY_DIR)/$(GEN_BUSY_NAME).log"
	@$(call gen_busy_sim,$(GEN_BUSY_NAME)); status=$$?; \
	$(call gen_busy_report,$(GEN_BUSY_NAME)); \
	if test $$status -eq 0 && grep -q "^gen_busy: PASS" $(GEN_BUSY_DIR)/$(GEN_BUSY_NAME).log \
	  && ! grep -q "^gen_busy: FAIL" $(GEN_BUSY_DIR)/$(GEN_BUSY_NAME).log; then \
	  echo "gen_busy: passed on $(RTL_DIR)"; \
	else \
	  echo "gen_busy: failed on $(RTL_DIR) with exit status $$status"; exit 1; \
	fi

# Run the test on a copy of the RTL with the mutant, in which stream 1's load
# hold is left out of busy. The patch applies with -p1 inside the copy. Only
# the test's own report of busy low while stream 1 holds counts as the mutant
# caught, so a build error, a crash or a time-out fails the self-test.
gen_busy_selftest:
	$(gen_busy_tools)
	@$(gen_busy_need_rtl)
	rm -rf $(GEN_BUSY_MUTANT)
	mkdir -p $(GEN_BUSY_MUTANT)
	cp $(addprefix $(RTL_DIR)/,$(GEN_BUSY_RTL_FILES)) $(GEN_BUSY_MUTANT)
	patch -p1 -s -F0 -d $(GEN_BUSY_MUTANT) < $(GEN_BUSY_PATCH)
	@$(call gen_busy_list,$(GEN_BUSY_MUTANT),mutant)
	@echo "gen_busy self-test: llx_gen from $(GEN_BUSY_MUTANT), log in $(GEN_BUSY_DIR)/mutant.log"
	@! $(call gen_busy_sim,mutant) \
	  || { $(call gen_busy_report,mutant); echo "gen_busy self-test: FAIL, the mutant passed"; exit 1; }
	@$(call gen_busy_report,mutant)
	@grep -q "^gen_busy: FAIL, [0-9]* of [0-9]* checks failed" $(GEN_BUSY_DIR)/mutant.log \
	  && grep -q "gen_busy: busy is 0 after a gen edge with streams 000010 holding" $(GEN_BUSY_DIR)/mutant.log \
	  || { echo "gen_busy self-test: FAIL, the mutant failed without the busy check catching it"; exit 1; }
	@echo "gen_busy self-test: the mutant fails the test, as it must"
