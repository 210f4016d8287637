# Tag error test of the whole block

TAG_ERROR_TOOLS ?= tools/checks.mk
include $(TAG_ERROR_TOOLS)
tag_error_tools = $(if $(bench_sim_random),,$(error $(TAG_ERROR_TOOLS) defines no bench_sim_random))

# The RTL, defines and bench models come from the design description; the
# test's own top replaces the bench top and rewrites completions on the
# receive link. The self-test runs release 1.3's RTL, which must fail.
TAG_ERROR_DESIGN ?= design_1_5.json
TAG_ERROR_SELFTEST_DESIGN ?= design_1_3.json
TAG_ERROR_DIR ?= build/tag_error
TAG_ERROR_TB := tests/tag_error/tag_error_tb.sv
TAG_ERROR_SECONDS ?= 600
TAG_ERROR_JOBS ?= 4
tag_error_period = $(shell python3 -c 'import json; print("%g" % json.load(open("$(1)"))["clocks"][0]["period_ns"])')
TAG_ERROR_GRADE := $(call tag_error_period,design_1g25.json)
TAG_ERROR_BASE := $(call tag_error_period,design_1_3.json)

# Each case is name:core period, at the periods of both shipping parts
TAG_ERROR_NAMES := byte_count length middle_part back_to_back in_a_row streams
TAG_ERROR_CASES ?= $(foreach name,$(TAG_ERROR_NAMES),$(name):$(TAG_ERROR_BASE) $(name):$(TAG_ERROR_GRADE))
TAG_ERROR_SELFTEST_CASES ?= $(foreach name,$(TAG_ERROR_NAMES),$(name):$(TAG_ERROR_BASE))

# Write the file list of design $(1) to $(2)
tag_error_list = \
	python3 -c 'import json; d = json.load(open("$(1)")); b = d["bench"]; \
	  print("\n".join(["+incdir+" + f for f in d["inc"]] + ["+define+" + m for m in b.get("defines", [])] + d["files"]))' \
	  > $(2) && \
	ls macros/*.v tb/cells/*.v >> $(2) && \
	python3 -c 'import json; print("\n".join(f for f in json.load(open("$(1)"))["bench"]["files"] if not f.endswith("_tb.sv")))' \
	  >> $(2) && \
	echo $(TAG_ERROR_TB) >> $(2)

# Run the cases of $(3) on file list $(1), $(TAG_ERROR_JOBS) at a time, with
# log names prefixed by $(2)
tag_error_run = \
	for case in $(3); do echo $$case; done | \
	xargs -P $(TAG_ERROR_JOBS) -I CASE sh -c ' \
	  name=$$(echo CASE | cut -d: -f1); period=$$(echo CASE | cut -d: -f2); \
	  log=$(TAG_ERROR_DIR)/$(2)$${name}_$$period.log; \
	  echo "tag_error: running $$name at $$period ns"; \
	  timeout $(TAG_ERROR_SECONDS) $(call bench_sim_random,$(1),tag_error_tb,velourite_llx,1,+case=$$name +period_ns=$$period) \
	    > $$log 2>&1; echo "exit status $$?" >> $$log'

# Judge the log of case $(1) with prefix $(2): it passes only with the test's
# PASS line, its summary, no FAIL line and exit status 0
tag_error_passed = \
	log=$(TAG_ERROR_DIR)/$(2)$$(echo $(1) | tr : _).log; \
	grep -qx "exit status 0" $$log && grep -q "^tag_error: .* parts damaged, .* COUNTER\[13\]" $$log \
	  && grep -qx "tag_error: PASS" $$log && ! grep -q "FAIL" $$log

.PHONY: tag_error tag_error_selftest

tag_error:
	$(tag_error_tools)
	$(MAKE) --no-print-directory rtl_1_3 rtl_1_5
	mkdir -p $(TAG_ERROR_DIR)
	$(call tag_error_list,$(TAG_ERROR_DESIGN),$(TAG_ERROR_DIR)/tag_error.f)
	@echo "tag_error: $(words $(TAG_ERROR_CASES)) cases on $(TAG_ERROR_DESIGN)'s RTL, name:core period, logs in $(TAG_ERROR_DIR)"
	@$(call tag_error_run,$(TAG_ERROR_DIR)/tag_error.f,,$(TAG_ERROR_CASES))
	@failed=0; \
	for case in $(TAG_ERROR_CASES); do \
	  if $(call tag_error_passed,$$case,); then \
	    echo "tag_error: $$case passed: $$(grep '^tag_error: .* parts damaged' $$log | sed 's/tag_error: //')"; \
	  else \
	    failed=$$((failed + 1)); \
	    echo "tag_error: $$case FAILED ($$(tail -1 $$log)), see $$log"; \
	    grep -m 5 "FAIL\|ERROR\|exit status" $$log | sed "s/^/  /"; \
	  fi; \
	done; \
	echo "tag_error: $$failed of $(words $(TAG_ERROR_CASES)) cases failed"; \
	test $$failed -eq 0

# Every case must fail on release 1.3's RTL, and on the stopped MRd issue
tag_error_selftest:
	$(tag_error_tools)
	$(MAKE) --no-print-directory rtl_1_3
	mkdir -p $(TAG_ERROR_DIR)
	$(call tag_error_list,$(TAG_ERROR_SELFTEST_DESIGN),$(TAG_ERROR_DIR)/tag_error_selftest.f)
	@echo "tag_error self-test: $(words $(TAG_ERROR_SELFTEST_CASES)) cases on $(TAG_ERROR_SELFTEST_DESIGN)'s RTL, each must fail"
	@$(call tag_error_run,$(TAG_ERROR_DIR)/tag_error_selftest.f,selftest_,$(TAG_ERROR_SELFTEST_CASES))
	@wrong=0; \
	for case in $(TAG_ERROR_SELFTEST_CASES); do \
	  log=$(TAG_ERROR_DIR)/selftest_$$(echo $$case | tr : _).log; \
	  if grep -q "^tag_error: FAIL at .*MRd issue stopped after the tag errors: stream [0-9]* issued [0-9]* of [0-9]* MRds" $$log \
	    && grep -q "^tag_error: case " $$log && ! grep -qx "tag_error: PASS" $$log; then \
	    echo "tag_error self-test: $$case failed on the stopped MRd issue, as it must: $$(grep -m 1 'MRd issue stopped' $$log | sed 's/.*MRd issue/MRd issue/')"; \
	  else \
	    wrong=$$((wrong + 1)); \
	    echo "tag_error self-test: FAIL, $$case did not fail on the stopped MRd issue ($$(tail -1 $$log)), see $$log"; \
	  fi; \
	done; \
	test $$wrong -eq 0
