#!/usr/bin/env bash
# Every check that runs on a landing: model, bench, coverage and mutants beside the flow
# through global placement, then the project's own scan and reset scripts and the GDS antenna
# script's self-test. Run from the root.
set -uo pipefail

mkdir -p build/check
results=()
record() {
  if [[ $2 -eq 0 ]]; then
    results+=("PASS $1")
  else
    results+=("FAIL $1")
  fi
}

# Function group in the background, since it shares no files with the flow
signoff run signoff/islay_wfc.toml --only lock,design,bench,coverage,mutants -j 6 \
  --out build/signoff/check_function > build/check/function.log 2>&1 &
function_pid=$!

make --no-print-directory model
record model $?

# The bench's own SRAM model against the kit's
make --no-print-directory sram-model-check
record sram-model $?

source flow/ci.sh
set +e
( set -e; flow_global )
global_status=$?

# Own scripts beside the flow's checks: reset on the synthesized netlist, scan shift on the
# globally placed database. Without that database the scan shift cannot run, so it fails.
make --no-print-directory own-reset own-reset-test > build/check/own_reset.log 2>&1 &
reset_pid=$!
make --no-print-directory own-antenna-test > build/check/own_antenna_test.log 2>&1 &
antenna_pid=$!
if [[ $global_status -eq 0 ]]; then
  make --no-print-directory own-scan own-scan-test > build/check/own_scan.log 2>&1 &
  scan_pid=$!
  ( set -e; flow_checks )
  record flow $?
else
  echo "no globally placed database, so no flow checks and no scan shift" | tee build/check/own_scan.log
  scan_pid=
  record flow "$global_status"
fi

wait $reset_pid
reset_status=$?
cat build/check/own_reset.log
record own-reset $reset_status
scan_status=1
if [[ -n $scan_pid ]]; then
  wait "$scan_pid"
  scan_status=$?
  cat build/check/own_scan.log
fi
record own-scan $scan_status

# The GDS antenna script's self-test on small layouts; the check itself needs the final GDS
wait $antenna_pid
antenna_status=$?
cat build/check/own_antenna_test.log
record own-antenna-test $antenna_status

wait $function_pid
function_status=$?
cat build/check/function.log
record "signoff function" $function_status

passed=0
failed=0
for result in "${results[@]}"; do
  echo "$result"
  if [[ $result == PASS* ]]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done
echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
