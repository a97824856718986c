#!/usr/bin/env bash
# Flow part of CI: synthesis, floorplan, power grid, global placement and scan, then the gate
# with its own failing cases, the floorplan and scan check with its own, and sign-off's early
# checks, all on the globally placed database. Run from the project's root.
set -euo pipefail

flow_make() {
  make --no-print-directory -f flow/Makefile.flow "$@"
}

flow_global() {
  local start
  start=$(date +%s)
  echo "== flow: synthesis"
  flow_make flow-synth
  echo "== flow: floorplan to global placement"
  flow_make flow-global
  echo "== flow: globally placed in $(( $(date +%s) - start )) s"
}

flow_checks() {
  local start
  start=$(date +%s)
  echo "== flow: gate"
  flow_make flow-global-gate
  echo "== flow: gate failing cases"
  flow_make flow-global-gate-test
  echo "== flow: floorplan and scan check"
  flow_make flow-global-floorplan-check
  echo "== flow: sign-off early checks"
  flow_make flow-global-early
  echo "== flow: checked in $(( $(date +%s) - start )) s"
}

flow_ci() {
  flow_global
  flow_checks
}

if [[ "${BASH_SOURCE[0]}" == "$0" ]]; then
  flow_ci
fi
