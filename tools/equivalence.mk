# Velourite-LLX equivalence of the last netlist to the RTL

BUILD_DIR ?= build/velourite_llx
FLOW_RTL ?= rtl/llx_pkg.sv $(filter-out rtl/llx_pkg.sv,$(wildcard rtl/*.sv))
EQUIVALENCE_DIR := $(BUILD_DIR)/equivalence
EQUIVALENCE_BUDGET ?= 900
EQUIVALENCE_THREADS ?= 4
EQUIVALENCE_CPUS ?= 0-3
EQUIVALENCE_REMOVED_PORTS := scan_out

# Slow-corner Liberty, macros last
# The checker refuses a path through a symbolic link, so the kit is named by
# its real path.
EQUIVALENCE_LIB_DIR = $(realpath $(FLOW_HOME))/platforms/asap7/lib/NLDM
EQUIVALENCE_LIBS = $(foreach vt,LVT SLVT, \
  $(EQUIVALENCE_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(EQUIVALENCE_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(EQUIVALENCE_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(EQUIVALENCE_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(EQUIVALENCE_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz) \
  $(foreach macro,fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeregfile_128x64 fakeregfile_64x64, \
  $(EQUIVALENCE_LIB_DIR)/$(macro).lib)

.PHONY: equivalence

# EQUIVALENCE_NETLIST names a routed netlist to check in place of the newest
# of the build folder
EQUIVALENCE_NETLIST ?=
EQUIVALENCE_HINTS ?= $(BUILD_DIR)/synth/stages
EQUIVALENCE_INPUTS ?= $(if $(EQUIVALENCE_NETLIST),$(EQUIVALENCE_NETLIST),$(BUILD_DIR)/placed.odb) $(BUILD_DIR)/synth/velourite_llx.v

equivalence: $(EQUIVALENCE_INPUTS)
	@rm -rf $(EQUIVALENCE_DIR)
	@mkdir -p $(EQUIVALENCE_DIR)/inputs

# Write the reference from the RTL
	@echo "equivalence: reference from $(words $(FLOW_RTL)) RTL files"
	@gatesyn ref --top velourite_llx $(addprefix --lib ,$(EQUIVALENCE_LIBS)) \
	  $(addprefix --remove-port ,$(EQUIVALENCE_REMOVED_PORTS)) --threads $(EQUIVALENCE_THREADS) \
	  --findings $(EQUIVALENCE_DIR)/reference.findings -o $(EQUIVALENCE_DIR)/inputs/reference.v \
	  $(FLOW_RTL) > $(EQUIVALENCE_DIR)/reference.log 2>&1 \
	  || { tail -5 $(EQUIVALENCE_DIR)/reference.log; echo "equivalence: FAIL, no reference"; exit 1; }

# Take the routed netlist if it is newer than the placement
	@if [ -n "$(EQUIVALENCE_NETLIST)" ]; then \
	  echo "equivalence: routed netlist $(EQUIVALENCE_NETLIST)"; \
	  cp $(EQUIVALENCE_NETLIST) $(EQUIVALENCE_DIR)/layout.v; \
	elif [ -f $(BUILD_DIR)/final.v ] && [ $(BUILD_DIR)/final.v -nt $(BUILD_DIR)/placed.odb ]; then \
	  echo "equivalence: routed netlist $(BUILD_DIR)/final.v"; \
	  ln -f $(BUILD_DIR)/final.v $(EQUIVALENCE_DIR)/layout.v 2> /dev/null || cp $(BUILD_DIR)/final.v $(EQUIVALENCE_DIR)/layout.v; \
	else \
	  echo "equivalence: placed netlist from $(BUILD_DIR)/placed.odb"; \
	  LAYOUT_DB=$(BUILD_DIR)/placed.odb NETLIST=$(EQUIVALENCE_DIR)/layout.v \
	    laypnr -no_splash -exit -threads 1 -log $(EQUIVALENCE_DIR)/write_netlist.log flow/write_netlist.tcl > /dev/null 2>&1 \
	    || { echo "equivalence: FAIL, no netlist from the placed database"; exit 1; }; \
	fi

# Prepare the netlist copy, hints and job
	@cp -rl $(EQUIVALENCE_HINTS) $(EQUIVALENCE_DIR)/inputs/stages 2> /dev/null || cp -r $(EQUIVALENCE_HINTS) $(EQUIVALENCE_DIR)/inputs/stages
	@tclsh tools/equivalence_job.tcl $(EQUIVALENCE_DIR) $(EQUIVALENCE_DIR)/layout.v "$(EQUIVALENCE_REMOVED_PORTS)" \
	  $(EQUIVALENCE_BUDGET) $(EQUIVALENCE_THREADS) $(EQUIVALENCE_LIBS)

# Run the check in the real folder
	@echo "equivalence: checking with a budget of $(EQUIVALENCE_BUDGET) s"
	@cd -P $(EQUIVALENCE_DIR) || exit 1; \
	  start=$$(date +%s); \
	  taskset -c $(EQUIVALENCE_CPUS) eqcheck --config job.yaml 2>&1 | tee eqcheck.out | grep --line-buffered "^eqcheck:"; \
	  status=$${PIPESTATUS[0]}; \
	  seconds=$$(( $$(date +%s) - start )); \
	  verdict=$$(sed -n "s/.*Verdict: \([A-Z-]* (exit [0-9]*)\).*/\1/p" eqcheck.out | tail -1); \
	  if [ $$status -ne 0 ]; then \
	    grep -E "diagnosis|Verdict" eqcheck.out | cut -c1-400 | tail -12; \
	    echo "equivalence: FAIL, $${verdict:-exit $$status} in $$seconds s, see $(EQUIVALENCE_DIR)/eqcheck.out"; \
	    exit 1; \
	  fi; \
	  echo "equivalence: PASS, $$verdict in $$seconds s"

# Equivalence of a routed netlist to a synthesized one, register by register
# $(EQUIVALENCE_GOLDEN) and $(EQUIVALENCE_NETLIST) name the two netlists.
EQUIVALENCE_GOLDEN ?=
EQUIVALENCE_PAIRED_DIR ?= $(BUILD_DIR)/equivalence_paired

.PHONY: equivalence_paired

equivalence_paired:
	@test -f "$(EQUIVALENCE_GOLDEN)" && test -f "$(EQUIVALENCE_NETLIST)" \
	  || { echo "equivalence: FAIL, missing netlist '$(EQUIVALENCE_GOLDEN)' or '$(EQUIVALENCE_NETLIST)'"; exit 1; }
	@rm -rf $(EQUIVALENCE_PAIRED_DIR)
	@EQUIVALENCE_CLOCK_GATES=$(EQUIVALENCE_CLOCK_GATE_KEY) tclsh tools/equivalence_paired_job.tcl $(EQUIVALENCE_PAIRED_DIR) $(EQUIVALENCE_GOLDEN) $(EQUIVALENCE_NETLIST) \
	  "$(EQUIVALENCE_REMOVED_PORTS)" $(EQUIVALENCE_BUDGET) $(EQUIVALENCE_THREADS) $(EQUIVALENCE_LIBS)
	@echo "equivalence: $(EQUIVALENCE_NETLIST) against $(EQUIVALENCE_GOLDEN), registers paired"
	@cd -P $(EQUIVALENCE_PAIRED_DIR) || exit 1; \
	  start=$$(date +%s); \
	  taskset -c $(EQUIVALENCE_CPUS) eqcheck --config job.yaml > eqcheck.out 2>&1; \
	  status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  verdict=$$(sed -n "s/.*Verdict: \([A-Z-]* (exit [0-9]*)\).*/\1/p" eqcheck.out | tail -1); \
	  if [ $$status -ne 0 ]; then \
	    grep -E "diagnosis|Verdict|Found difference" eqcheck.out | cut -c1-400 | tail -12; \
	    echo "equivalence: FAIL, $${verdict:-exit $$status} in $$seconds s, see $(EQUIVALENCE_PAIRED_DIR)/eqcheck.out"; \
	    exit 1; \
	  fi; \
	  echo "equivalence: PASS, $$verdict in $$seconds s, registers paired"

# Equivalence across memory clock gates
# A gate in front of a macro's clock pin changes what that pin sees, so a
# reference that reads the macros as boxes differs from the netlist there.
# The macros of EQUIVALENCE_MACROS are read instead as a box named
# <macro>_core inside a shell: behind a kit clock gate on the macro's own
# enable in the reference (EQUIVALENCE_GATED_SHELLS), alone in the netlist
# (EQUIVALENCE_PLAIN_SHELLS). equivalence_macros proves the two shells equal
# around each macro's model in EQUIVALENCE_MODEL_DIR.
EQUIVALENCE_MACROS ?=
EQUIVALENCE_GATED_SHELLS ?=
EQUIVALENCE_PLAIN_SHELLS ?=
EQUIVALENCE_BOXES ?=
EQUIVALENCE_MODEL_DIR ?= macros
EQUIVALENCE_GATE_NAMES ?=
EQUIVALENCE_GATES_AS_ENABLES ?=
EQUIVALENCE_GATES_DIR ?= $(BUILD_DIR)/equivalence_gates
EQUIVALENCE_MACROS_DIR ?= $(BUILD_DIR)/equivalence_macros
EQUIVALENCE_LAYOUT_NETLIST ?= $(BUILD_DIR)/equivalence_netlist/layout.v
EQUIVALENCE_CLOCKS := core_clk lnk_clk hst_clk scan_clk
EQUIVALENCE_CLOCK_GATE_KEY = $(if $(EQUIVALENCE_GATES_AS_ENABLES),as_enables)
EQUIVALENCE_CELL_LIBS = $(filter-out $(foreach macro,$(EQUIVALENCE_MACROS),%/$(macro).lib),$(EQUIVALENCE_LIBS))

# Run the job of folder $(1), which passes on exit 0 alone
define run_equivalence_job
cd -P $(1) || exit 1; \
start=$$(date +%s); \
taskset -c $(EQUIVALENCE_CPUS) eqcheck --config job.yaml > eqcheck.out 2>&1; \
status=$$?; \
seconds=$$(( $$(date +%s) - start )); \
verdict=$$(sed -n "s/.*Verdict: \([A-Z-]* (exit [0-9]*)\).*/\1/p" eqcheck.out | tail -1); \
if [ $$status -ne 0 ]; then \
  grep -E "diagnosis|Verdict|Found difference" eqcheck.out | cut -c1-400 | tail -12; \
  echo "equivalence: FAIL, $${verdict:-exit $$status} in $$seconds s, see $(1)/eqcheck.out"; \
  exit 1; \
fi; \
echo "equivalence: PASS, $$verdict in $$seconds s"
endef

.PHONY: equivalence_layout_netlist equivalence_gates equivalence_macros

# The layout's netlist: EQUIVALENCE_NETLIST if given, else the placed one
equivalence_layout_netlist:
	@mkdir -p $(dir $(EQUIVALENCE_LAYOUT_NETLIST))
	@if [ -n "$(EQUIVALENCE_NETLIST)" ]; then \
	  echo "equivalence: layout netlist $(EQUIVALENCE_NETLIST)"; \
	  cp $(EQUIVALENCE_NETLIST) $(EQUIVALENCE_LAYOUT_NETLIST); \
	else \
	  echo "equivalence: layout netlist from $(BUILD_DIR)/placed.odb"; \
	  LAYOUT_DB=$(BUILD_DIR)/placed.odb NETLIST=$(EQUIVALENCE_LAYOUT_NETLIST) \
	    taskset -c $(EQUIVALENCE_CPUS) laypnr -no_splash -exit -threads 1 \
	    -log $(dir $(EQUIVALENCE_LAYOUT_NETLIST))write_netlist.log flow/write_netlist.tcl > /dev/null 2>&1 \
	    || { echo "equivalence: FAIL, no netlist from the placed database"; exit 1; }; \
	fi

# A netlist against the RTL of FLOW_RTL with the macros as shells, with the
# hints of EQUIVALENCE_HINTS
equivalence_gates:
	@test -f "$(EQUIVALENCE_NETLIST)" && test -d "$(EQUIVALENCE_HINTS)" \
	  || { echo "equivalence: FAIL, missing netlist '$(EQUIVALENCE_NETLIST)' or hints '$(EQUIVALENCE_HINTS)'"; exit 1; }
	@rm -rf $(EQUIVALENCE_GATES_DIR)
	@mkdir -p $(EQUIVALENCE_GATES_DIR)/inputs

# Write the reference with the gated shells
	@echo "equivalence: reference from $(words $(FLOW_RTL)) RTL files and gated shells of $(words $(EQUIVALENCE_MACROS)) macros"
	@taskset -c $(EQUIVALENCE_CPUS) gatesyn ref --top velourite_llx $(addprefix --lib ,$(EQUIVALENCE_CELL_LIBS)) \
	  $(foreach macro,$(EQUIVALENCE_MACROS),--blackbox $(macro)_core) \
	  $(addprefix --remove-port ,$(EQUIVALENCE_REMOVED_PORTS)) --threads $(EQUIVALENCE_THREADS) \
	  --findings $(EQUIVALENCE_GATES_DIR)/reference.findings -o $(EQUIVALENCE_GATES_DIR)/inputs/reference.v \
	  $(FLOW_RTL) $(EQUIVALENCE_GATED_SHELLS) $(EQUIVALENCE_BOXES) > $(EQUIVALENCE_GATES_DIR)/reference.log 2>&1 \
	  || { tail -5 $(EQUIVALENCE_GATES_DIR)/reference.log; echo "equivalence: FAIL, no reference"; exit 1; }

# Prepare the netlist, plain shells, hints and job
	@tclsh tools/equivalence_gates_job.tcl $(EQUIVALENCE_GATES_DIR) -netlist $(EQUIVALENCE_NETLIST) \
	  -removed "$(EQUIVALENCE_REMOVED_PORTS)" -shells $(EQUIVALENCE_PLAIN_SHELLS) -renames "$(EQUIVALENCE_GATE_NAMES)" \
	  -clocks "$(EQUIVALENCE_CLOCKS)" -constants scan_en=0 -clock_gates "$(EQUIVALENCE_CLOCK_GATE_KEY)" \
	  -hints $(EQUIVALENCE_HINTS) -budget $(EQUIVALENCE_BUDGET) -threads $(EQUIVALENCE_THREADS) \
	  $(addprefix -lib ,$(EQUIVALENCE_CELL_LIBS))

# Run the check
	@echo "equivalence: $(EQUIVALENCE_NETLIST) against gated shells, budget $(EQUIVALENCE_BUDGET) s"
	@$(call run_equivalence_job,$(EQUIVALENCE_GATES_DIR))

# Each macro's gated shell against its plain shell, around its model
equivalence_macros: $(addprefix equivalence_macro_,$(EQUIVALENCE_MACROS))
	@test -n "$(EQUIVALENCE_MACROS)" || { echo "equivalence: FAIL, no macros named"; exit 1; }

# The model is synthesized inside the gated shell, and that netlist is proved
# equal to the gated shell, then to the plain one with the gates as enables.
# The largest model holds 32,768 bits, over synthesis's default memory limit.
equivalence_macro_%:
	@rm -rf $(EQUIVALENCE_MACROS_DIR)/$*
	@mkdir -p $(EQUIVALENCE_MACROS_DIR)/$*/gated/inputs $(EQUIVALENCE_MACROS_DIR)/$*/plain/inputs

# Name every model after its shell's box
	@for macro in $(EQUIVALENCE_MACROS); do \
	  sed "s/^module $$macro\b/module $${macro}_core/" $(EQUIVALENCE_MODEL_DIR)/$$macro.v; \
	done > $(EQUIVALENCE_MACROS_DIR)/$*/models.v

# Synthesize the gated shell
	@echo "equivalence: $* in its gated shell, synthesized"
	@taskset -c $(EQUIVALENCE_CPUS) gatesyn --top $* $(addprefix --lib ,$(EQUIVALENCE_CELL_LIBS)) \
	  --threads $(EQUIVALENCE_THREADS) --same-polarity --mem-max-bits 65536 \
	  --stages $(EQUIVALENCE_MACROS_DIR)/$*/stages -o $(EQUIVALENCE_MACROS_DIR)/$*/netlist.v \
	  $(EQUIVALENCE_GATED_SHELLS) $(EQUIVALENCE_MACROS_DIR)/$*/models.v > $(EQUIVALENCE_MACROS_DIR)/$*/synth.log 2>&1 \
	  || { tail -5 $(EQUIVALENCE_MACROS_DIR)/$*/synth.log; echo "equivalence: FAIL, no netlist of $*"; exit 1; }

# Prove the netlist against both shells
	@clocks="$$(sed -n 's/.*posedge \([a-z_]*\).*/\1/p' $(EQUIVALENCE_MODEL_DIR)/$*.v | sort -u | tr '\n' ' ')"; \
	for shell in gated plain; do \
	  work=$(EQUIVALENCE_MACROS_DIR)/$*/$$shell; \
	  shells=$(EQUIVALENCE_GATED_SHELLS); gates=""; \
	  if [ $$shell = plain ]; then shells=$(EQUIVALENCE_PLAIN_SHELLS); gates=as_enables; fi; \
	  taskset -c $(EQUIVALENCE_CPUS) gatesyn ref --top $* $(addprefix --lib ,$(EQUIVALENCE_CELL_LIBS)) \
	    --threads $(EQUIVALENCE_THREADS) -o $$work/inputs/reference.v $$shells $(EQUIVALENCE_MACROS_DIR)/$*/models.v \
	    > $$work/reference.log 2>&1 \
	    || { tail -5 $$work/reference.log; echo "equivalence: FAIL, no reference of $*"; exit 1; }; \
	  tclsh tools/equivalence_gates_job.tcl $$work -top $* -netlist $(EQUIVALENCE_MACROS_DIR)/$*/netlist.v \
	    -clocks "$$clocks" -clock_gates "$$gates" -hints $(EQUIVALENCE_MACROS_DIR)/$*/stages \
	    -budget $(EQUIVALENCE_BUDGET) -threads $(EQUIVALENCE_THREADS) $(addprefix -lib ,$(EQUIVALENCE_CELL_LIBS)) > /dev/null \
	    || exit 1; \
	  echo "equivalence: $* netlist against its $$shell shell"; \
	  ( $(call run_equivalence_job,$$work) ) || exit 1; \
	done

# Print the first difference that the checker found in the jobs under a folder
equivalence_first_difference = grep -rh -m1 --include=eqcheck.out "Found difference" $(1) | cut -c1-200
