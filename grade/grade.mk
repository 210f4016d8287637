# Velourite-LLX release 1.6: the 1.25 GHz grade of release 1.5, a new layout
# in release 1.5's outline with its pins

GRADE_DIR ?= build/velourite_llx_1g25
GRADE_SDC := constraints/func_1g25.sdc
GRADE_PINS := lp/pins_1_2.tcl
GRADE_CPUS ?= 0-6
GRADE_THREADS ?= 7
# The run whose figures the release records
GRADE_RUN ?= Q

.PHONY: sdc_1g25 sdc_1g25_check sdc_1g25_check_selftest synth_1g25 place_1g25 cts_1g25 global_route_1g25 final_1g25 grade_pins_check

# Write the grade's functional constraints from the 1.11 GHz ones
# Only the core period and the crossing bound change. The bound stays 100 ps
# below the core period, as at 1.11 GHz.
define grade_sdc
sed -e '1s/.*/# Velourite-LLX functional mode, 1.25 GHz grade/' \
    -e '2s/^$$/\n# Generated from constraints\/func.sdc by make sdc_1g25 (grade\/grade.mk)\n/' \
    -e 's/-name core_clk -period 900\.9 /-name core_clk -period 800 /' \
    -e 's/^set crossing_limit 800$$/set crossing_limit 700/' \
    -e 's/Bound every such path to 800 ps,/Bound every such path to 700 ps,/' \
    constraints/func.sdc
endef

sdc_1g25:
	$(grade_sdc) > $(GRADE_SDC)
	@echo "sdc 1g25: wrote $(GRADE_SDC)"

# Hold the crossing bound and the 60 ps skew limit below the core period, so
# that the bits of one Gray step cannot be sampled a cycle apart: $(1) SDC
crossing_bound_check = awk ' \
  /^create_clock -name core_clk / { for (i = 1; i < NF; i++) if ($$i == "-period") period = $$(i + 1) } \
  /^set crossing_limit / { bound = $$3 } \
  END { \
    if (period == "" || bound == "") { print "sdc 1g25: FAIL, no core period or crossing bound in $(1)"; exit 1 } \
    if (bound + 60 >= period) { printf "sdc 1g25: FAIL, crossing bound %s ps and 60 ps of skew reach the core period %s ps\n", bound, period; exit 1 } \
    printf "sdc 1g25: crossing bound %s ps and 60 ps of skew stay below the core period %s ps\n", bound, period \
  }' $(1)

sdc_1g25_check:
	@mkdir -p $(GRADE_DIR)
	$(grade_sdc) > $(GRADE_DIR)/func_1g25.sdc
	cmp $(GRADE_DIR)/func_1g25.sdc $(GRADE_SDC)
	@test $$(diff constraints/func.sdc $(GRADE_SDC) | grep -c '^>') -eq 6 || { echo "sdc 1g25: FAIL, expected six changed lines"; exit 1; }
	@$(call crossing_bound_check,$(GRADE_SDC))
	@echo "sdc 1g25: $(GRADE_SDC) is constraints/func.sdc with the 0.8 ns period and the 700 ps crossing bound"

# Show the bound check failing on the grade's constraints with the 1.11 GHz
# 800 ps bound
sdc_1g25_check_selftest:
	@mkdir -p $(GRADE_DIR)
	sed 's/^set crossing_limit 700$$/set crossing_limit 800/' $(GRADE_SDC) > $(GRADE_DIR)/func_1g25_bound_800.sdc
	! cmp -s $(GRADE_DIR)/func_1g25_bound_800.sdc $(GRADE_SDC)
	! $(call crossing_bound_check,$(GRADE_DIR)/func_1g25_bound_800.sdc)
	@echo "sdc 1g25 self-test: the bound check failed as expected on an 800 ps bound"

# Synthesis of release 1.5's RTL at the grade's period
synth_1g25: $(GRADE_DIR)/synth/velourite_llx.v

$(GRADE_DIR)/synth/velourite_llx.v: TOOL_CPUS = $(GRADE_CPUS)
$(GRADE_DIR)/synth/velourite_llx.v: TOOL_THREADS = $(GRADE_THREADS)

$(GRADE_DIR)/synth/velourite_llx.v: $(RTL_1_5_DIR)/patched $(GRADE_SDC) tools/synth.tcl
	@mkdir -p $(GRADE_DIR)/synth
	@echo "synthesis: release 1.5's RTL at 0.8 ns"
	RTL_DIR=$(RTL_1_5_DIR)/rtl CLOCK_GATE_BITS= $(call run_synthesis,$(GRADE_DIR)/synth,$(GRADE_SDC))
	@grep -E "SEQ-011|FLOW-040|^area" $(GRADE_DIR)/synth/synth.log

# The layout, by the flow's own stages, with release 1.5's pins
# The routed ECO repairs setup up to 25 ps on the sign-off reading, about
# 3% of the period, in place of release 1.1's 57 ps.
GRADE_ECO_SETUP_TARGET := 25
GRADE_MAKE = $(MAKE) BUILD_DIR=$(GRADE_DIR) PIN_TCL=$(GRADE_PINS) FUNC_SDC=$(GRADE_SDC) ECO_SETUP_TARGET=$(GRADE_ECO_SETUP_TARGET) \
  TOOL_CPUS=$(GRADE_CPUS) BACK_END_CPUS=$(GRADE_CPUS) TOOL_THREADS=$(GRADE_THREADS) \
  -o $(GRADE_DIR)/synth/velourite_llx.v

place_1g25: $(GRADE_DIR)/synth/velourite_llx.v
	$(GRADE_MAKE) place

cts_1g25: $(GRADE_DIR)/synth/velourite_llx.v
	$(GRADE_MAKE) cts

global_route_1g25: $(GRADE_DIR)/synth/velourite_llx.v
	$(GRADE_MAKE) global_route

final_1g25: $(GRADE_DIR)/synth/velourite_llx.v
	$(GRADE_MAKE) final

# Compare the pins with release 1.5's final DEF
grade_pins_check: $(LP_DIR)/final/velourite_llx.def flow/pins_from_def.py
	@mkdir -p $(GRADE_DIR)
	python3 flow/pins_from_def.py $< $(GRADE_DIR)/pins_1_5.tcl
	tail -n +2 $(GRADE_PINS) > $(GRADE_DIR)/pins_committed.txt
	tail -n +2 $(GRADE_DIR)/pins_1_5.tcl | cmp - $(GRADE_DIR)/pins_committed.txt
	@echo "grade pins: $(GRADE_PINS) matches release 1.5's final DEF"

# The project's checks, the stand-alone SDC, the hand-off and the pictures on
# the grade's layout, under the grade's constraints
GRADE_FINAL_MAKE = $(MAKE) BUILD_DIR=$(GRADE_DIR) CHECK_DESIGN=$(GRADE_DIR) CHECK_BUILD=$(GRADE_DIR)/checks \
  FUNC_SDC=$(GRADE_SDC) -o $(GRADE_DIR)/final.gds -o $(GRADE_DIR)/synth/velourite_llx.v
GRADE_HANDOFF_DIR := build/handoff_1g25
GRADE_SIGNOFF_DIR ?= build/signoff/velourite_llx_1g25

.PHONY: grade_views grade_checks grade_clock_report_selftest grade_handoff_sdc_check grade_handoff grade_images \
  grade_power_breakdown grade_equivalence grade_equivalence_selftest grade_leakage

grade_views:
	$(GRADE_FINAL_MAKE) views

grade_checks:
	$(GRADE_FINAL_MAKE) checks

grade_clock_report_selftest:
	$(MAKE) lp_clock_report_selftest LP_DIR=$(GRADE_DIR) FUNC_SDC=$(GRADE_SDC)

grade_handoff_sdc_check:
	$(GRADE_FINAL_MAKE) -j 4 handoff_sdc_check TOOL_THREADS=2

grade_handoff:
	$(GRADE_FINAL_MAKE) handoff HANDOFF_DIR=$(GRADE_HANDOFF_DIR)

grade_images:
	@mkdir -p $(GRADE_DIR)/images
	$(GRADE_FINAL_MAKE) routed_images RUNS_DIR=$(GRADE_DIR)/images
	cp $(GRADE_DIR)/images/velourite_llx_routed.png $(RUNS_DIR)/velourite_llx_1_6_routed.png
	cp $(GRADE_DIR)/images/velourite_llx_clock.png $(RUNS_DIR)/velourite_llx_1_6_clock.png

# Power breakdown of a sign-off run with the power check
grade_power_breakdown:
	python3 scripts/power_breakdown.py $(GRADE_SIGNOFF_DIR) --label "release 1.6 (run $(GRADE_RUN))" --json $(GRADE_DIR)/power_breakdown.json \
	  > $(GRADE_DIR)/power_breakdown.txt
	@head -14 $(GRADE_DIR)/power_breakdown.txt

# Equivalence of the grade's layout by release 1.5's three links, since the
# grade keeps release 1.5's RTL
grade_equivalence:
	$(MAKE) lp_equivalence LP_DIR=$(GRADE_DIR)

grade_equivalence_selftest:
	$(MAKE) lp_equivalence_selftest LP_DIR=$(GRADE_DIR)

# Leakage of release 1.5's and the grade's layouts at SS and TT
grade_leakage:
	@mkdir -p $(GRADE_DIR)
	@for layout in $(LP_DIR) $(GRADE_DIR); do for corner in ss tt; do \
	  CHECK_DEF=$$layout/final/velourite_llx.def CHECK_CORNER=$$corner $(CHECK_PNR) checks/leakage.tcl 2>&1 \
	    | grep -E "^leakage:|^(Sequential|Combinational|Macro|Total) "; \
	done; done > $(GRADE_DIR)/leakage.txt
	@test $$(grep -c "^Total" $(GRADE_DIR)/leakage.txt) -eq 4 || { cat $(GRADE_DIR)/leakage.txt; echo "grade leakage: FAIL, a corner gave no total"; exit 1; }
	@cat $(GRADE_DIR)/leakage.txt

# Slack profiles of release 1.5's layout at its own period and at the grade's,
# and of the grade's layout, copied to runs/
PROFILE_RUNS := $(GRADE_DIR)/profiles
PROFILE_MAKE = $(MAKE) slack_profile PROFILE_SDC_SHIFT=constraints/shift.sdc

.PHONY: profile_1_5 profile_1_5_at_1g25 profile_1g25

profile_1_5:
	$(PROFILE_MAKE) PROFILE_DEF=$(LP_DIR)/final/velourite_llx.def PROFILE_SPEF=$(LP_DIR)/final.spef \
	  PROFILE_SDC_FUNC=constraints/func.sdc PROFILE_OUT=$(PROFILE_RUNS)/release_1_5 \
	  PROFILE_LABEL="release 1.5 (run $(LP_RUN)) at its own period, core_clk 0.9009 ns"
	cp $(PROFILE_RUNS)/release_1_5/slack_profile.txt $(RUNS_DIR)/slack_profile_1_5.txt

profile_1_5_at_1g25:
	$(PROFILE_MAKE) PROFILE_DEF=$(LP_DIR)/final/velourite_llx.def PROFILE_SPEF=$(LP_DIR)/final.spef \
	  PROFILE_SDC_FUNC=$(GRADE_SDC) PROFILE_OUT=$(PROFILE_RUNS)/release_1_5_at_1g25 \
	  PROFILE_LABEL="release 1.5 (run $(LP_RUN)) under the grade's constraints, core_clk 0.8 ns"
	cp $(PROFILE_RUNS)/release_1_5_at_1g25/slack_profile.txt $(RUNS_DIR)/slack_profile_1_5_at_1g25.txt

profile_1g25:
	$(PROFILE_MAKE) PROFILE_DEF=$(GRADE_DIR)/final/velourite_llx.def PROFILE_SPEF=$(GRADE_DIR)/final.spef \
	  PROFILE_SDC_FUNC=$(GRADE_SDC) PROFILE_OUT=$(PROFILE_RUNS)/release_1_6 \
	  PROFILE_LABEL="release 1.6 (run $(GRADE_RUN)) at core_clk 0.8 ns"
	cp $(PROFILE_RUNS)/release_1_6/slack_profile.txt $(RUNS_DIR)/slack_profile_1g25.txt
