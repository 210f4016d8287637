# Velourite-LLX tool commands

TOOL_THREADS ?= 8
TOOL_CPUS ?= 0-7

# Synthesis on pinned cores: $(1) output folder, $(2) constraints
run_synthesis = taskset -c $(TOOL_CPUS) gatesyn tools/synth.tcl $(1) $(2) $(TOOL_THREADS) > $(1)/synth.log 2>&1

# Layout stage on pinned cores: $(1) stage script, $(2) log
run_layout = BUILD_DIR=$(BUILD_DIR) taskset -c $(TOOL_CPUS) laypnr -no_splash -exit -threads $(TOOL_THREADS) -log $(2) $(1) > /dev/null 2>&1
