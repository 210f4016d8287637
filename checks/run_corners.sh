#!/bin/sh
# Layout report at every mode and corner

set -u
script=$1
name=$2
: "${CHECK_MODES:=func shift}"
: "${CHECK_CORNERS:=ss ff}"
: "${CHECK_BUILD:?}"
: "${CHECK_PNR:?}"

mkdir -p "$CHECK_BUILD"

# Start one timer session for each mode and corner
for mode in $CHECK_MODES; do
  sdc_variable=CHECK_SDC_$(echo "$mode" | tr a-z A-Z)
  eval sdc_file=\${$sdc_variable:-constraints/$mode.sdc}
  for corner in $CHECK_CORNERS; do
    run="$CHECK_BUILD/${name}_${mode}_${corner}"
    rm -f "$run.txt" "$run.log" "$run.rc"
    echo "$name: starting mode $mode, corner $corner"
    (
      CHECK_MODE=$mode CHECK_CORNER=$corner CHECK_SDC=$sdc_file CHECK_REPORT="$run.txt" \
        $CHECK_PNR "$script" > "$run.log" 2>&1
      echo $? > "$run.rc"
    ) &
  done
done
wait

# Collect the results
failed=0
summary="$CHECK_BUILD/$name.txt"
: > "$summary"
for mode in $CHECK_MODES; do
  for corner in $CHECK_CORNERS; do
    run="$CHECK_BUILD/${name}_${mode}_${corner}"
    log="$run.log"
    report="$run.txt"
    if [ "$(cat "$run.rc" 2>/dev/null)" = 0 ] && grep -q "^PASS: " "$log" && [ -s "$report" ]; then
      echo "$name: mode $mode, corner $corner passed"
    else
      failed=$((failed + 1))
      echo "$name: mode $mode, corner $corner failed, log $log"
      grep "^FAIL: \|^miss: \|^Error" "$log" | sed 's/^/  /'
    fi
    if [ -s "$report" ]; then
      cat "$report" >> "$summary"
      echo >> "$summary"
    fi
  done
done
echo "$name: report in $summary"
if [ "$failed" -ne 0 ]; then
  echo "FAIL: $name, $failed of $(($(echo $CHECK_MODES | wc -w) * $(echo $CHECK_CORNERS | wc -w))) runs failed"
  exit 1
fi
echo "PASS: $name"
