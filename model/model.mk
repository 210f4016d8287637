# Protocol models

MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4
MODEL_SECONDS ?= 300
RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_CFLAGS ?= -O2 -mcx16

# The pipeline model runs twice, once for each loop.
MODEL_RUNS := replay_protocol issue_loop replay_rewind

.PHONY: model

model:
	@command -v $(RUMUR) >/dev/null 2>&1 || { echo "model: rumur not found, install the Debian package rumur" >&2; exit 1; }
	@mkdir -p $(MODEL_BUILD)

	@# Copy the sources, setting the loop that the pipeline model checks
	@cp model/replay_protocol.m $(MODEL_BUILD)/replay_protocol.m
	@sed 's/^  CHECK_ISSUE : .*;/  CHECK_ISSUE : true;/' model/issue_replay_pipeline.m > $(MODEL_BUILD)/issue_loop.m
	@sed 's/^  CHECK_ISSUE : .*;/  CHECK_ISSUE : false;/' model/issue_replay_pipeline.m > $(MODEL_BUILD)/replay_rewind.m

	@# Build and run each verifier
	@for run in $(MODEL_RUNS); do \
	  echo "model: building $$run"; \
	  $(RUMUR) --threads $(MODEL_THREADS) --output $(MODEL_BUILD)/$$run.c $(MODEL_BUILD)/$$run.m || exit 1; \
	  $(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$$run $(MODEL_BUILD)/$$run.c -lpthread || exit 1; \
	  echo "model: checking $$run"; \
	  start=$$(date +%s); \
	  timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$$run > $(MODEL_BUILD)/$$run.log 2>&1; \
	  status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  grep -E "states, .* rules fired" $(MODEL_BUILD)/$$run.log | sed "s/^[[:space:]]*/model: $$run: /"; \
	  if [ $$status -eq 124 ]; then \
	    echo "model: $$run: FAIL, still running after $(MODEL_SECONDS) s" >&2; exit 1; \
	  elif [ $$status -ne 0 ]; then \
	    grep -A2 "error trace for\|property .* violated" $(MODEL_BUILD)/$$run.log | sed "s/^/model: $$run: /" >&2; \
	    echo "model: $$run: FAIL, trace in $(MODEL_BUILD)/$$run.log" >&2; exit 1; \
	  fi; \
	  echo "model: $$run: PASS in $$seconds s"; \
	done
	@echo "model: all checks passed"
