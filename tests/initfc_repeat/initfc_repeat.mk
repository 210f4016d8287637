# InitFC repeat test of the whole block

INITFC_REPEAT_TOOLS ?= tools/checks.mk
include $(INITFC_REPEAT_TOOLS)
initfc_repeat_tools = $(if $(bench_sim_random),,$(error $(INITFC_REPEAT_TOOLS) defines no bench_sim_random))

# The RTL, defines and bench models come from the design file; the test's own
# top replaces the bench top. The self-test runs on release 1.3's RTL.
INITFC_REPEAT_DESIGN ?= design_1_5.json
INITFC_REPEAT_SELFTEST_DESIGN ?= design_1_3.json
INITFC_REPEAT_DIR ?= build/initfc_repeat
INITFC_REPEAT_TB := tests/initfc_repeat/initfc_repeat_tb.sv
INITFC_REPEAT_SECONDS ?= 300
INITFC_REPEAT_JOBS ?= 4
initfc_repeat_period = $(shell python3 -c 'import json; print("%g" % json.load(open("$(1)"))["clocks"][0]["period_ns"])')
INITFC_REPEAT_BASE := $(call initfc_repeat_period,design_1_5.json)
INITFC_REPEAT_GRADE := $(call initfc_repeat_period,design_1g25.json)

# Each case is name:core period:plusargs joined by commas. The drops are the
# counts of the block's first InitFC1 and InitFC2 of each type (P, NP, Cpl)
# that the far end drops; intervals bounds the time to DL_Active.
initfc_repeat_cases = \
  $(1)lost_p:$(2):drop1=100,drop2=100,intervals=2 \
  $(1)no_loss:$(2):intervals=0 \
  $(1)late_far_end:$(2):far_end_wait=4600,intervals=0 \
  $(1)late_sweep:$(2):far_end_wait=980,far_end_step=1,far_end_tries=41,intervals=0 \
  $(1)relink_cpl:$(2):drop1=001,drop2=002,relink_wait=500,intervals=3
INITFC_REPEAT_CASES ?= $(call initfc_repeat_cases,base_,$(INITFC_REPEAT_BASE)) $(call initfc_repeat_cases,grade_,$(INITFC_REPEAT_GRADE))

# Release 1.3 must fail each of these on the check that names the fault
INITFC_REPEAT_SELFTEST_CASES := \
  base_lost_p:$(INITFC_REPEAT_BASE):drop1=100,drop2=100,intervals=2 \
  grade_lost_p:$(INITFC_REPEAT_GRADE):drop1=100,drop2=100,intervals=2 \
  grade_late_far_end:$(INITFC_REPEAT_GRADE):far_end_wait=4600,intervals=0
INITFC_REPEAT_SELFTEST_CHECKS := \
  base_lost_p:DL_Active.not.reached \
  grade_lost_p:DL_Active.not.reached \
  grade_late_far_end:InitFC1.rounds.before.the.far.end.starts.is.1,.expected.at.least

# Write the file list of design $(1) to $(2)
initfc_repeat_list = \
	python3 -c 'import json; d = json.load(open("$(1)")); b = d["bench"]; \
	  print("\n".join(["+incdir+" + f for f in d["inc"]] + ["+define+" + m for m in b.get("defines", [])] + d["files"]))' > $(2) && \
	ls macros/*.v tb/cells/*.v >> $(2) && \
	python3 -c 'import json; print("\n".join(f for f in json.load(open("$(1)"))["bench"]["files"] if not f.endswith("_tb.sv")))' >> $(2) && \
	echo $(INITFC_REPEAT_TB) >> $(2)

# Run the cases of $(2) on file list $(1), at most INITFC_REPEAT_JOBS side by
# side, with log names prefixed by $(3), and judge each log: it passes only
# with the test's summary, its PASS line, no FAIL line and exit status 0.
# Sets $$failed.
initfc_repeat_run = \
	for case in $(2); do \
	  set -- $$(echo "$$case" | tr : ' '); name=$$1; \
	  args="+period_ns=$$2 +$$(echo $$3 | sed 's/,/ +/g')"; \
	  while test $$(jobs -rp | wc -l) -ge $(INITFC_REPEAT_JOBS); do wait -n; done; \
	  echo "initfc_repeat: $$name started: $$args"; \
	  ( timeout $(INITFC_REPEAT_SECONDS) $(call bench_sim_random,$(1),initfc_repeat_tb,velourite_llx,1,$$args) \
	    > $(INITFC_REPEAT_DIR)/$(3)$$name.log 2>&1; echo "exit status $$?" >> $(INITFC_REPEAT_DIR)/$(3)$$name.log ) & \
	done; wait; \
	failed=0; \
	for case in $(2); do \
	  name=$${case%%:*}; log=$(INITFC_REPEAT_DIR)/$(3)$$name.log; \
	  if grep -qx "exit status 0" $$log && grep -q "^initfc_repeat: core period .* TLPs matched" $$log \
	    && grep -qx "initfc_repeat: PASS" $$log && ! grep -q "FAIL" $$log; then \
	    echo "initfc_repeat: $$name passed: $$(grep '^initfc_repeat: core period .* TLPs matched' $$log | sed 's/initfc_repeat: //')"; \
	  else \
	    failed=$$((failed + 1)); \
	    echo "initfc_repeat: $$name FAILED ($$(tail -1 $$log)), see $$log"; \
	    grep -m 5 "FAIL\|rror" $$log | sed "s/^/  /"; \
	  fi; \
	done

.PHONY: initfc_repeat initfc_repeat_selftest initfc_repeat_lists

initfc_repeat_lists:
	$(initfc_repeat_tools)
	$(MAKE) --no-print-directory rtl_1_3 rtl_1_5
	mkdir -p $(INITFC_REPEAT_DIR)
	$(call initfc_repeat_list,$(INITFC_REPEAT_DESIGN),$(INITFC_REPEAT_DIR)/initfc_repeat.f)
	$(call initfc_repeat_list,$(INITFC_REPEAT_SELFTEST_DESIGN),$(INITFC_REPEAT_DIR)/selftest.f)

initfc_repeat: initfc_repeat_lists
	@echo "initfc_repeat: $(words $(INITFC_REPEAT_CASES)) cases on $(INITFC_REPEAT_DESIGN)'s RTL, logs in $(INITFC_REPEAT_DIR)"
	@$(call initfc_repeat_run,$(INITFC_REPEAT_DIR)/initfc_repeat.f,$(INITFC_REPEAT_CASES),); \
	echo "initfc_repeat: $$failed of $(words $(INITFC_REPEAT_CASES)) cases failed"; \
	test $$failed -eq 0

# Each case must fail, and on its own check
initfc_repeat_selftest: initfc_repeat_lists
	@echo "initfc_repeat self-test: $(words $(INITFC_REPEAT_SELFTEST_CASES)) cases on $(INITFC_REPEAT_SELFTEST_DESIGN)'s RTL, each expected to fail"
	@$(call initfc_repeat_run,$(INITFC_REPEAT_DIR)/selftest.f,$(INITFC_REPEAT_SELFTEST_CASES),selftest_); \
	caught=0; \
	for check in $(INITFC_REPEAT_SELFTEST_CHECKS); do \
	  name=$${check%%:*}; pattern=$${check#*:}; log=$(INITFC_REPEAT_DIR)/selftest_$$name.log; \
	  if grep -q "^initfc_repeat: FAIL at .*: $$pattern" $$log && grep -qx "exit status 0" $$log; then \
	    caught=$$((caught + 1)); \
	    echo "initfc_repeat self-test: $$name fails as it must: $$(grep -m 1 "^initfc_repeat: FAIL at .*: $$pattern" $$log | sed 's/initfc_repeat: //')"; \
	  else \
	    echo "initfc_repeat self-test: $$name did not fail on its check, see $$log"; \
	  fi; \
	done; \
	echo "initfc_repeat self-test: $$caught passed, $$(( $(words $(INITFC_REPEAT_SELFTEST_CHECKS)) - caught )) failed"; \
	test $$failed -eq $(words $(INITFC_REPEAT_SELFTEST_CASES)) && test $$caught -eq $(words $(INITFC_REPEAT_SELFTEST_CHECKS))
