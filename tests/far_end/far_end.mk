# Far-end Ack delay test of the whole block (DR-29)

FAR_END_TOOLS ?= tools/checks.mk
include $(FAR_END_TOOLS)
far_end_tools = $(if $(bench_sim_random),,$(error $(FAR_END_TOOLS) defines no bench_sim_random))

# The RTL, defines and bench models come from FAR_END_DESIGN (release 1.5's
# RTL, which make rtl_1_5 writes); the test's own top replaces the bench top.
FAR_END_DESIGN ?= design_1g25.json
FAR_END_DIR ?= build/far_end
FAR_END_TB := tests/far_end/far_end_tb.sv
FAR_END_SECONDS ?= 1800
far_end_period = $(shell python3 -c 'import json; print("%g" % json.load(open("$(1)"))["clocks"][0]["period_ns"])')
FAR_END_GRADE := $(call far_end_period,design_1g25.json)
FAR_END_BASE := $(call far_end_period,design_1_5.json)

# Each case is name:core period:Ack delay in link cycles:REPLAY_TIMEOUT
# (reset leaves its reset value):outcome, on both sides of each boundary
FAR_END_CASES ?= \
  grade_reset_396:$(FAR_END_GRADE):396:reset:none \
  grade_reset_398:$(FAR_END_GRADE):398:reset:some \
  grade_576_446:$(FAR_END_GRADE):446:576:none \
  grade_576_448:$(FAR_END_GRADE):448:576:some \
  base_reset_446:$(FAR_END_BASE):446:reset:none \
  base_reset_448:$(FAR_END_BASE):448:reset:some
# The self-test's case: the grade's first replaying delay, with no expiry expected
FAR_END_SELFTEST_CASES := wrong_outcome:$(FAR_END_GRADE):398:reset:none

# Run the cases of $(2) side by side, with log names prefixed by $(1), and
# judge each log: it passes only with the test's PASS line, its summary and
# exit status 0. Sets $$failed.
far_end_run = \
	for case in $(2); do \
	  set -- $$(echo "$$case" | tr : ' '); name=$$1; \
	  args="+period_ns=$$2 +ack_delay=$$3 +expiries=$$5"; \
	  if test "$$4" != reset; then args="$$args +replay_timeout=$$4"; fi; \
	  ( timeout $(FAR_END_SECONDS) $(call bench_sim_random,$(FAR_END_DIR)/far_end.f,far_end_tb,velourite_llx,1,$$args) \
	    > $(FAR_END_DIR)/$(1)$$name.log 2>&1; echo "exit status $$?" >> $(FAR_END_DIR)/$(1)$$name.log ) & \
	done; wait; \
	failed=0; \
	for case in $(2); do \
	  name=$${case%%:*}; log=$(FAR_END_DIR)/$(1)$$name.log; \
	  if grep -qx "exit status 0" $$log && grep -q "^far_end: core period .*duplicates" $$log \
	    && grep -qx "far_end: PASS" $$log && ! grep -q "^far_end: FAIL" $$log; then \
	    echo "far_end: $$name passed: $$(grep '^far_end: core period .*duplicates' $$log | sed 's/far_end: //')"; \
	  else \
	    failed=$$((failed + 1)); \
	    echo "far_end: $$name FAILED ($$(tail -1 $$log)), see $$log"; \
	    grep -m 5 "FAIL\|^far_end: core period .*duplicates\|rror" $$log | sed "s/^/  /"; \
	  fi; \
	done

.PHONY: far_end far_end_selftest far_end_list

far_end_list:
	$(far_end_tools)
	$(MAKE) --no-print-directory rtl_1_5
	mkdir -p $(FAR_END_DIR)
	python3 -c 'import json; d = json.load(open("$(FAR_END_DESIGN)")); b = d["bench"]; \
	  print("\n".join(["+incdir+" + f for f in d["inc"]] + ["+define+" + m for m in b.get("defines", [])] + d["files"]))' \
	  > $(FAR_END_DIR)/far_end.f
	ls macros/*.v tb/cells/*.v >> $(FAR_END_DIR)/far_end.f
	python3 -c 'import json; print("\n".join(f for f in json.load(open("$(FAR_END_DESIGN)"))["bench"]["files"] if not f.endswith("_tb.sv")))' \
	  >> $(FAR_END_DIR)/far_end.f
	echo $(FAR_END_TB) >> $(FAR_END_DIR)/far_end.f

far_end: far_end_list
	@echo "far_end: $(words $(FAR_END_CASES)) cases on $(FAR_END_DESIGN)'s RTL, name:period:Ack delay:REPLAY_TIMEOUT:outcome, logs in $(FAR_END_DIR)"
	@$(call far_end_run,,$(FAR_END_CASES)); \
	echo "far_end: $$failed of $(words $(FAR_END_CASES)) cases failed"; \
	test $$failed -eq 0

# The case must fail, and on the expiry count itself
far_end_selftest: far_end_list
	@$(call far_end_run,selftest_,$(FAR_END_SELFTEST_CASES)); \
	if test $$failed -eq 1 && grep -q "^far_end: FAIL at .*COUNTER\[7\] replay timer expiries is [1-9][0-9]*, expected 0" \
	  $(FAR_END_DIR)/selftest_wrong_outcome.log; then \
	  echo "far_end self-test: a wrong expected outcome fails on the expiry count, as it must"; \
	else \
	  echo "far_end self-test: FAIL, the wrong expected outcome was not caught by the expiry count"; exit 1; \
	fi
