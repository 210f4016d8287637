# Arbiter reserve test of the whole block

ARBITER_RESERVE_TOOLS ?= tools/checks.mk
include $(ARBITER_RESERVE_TOOLS)
arbiter_reserve_tools = $(if $(bench_sim_random),,$(error $(ARBITER_RESERVE_TOOLS) defines no bench_sim_random))

# The RTL, defines and bench models come from ARBITER_RESERVE_DESIGN (release
# 1.5's RTL, which make rtl_1_5 writes); the self-test takes release 1.3's.
ARBITER_RESERVE_DESIGN ?= design_1_5.json
ARBITER_RESERVE_FAULTY := design_1_3.json
ARBITER_RESERVE_DIR ?= build/arbiter_reserve
ARBITER_RESERVE_TB := tests/arbiter_reserve/arbiter_reserve_tb.sv
ARBITER_RESERVE_SECONDS ?= 300
ARBITER_RESERVE_JOBS ?= 4
arbiter_reserve_period = $(shell python3 -c 'import json; print("%g" % json.load(open("$(1)"))["clocks"][$(2)]["period_ns"])')
ARBITER_RESERVE_BASE := $(call arbiter_reserve_period,design_1_5.json,0)
ARBITER_RESERVE_GRADE := $(call arbiter_reserve_period,design_1g25.json,0)
ARBITER_RESERVE_LINK := $(call arbiter_reserve_period,design_1_5.json,1)

# Stream 0 is held by one resource while every other stream sends one-beat
# TLPs without end:
#   posted, non_posted, completion  one header credit of that type
#   posted_data                     16 posted data credits for a 64-dword MWr
#   queue                           stream 0's reference queue at 127 entries
#   tag                             the tag after the allocation pointer busy
# Each run is case:core period:link period, at both shipping core periods,
# with the link at its rated period and at the core period, where no cycle
# is left without a grant.
ARBITER_RESERVE_KINDS ?= posted non_posted completion posted_data queue tag
ARBITER_RESERVE_RUNS ?= $(foreach kind,$(ARBITER_RESERVE_KINDS),\
  $(foreach core,$(ARBITER_RESERVE_BASE) $(ARBITER_RESERVE_GRADE),\
    $(kind):$(core):$(ARBITER_RESERVE_LINK) $(kind):$(core):$(core)))

# Write the file list of a design description
# $(call arbiter_reserve_list,DESIGN_JSON,FILE_LIST)
arbiter_reserve_list = \
	python3 -c 'import json; d = json.load(open("$(1)")); b = d["bench"]; \
	  print("\n".join(["+incdir+" + f for f in d["inc"]] + ["+define+" + m for m in b.get("defines", [])] + d["files"]))' > $(2); \
	ls macros/*.v tb/cells/*.v >> $(2); \
	python3 -c 'import json; print("\n".join(f for f in json.load(open("$(1)"))["bench"]["files"] if not f.endswith("_tb.sv")))' >> $(2); \
	echo $(ARBITER_RESERVE_TB) >> $(2)

# Run every case on a file list, ARBITER_RESERVE_JOBS at a time, into logs
# named by prefix, case and periods
# $(call arbiter_reserve_run,FILE_LIST,PREFIX)
arbiter_reserve_run = \
	count=0; \
	for run in $(ARBITER_RESERVE_RUNS); do \
	  set -- $$(echo "$$run" | tr : ' '); \
	  log=$(ARBITER_RESERVE_DIR)/$(2)$$1_$$2_$$3.log; \
	  ( timeout $(ARBITER_RESERVE_SECONDS) $(call bench_sim_random,$(1),arbiter_reserve_tb,velourite_llx,1,+case=$$1 +period_ns=$$2 +lnk_ns=$$3) \
	    < /dev/null > $$log 2>&1; echo "exit status $$?" >> $$log ) & \
	  count=$$((count + 1)); \
	  if test $$((count % $(ARBITER_RESERVE_JOBS))) -eq 0; then wait; fi; \
	done; wait

# The summary line of a log
arbiter_reserve_summary = grep "^arbiter_reserve: case .* stream 0 sent" $(1) | sed 's/arbiter_reserve: //'

.PHONY: arbiter_reserve arbiter_reserve_selftest

# Each time the resource returns, stream 0 must be granted within STREAMS
# grants, and its TLP must leave the port within 40 ns, plus the drain of a
# full transmit FIFO (64 link cycles) when the link is slower than the core.
# The grant count is white-box: it reads the grants and stream 0's exact bit
# inside llx_gen. A run passes only with exit status 0, its summary, its PASS
# line and no FAIL line.
arbiter_reserve:
	$(arbiter_reserve_tools)
	$(MAKE) --no-print-directory rtl_1_5
	mkdir -p $(ARBITER_RESERVE_DIR)
	@$(call arbiter_reserve_list,$(ARBITER_RESERVE_DESIGN),$(ARBITER_RESERVE_DIR)/arbiter_reserve.f)
	@echo "arbiter_reserve: $(words $(ARBITER_RESERVE_RUNS)) runs on $(ARBITER_RESERVE_DESIGN)'s RTL, case:core period:link period, logs in $(ARBITER_RESERVE_DIR)"
	@$(call arbiter_reserve_run,$(ARBITER_RESERVE_DIR)/arbiter_reserve.f,); \
	failed=0; \
	for run in $(ARBITER_RESERVE_RUNS); do \
	  set -- $$(echo "$$run" | tr : ' '); log=$(ARBITER_RESERVE_DIR)/$$1_$$2_$$3.log; \
	  if grep -qx "exit status 0" $$log && grep -q "^arbiter_reserve: case .* stream 0 sent" $$log \
	    && grep -qx "arbiter_reserve: PASS" $$log && ! grep -q "^arbiter_reserve: FAIL" $$log; then \
	    echo "arbiter_reserve: $$run passed: $$($(call arbiter_reserve_summary,$$log))"; \
	  else \
	    failed=$$((failed + 1)); \
	    echo "arbiter_reserve: $$run FAILED ($$(tail -1 $$log)), see $$log"; \
	    grep -m 5 "FAIL\|rror" $$log | sed "s/^/  /"; \
	  fi; \
	done; \
	echo "arbiter_reserve: $$failed of $(words $(ARBITER_RESERVE_RUNS)) runs failed"; \
	test $$failed -eq 0

# Every run must fail on release 1.3's RTL, and on the passed-over check: it
# must reach its summary with exit status 0 and report stream 0 passed over.
# A crash, a time-out, an assertion or a pass fails the self-test.
arbiter_reserve_selftest:
	$(arbiter_reserve_tools)
	$(MAKE) --no-print-directory rtl_1_3
	mkdir -p $(ARBITER_RESERVE_DIR)
	@$(call arbiter_reserve_list,$(ARBITER_RESERVE_FAULTY),$(ARBITER_RESERVE_DIR)/selftest.f)
	@echo "arbiter_reserve self-test: $(words $(ARBITER_RESERVE_RUNS)) runs on $(ARBITER_RESERVE_FAULTY)'s RTL, each of which must fail"
	@$(call arbiter_reserve_run,$(ARBITER_RESERVE_DIR)/selftest.f,selftest_); \
	missed=0; \
	for run in $(ARBITER_RESERVE_RUNS); do \
	  set -- $$(echo "$$run" | tr : ' '); log=$(ARBITER_RESERVE_DIR)/selftest_$$1_$$2_$$3.log; \
	  if grep -qx "exit status 0" $$log && grep -q "^arbiter_reserve: case .* stream 0 sent" $$log \
	    && grep -q "^arbiter_reserve: FAIL at .*: stream 0 passed over: [0-9]* grants to other streams" $$log \
	    && grep -q "^arbiter_reserve: FAIL, [0-9]* checks failed" $$log && ! grep -qx "arbiter_reserve: PASS" $$log; then \
	    echo "arbiter_reserve self-test: $$run failed as it must: $$(grep -m 1 'stream 0 passed over' $$log | sed 's/arbiter_reserve: //')"; \
	  else \
	    missed=$$((missed + 1)); \
	    echo "arbiter_reserve self-test: $$run was not caught by the passed-over check ($$(tail -1 $$log)), see $$log"; \
	    grep -m 5 "FAIL\|PASS\|rror" $$log | sed "s/^/  /"; \
	  fi; \
	done; \
	if test $$missed -eq 0; then \
	  echo "arbiter_reserve self-test: all $(words $(ARBITER_RESERVE_RUNS)) runs fail on release 1.3's RTL, as they must"; \
	else \
	  echo "arbiter_reserve self-test: FAIL, $$missed of $(words $(ARBITER_RESERVE_RUNS)) runs not caught"; exit 1; \
	fi
