#!/usr/bin/env bash
# Flow part of CI: synthesis, floorplan, power grid, scan and placement, then the gate on
# the placed design, the floorplan and scan check with its own failing cases, and
# sign-off's early checks. Run from the project's root.
set -euo pipefail

flow_ci() {
  local make="make --no-print-directory -f flow/Makefile.flow"
  local start
  start=$(date +%s)

  echo "== flow: synthesis"
  $make flow-synth
  echo "== flow: floorplan to placement"
  $make flow-place
  echo "== flow: placed in $(( $(date +%s) - start )) s"

  echo "== flow: gate"
  $make flow-gate
  echo "== flow: floorplan and scan check"
  $make flow-floorplan-check
  echo "== flow: sign-off early checks"
  $make flow-early
  echo "== flow: done in $(( $(date +%s) - start )) s"
}

if [[ "${BASH_SOURCE[0]}" == "$0" ]]; then
  flow_ci
fi
