#!/usr/bin/env bash
# One command limit proof on one copy of the patched RTL: run_proof.sh PROOF RTL WORK
# Prints PROOF <name>: PASS, FAIL or UNDECIDED and exits 0, 1 or 2. A run counts as passed
# or failed only when the tool's own verdict line is in its log, so a crash, a time-out or
# a missing line is undecided.
set -uo pipefail

proof=$1
export PROOF_PATCHED_RTL=$(realpath "$2")
work=$3
export PROOF_DIR=$(realpath "$(dirname "$0")")
export PROOF_RELEASE_RTL=${PROOF_RELEASE_RTL:-$(realpath rtl)}
export PROOF_MACRO_LIB=${PROOF_MACRO_LIB:-$FLOW_HOME/platforms/ihp-sg13g2/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib}
limit=${PROOF_TIMEOUT:-600}

rm -rf "$work"
mkdir -p "$work"
export PROOF_WORK=$(realpath "$work")
log=$work/yosys.log
start=$SECONDS

case $proof in
  stream_out_release | limiter | islay_wfc_release)
    timeout "$limit" yosys -c "$PROOF_DIR/$proof.tcl" > "$log" 2>&1
    status=$?
    pass_line='Equivalence successfully proven!'
    fail_line="unproven \$equiv cells in 'equiv_status -assert'"
    if [[ $proof == limiter ]]; then
      pass_line='SAT proof finished - no model found: SUCCESS!'
      fail_line='SAT proof finished - model found: FAIL!'
    fi
    passed=$(grep -cF "$pass_line" "$log")
    failed=$(grep -cF "$fail_line" "$log")
    ;;
  frame_copy)
    timeout "$limit" sby -f --prefix "$work/sby" "$PROOF_DIR/frame_copy.sby" > "$log" 2>&1
    status=$?
    # Both tasks pass and both covers are reached, or the bounded check finds a failing trace
    pass_line='DONE (PASS, rc=0)'
    passed=0
    if grep -qF "$pass_line" "$work/sby_bmc/logfile.txt" \
      && grep -qF "$pass_line" "$work/sby_cover/logfile.txt" \
      && [[ $(grep -c 'summary:   reached cover statement' "$work/sby_cover/logfile.txt") -eq 2 ]]; then
      passed=1
    fi
    failed=$(grep -cF 'DONE (FAIL, rc=2)' "$work/sby_bmc/logfile.txt" 2> /dev/null)
    log=$work/sby_bmc/logfile.txt
    ;;
  *)
    echo "PROOF $proof: UNDECIDED (no such proof)"
    exit 2
    ;;
esac

seconds=$((SECONDS - start))
if [[ $status -eq 0 && $passed -gt 0 && $failed -eq 0 ]]; then
  echo "PROOF $proof: PASS in $seconds s ($pass_line)"
  exit 0
fi
if [[ $status -ne 0 && $status -ne 124 && $failed -gt 0 ]]; then
  echo "PROOF $proof: FAIL in $seconds s ($(grep -oE "Found [0-9]+ unproven .* cells in 'equiv_status -assert'|model found: FAIL|failed assertion .* step [0-9]+" "$log" | tail -1))"
  exit 1
fi
echo "PROOF $proof: UNDECIDED in $seconds s (exit $status, see $log)"
exit 2
