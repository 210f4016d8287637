# Velourite-LLX back-end tool commands

TOOL_THREADS ?= 8
BACK_END_CPUS ?= 0-7

# Layout stage on pinned cores: $(1) stage script, $(2) log, $(3) environment
run_back_end = $(3) BUILD_DIR=$(BUILD_DIR) taskset -c $(BACK_END_CPUS) laypnr -no_splash -exit -threads $(TOOL_THREADS) -log $(2) $(1) > /dev/null 2>&1
