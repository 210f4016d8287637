# Velourite-LLX

SHELL := /bin/bash
CONFIG := signoff/velourite_llx.toml
CONFIG_1_2 := signoff/velourite_llx_1_2.toml
CONFIG_1_5 := signoff/velourite_llx_1_5.toml
CONFIG_1G25 := signoff/velourite_llx_1g25.toml
CI_DIR := build/ci

.PHONY: all
all: place

include flow/flow.mk
-include tools/equivalence.mk
-include flow/back_end.mk
# The project's checks time the layout on its hand-off SPEF
LAYOUT_SPEF ?= $(CHECK_DESIGN)/final.spef
-include checks/checks.mk
-include model/model.mk
-include eco/eco.mk
-include lp/lp.mk
-include grade/grade.mk
-include grade/profile.mk
-include tests/ctrl_clear/ctrl_clear.mk
-include tests/arbiter_reserve/arbiter_reserve.mk
-include tests/far_end/far_end.mk
-include tests/initfc_repeat/initfc_repeat.mk
-include tests/tag_error/tag_error.mk
-include tests/reset_sync/reset_sync.mk
-include tests/clock_hold/clock_hold.mk
-include tests/gen_busy/gen_busy.mk
-include tests/memory_gates/memory_gates.mk

.PHONY: design-json lint function ci ci_1_2 ci_1_5 ci_1_6 signoff handoff flow-gate-selftest signoff_1_2 handoff_1_2 signoff_1_5 handoff_1_5 signoff_1_6 handoff_1_6

# Regenerate design.json from the file lists
design-json:
	python3 scripts/design_json.py

# Lint the RTL
lint:
	verilator --lint-only -Wall -Wno-fatal -Irtl $(FLOW_RTL) macros/*.v tb/cells/*.v --top-module velourite_llx

# Bench, design and lock, as sign-off judges them
function:
	signoff run $(CONFIG) --only lock,design,bench --out $(CI_DIR)/function

# Every landing: lock, design, bench, the flow as far as it goes, early
# sign-off on the placed layout, the floorplan targets, the project's checks
# and the stand-alone SDC
ci:
	signoff lock
	python3 scripts/design_json.py --check
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out $(CI_DIR)/function
	$(MAKE) -f tb/bench.mk bench_power_on
	$(MAKE) -f tb/jitter.mk bench_jitter
	$(MAKE) place
	signoff run $(CONFIG) --early $(BUILD_DIR)/placed.def --out $(CI_DIR)/early
	$(MAKE) check_floorplan check_floorplan_selftest
	$(MAKE) final
	$(MAKE) equivalence
	python3 scripts/flow_gate.py $(BUILD_DIR)/logs signoff/pending
	$(MAKE) flow-gate-selftest checks-selftest
	$(MAKE) checks
	$(MAKE) -j 4 handoff_sdc_check TOOL_THREADS=2
	$(MAKE) handoff_sdc_selftest TOOL_THREADS=2
	$(MAKE) ci_1_2
	$(MAKE) rtl_1_5
	$(MAKE) final_1g25 GRADE_CPUS=8-14 > build/ci_1g25_layout.log 2>&1 & grade=$$!; \
	$(MAKE) ci_1_5; status=$$?; \
	wait $$grade || { tail -20 build/ci_1g25_layout.log; exit 1; }; exit $$status
	$(MAKE) ci_1_6

# Release 1.2 in CI: its RTL's function checks, the ECO on the layout just
# built, its equivalence, the frozen layers and the project's checks
ci_1_2:
	$(MAKE) rtl_1_2
	signoff run $(CONFIG_1_2) --only lock,design,bench,coverage -j 4 --out $(CI_DIR)/function_1_2
	$(MAKE) -f tb/jitter.mk bench_jitter JITTER_DESIGN=design_1_2.json
	$(MAKE) -f tb/bench.mk bench_power_on BENCH_DESIGN=design_1_2.json
	$(MAKE) eco_final synth_1_2
	$(MAKE) eco_equivalence eco_equivalence_selftest
	signoff run $(CONFIG_1_2) --only frozen --out $(CI_DIR)/frozen_1_2
	$(MAKE) eco_checks
	$(MAKE) -f tb/bench.mk bench_revision
	$(MAKE) ctrl_clear ctrl_clear_selftest
	$(MAKE) $(UNIT_TESTS)

# Unit tests of the mutants that survive the bench, each with its self-test
UNIT_TESTS := reset_sync reset_sync_selftest clock_hold clock_hold_selftest gen_busy gen_busy_selftest
UNIT_TESTS_1_5 := $(UNIT_TESTS) memory_gates memory_gates_selftest

# Whole-block tests of the mended faults, each with its self-test on release
# 1.3's RTL
FIX_TESTS := arbiter_reserve arbiter_reserve_selftest tag_error tag_error_selftest initfc_repeat initfc_repeat_selftest

# Release 1.5 in CI: its RTL's function checks, the unit and fault tests, its
# layout through routing with the early checks and the flow gate, and the
# frozen pins and outline against the release 1.2 layout just built. The
# layout is built on seven threads, as its recorded run, on cores 0 to 6
# while the grade takes 8 to 14.
LP_CI_CORES = TOOL_CPUS=0-6 BACK_END_CPUS=0-6 TOOL_THREADS=7
ci_1_5:
	$(MAKE) rtl_1_5
	signoff run $(CONFIG_1_5) --only lock,design,bench,coverage -j 4 --out $(CI_DIR)/function_1_5
	$(MAKE) ctrl_clear ctrl_clear_selftest RTL_DIR=$(RTL_1_5_DIR)/rtl
	$(MAKE) $(UNIT_TESTS_1_5) RTL_DIR=$(RTL_1_5_DIR)/rtl
	$(MAKE) $(FIX_TESTS)
	$(MAKE) place_1_5 $(LP_CI_CORES)
	signoff run $(CONFIG_1_5) --early $(LP_DIR)/placed.def --out $(CI_DIR)/early_1_5
	$(MAKE) final_1_5 $(LP_CI_CORES)
	python3 scripts/flow_gate.py $(LP_DIR)/logs signoff/pending
	$(MAKE) lp_pins_check
	signoff run $(CONFIG_1_5) --only frozen --out $(CI_DIR)/frozen_1_5

# Release 1.6 in CI: the grade's constraints and function checks at 0.8 ns,
# the far-end runs on both sides of each replay boundary (DR-29),
# its layout through routing with the early checks and the flow gate, and the
# frozen pins and outline against release 1.5's layout. The grade's layout is
# built on cores 8 to 14 while ci_1_5 runs, so the layout steps here find it
# done.
ci_1_6:
	$(MAKE) sdc_1g25_check sdc_1g25_check_selftest
	signoff run $(CONFIG_1G25) --only lock,design,bench,coverage -j 4 --out $(CI_DIR)/function_1g25
	$(MAKE) far_end far_end_selftest
	$(MAKE) place_1g25
	signoff run $(CONFIG_1G25) --early $(GRADE_DIR)/placed.def --out $(CI_DIR)/early_1g25
	$(MAKE) final_1g25
	python3 scripts/flow_gate.py $(GRADE_DIR)/logs signoff/pending
	$(MAKE) grade_pins_check
	signoff run $(CONFIG_1G25) --only frozen --out $(CI_DIR)/frozen_1g25

# Show the flow gate failing on bad logs
flow-gate-selftest:
	! python3 scripts/flow_gate.py tests/cases/flow_gate/violations tests/cases/flow_gate/empty_pending
	! python3 scripts/flow_gate.py tests/cases/flow_gate/truncated tests/cases/flow_gate/empty_pending
	python3 scripts/flow_gate.py tests/cases/flow_gate/clean tests/cases/flow_gate/empty_pending
	@echo "flow gate self-test: 3 passed, 0 failed"

# Whole sign-off from a clean checkout, at the release bars, with the
# project's own checks and the hand-off
signoff: final views
	signoff run $(CONFIG) --release -j 10 --out build/signoff/velourite_llx
	$(MAKE) -f tb/bench.mk bench_power_on
	$(MAKE) -f tb/jitter.mk bench_jitter
	$(MAKE) checks
	$(MAKE) -j 4 handoff_sdc_check TOOL_THREADS=2
	$(MAKE) handoff

# Whole sign-off of release 1.2, the metal-only ECO on release 1.1's layout,
# at the release bars, with the project's checks and the hand-off on the ECO
signoff_1_2: final
	$(MAKE) eco_final synth_1_2
	$(MAKE) views BUILD_DIR=$(ECO_DIR) -o $(ECO_DIR)/final.gds
	signoff run $(CONFIG_1_2) --release -j 10 --out build/signoff/velourite_llx_1_2
	$(MAKE) -f tb/jitter.mk bench_jitter JITTER_DESIGN=design_1_2.json
	$(MAKE) -f tb/bench.mk bench_power_on BENCH_DESIGN=design_1_2.json
	$(MAKE) -f tb/bench.mk bench_revision
	$(MAKE) eco_equivalence eco_equivalence_selftest
	$(MAKE) eco_checks
	$(MAKE) eco_handoff_sdc_check
	$(MAKE) eco_handoff

handoff_1_2: final
	$(MAKE) eco_handoff

# Whole sign-off of release 1.5, a new layout of the mended RTL in release
# 1.2's outline and pins, at the release bars, with the project's checks and
# the hand-off. Release 1.1's layout (eight threads) and release 1.5's (seven)
# are built side by side, each at the thread count of its recorded run, then
# the release 1.2 ECO that gives the frozen start.
LP_CPUS ?= 8-14
LP_THREADS ?= 7
# SIGNOFF_1_5_FLAGS=--record renews release 1.5's rows of runs/signoff.csv
# instead; the command takes --record only outside a release run, and a
# recording run must hold every check that gives a recorded figure
SIGNOFF_1_5_FLAGS ?= --release
signoff_1_5:
	$(MAKE) rtl_1_5
	mkdir -p build
	$(MAKE) final TOOL_CPUS=0-7 BACK_END_CPUS=0-7 TOOL_THREADS=8 > build/signoff_1_5_base.log 2>&1 & base=$$!; \
	$(MAKE) final_1_5 TOOL_CPUS=$(LP_CPUS) BACK_END_CPUS=$(LP_CPUS) TOOL_THREADS=$(LP_THREADS); status=$$?; \
	wait $$base || { tail -20 build/signoff_1_5_base.log; exit 1; }; exit $$status
	$(MAKE) eco_final synth_1_2
	python3 scripts/flow_gate.py $(LP_DIR)/logs signoff/pending
	$(MAKE) lp_pins_check
	$(MAKE) views BUILD_DIR=$(LP_DIR) -o $(LP_DIR)/final.gds
	signoff run $(CONFIG_1_5) $(SIGNOFF_1_5_FLAGS) -j 10 --out build/signoff/velourite_llx_1_5
	$(MAKE) lp_power_breakdown
	$(MAKE) -f tb/jitter.mk bench_jitter JITTER_DESIGN=design_1_5.json
	$(MAKE) -f tb/bench.mk bench_power_on BENCH_DESIGN=design_1_5.json
	$(MAKE) -f tb/bench.mk bench_revision REVISION_NETLIST=$(LP_DIR)/final.v
	$(MAKE) ctrl_clear ctrl_clear_selftest RTL_DIR=$(RTL_1_5_DIR)/rtl
	$(MAKE) $(UNIT_TESTS_1_5) RTL_DIR=$(RTL_1_5_DIR)/rtl
	$(MAKE) $(FIX_TESTS)
	$(MAKE) lp_equivalence lp_equivalence_selftest
	$(MAKE) lp_checks lp_clock_report_selftest
	$(MAKE) lp_handoff_sdc_check
	$(MAKE) lp_handoff

handoff_1_5:
	$(MAKE) final_1_5
	$(MAKE) lp_handoff

# Whole sign-off of release 1.6, the 1.25 GHz grade of release 1.5 in its
# outline and pins, at the release bars, with the project's checks and the
# hand-off at 0.8 ns. Release 1.5's layout (seven threads) and the grade's
# (seven) are built side by side, each at the thread count of its recorded
# run; release 1.5's final DEF is the frozen start.
SIGNOFF_1_6_FLAGS ?= --release
signoff_1_6:
	$(MAKE) rtl_1_5 sdc_1g25_check
	mkdir -p build
	$(MAKE) final_1_5 TOOL_CPUS=$(LP_CPUS) BACK_END_CPUS=$(LP_CPUS) TOOL_THREADS=$(LP_THREADS) > build/signoff_1_6_base.log 2>&1 & base=$$!; \
	$(MAKE) final_1g25 GRADE_CPUS=0-6; status=$$?; \
	wait $$base || { tail -20 build/signoff_1_6_base.log; exit 1; }; exit $$status
	python3 scripts/flow_gate.py $(GRADE_DIR)/logs signoff/pending
	$(MAKE) grade_pins_check
	$(MAKE) grade_views
	signoff run $(CONFIG_1G25) $(SIGNOFF_1_6_FLAGS) -j 10 --out $(GRADE_SIGNOFF_DIR)
	$(MAKE) grade_power_breakdown
	$(MAKE) -f tb/jitter.mk bench_jitter JITTER_DESIGN=design_1g25.json
	$(MAKE) -f tb/bench.mk bench_power_on BENCH_DESIGN=design_1g25.json
	$(MAKE) -f tb/bench.mk bench_revision BENCH_DESIGN=design_1g25.json REVISION_NETLIST=$(GRADE_DIR)/final.v
	$(MAKE) far_end far_end_selftest
	$(MAKE) ctrl_clear ctrl_clear_selftest RTL_DIR=$(RTL_1_5_DIR)/rtl
	$(MAKE) $(UNIT_TESTS_1_5) RTL_DIR=$(RTL_1_5_DIR)/rtl
	$(MAKE) $(FIX_TESTS)
	$(MAKE) grade_equivalence grade_equivalence_selftest
	$(MAKE) grade_checks grade_clock_report_selftest
	$(MAKE) grade_handoff_sdc_check
	$(MAKE) grade_handoff

handoff_1_6:
	$(MAKE) final_1g25
	$(MAKE) grade_handoff

# Hand-off views: GDS, LEF, Liberty, netlist, both readings of the SPEF, the
# stand-alone SDC of each mode and corner, and the trunk and enable reports
HANDOFF_DIR := build/handoff

handoff: final views handoff_sdc
	$(MAKE) clock-report enable-report
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)
	cp $(BUILD_DIR)/final/velourite_llx.gds $(BUILD_DIR)/velourite_llx.lef $(BUILD_DIR)/velourite_llx_*.lib $(HANDOFF_DIR)/
	cp $(BUILD_DIR)/final.v $(HANDOFF_DIR)/velourite_llx.v
	cp $(BUILD_DIR)/final.spef $(HANDOFF_DIR)/velourite_llx.spef
	cp $(BUILD_DIR)/final_drawn.spef $(HANDOFF_DIR)/velourite_llx_drawn.spef
	cp $(HANDOFF_SDC_FILES) $(HANDOFF_DIR)/
	cp $(CHECK_BUILD)/clock/clock_report.txt $(HANDOFF_DIR)/velourite_llx_trunk.rpt
	cp $(CHECK_BUILD)/enable/enable_report.txt $(HANDOFF_DIR)/velourite_llx_enable.rpt
	cd $(HANDOFF_DIR) && sha256sum velourite_llx* > SHA256SUMS
	@echo "handoff: $$(ls $(HANDOFF_DIR) | wc -l) files in $(HANDOFF_DIR)"
