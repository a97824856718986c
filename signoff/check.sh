#!/usr/bin/env bash
# Every check that runs on a landing: model, bench, coverage and mutants beside the flow
# through placement, then the project's own scan and reset scripts. Run from the root.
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

source flow/ci.sh
set +e
( set -e; flow_ci )
record flow $?

make --no-print-directory own-reset own-reset-test
record own-reset $?
make --no-print-directory own-scan own-scan-test
record own-scan $?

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
