#!/bin/sh
# Check self-test on bad inputs

set -u
: "${CHECK_BUILD:?}"
: "${MAKE:=make}"
: "${CHECK_MAKEFILE:=checks/checks.mk}"
: "${CHECK_TOOLS:=tools/checks.mk}"
cases=tests/cases
passed=0
failed=0

# Run one check on a bad input and expect it to fail with a given message
expect_failure() {
  label=$1
  pattern=$2
  shift 2
  log="$CHECK_BUILD/$label.log"
  mkdir -p "$CHECK_BUILD"
  echo "selftest: $label"
  if $MAKE --no-print-directory -f "$CHECK_MAKEFILE" CHECK_TOOLS="$CHECK_TOOLS" \
      CHECK_BUILD="$CHECK_BUILD/$label" "$@" > "$log" 2>&1; then
    echo "selftest: $label passed where it must fail, log $log"
    failed=$((failed + 1))
  elif ! grep -q -- "$pattern" "$log"; then
    echo "selftest: $label failed without '$pattern', log $log"
    failed=$((failed + 1))
  else
    echo "selftest: $label failed as expected: $(grep -m 1 -- "$pattern" "$log" | sed 's/^ *//')"
    passed=$((passed + 1))
  fi
}

small="CHECK_MODES=func CHECK_CORNERS=ss FUNC_SDC=$cases/small_func.sdc"

expect_failure clock_ungated "gated flop share" clock-report $small LAYOUT_DEF=$cases/small_layout.def
expect_failure clock_missing_gate "no regional gate u_gate_fifo.u_icg" clock-report $small LAYOUT_DEF=$cases/missing_gate.def
expect_failure enable_fast_clock "setup slack" enable-report CHECK_MODES=func CHECK_CORNERS=ss \
  FUNC_SDC=$cases/fast_clock.sdc LAYOUT_DEF=$cases/small_layout.def
expect_failure drawn_missing_spef "cannot read" drawn-timing $small LAYOUT_DEF=$cases/small_layout.def \
  DRAWN_SPEF=$cases/no_such_parasitics.spef
expect_failure cells_slvt "SLVT share.*FAIL" cells-report LAYOUT_DEF=$cases/slvt_layout.def
expect_failure cells_missing_layout "cannot read" cells-report LAYOUT_DEF=$cases/no_such_layout.def
expect_failure scan_broken_chain "chain 5 broken" scan-shift SCAN_NETLIST=$cases/broken_chain.v
expect_failure scan_enable_tied "chain 3 gives" scan-shift SCAN_NETLIST=$cases/scan_enable_tied.v
expect_failure scan_gate_wrong_enable "chain 7 broken" scan-shift SCAN_NETLIST=$cases/scan_gate_wrong_enable.v
expect_failure xcheck_unknown "FAIL: xcheck" xcheck XCHECK_NETLIST=$cases/unknown_output.v

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
