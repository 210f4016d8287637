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
	@tclsh tools/equivalence_paired_job.tcl $(EQUIVALENCE_PAIRED_DIR) $(EQUIVALENCE_GOLDEN) $(EQUIVALENCE_NETLIST) \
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
