# Tool commands of the project checks

# Run an OpenROAD Tcl script in the router
CHECK_PNR = laypnr -exit -no_init -threads 1

# Simulate a netlist from a file list, in four states and without timing
# $(call check_sim,FILE_LIST,TOP)
check_sim = poppy sim -nospecify -f $(1) --top $(2) --seed 1

# Simulate the RTL bench in two states, with one module started from random
# flop and memory contents drawn from the seed
# $(call bench_sim_random,FILE_LIST,TOP,MODULE,SEED,PLUSARGS)
bench_sim_random = poppy sim -f $(1) --top $(2) --seed $(4) --two-state=random:$(4) --two-state-module $(3) $(5)

# Simulate the RTL bench in four states from a file list
# $(call bench_sim,FILE_LIST,TOP,SEED,PLUSARGS)
bench_sim = poppy sim -f $(1) --top $(2) --seed $(3) $(4)
