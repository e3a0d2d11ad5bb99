#!/usr/bin/env bash
# Landing checks
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

# Run one step and count its result
step() {
  local name=$1
  shift
  echo "ci: ---- $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "ci: $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: $name FAILED in $((SECONDS - start)) s"
  fi
}

# Run sign-off and accept only a verdict without failures
signoff_step() {
  local log=$1
  shift
  signoff run signoff/gilia_acq.toml "$@" 2>&1 | tee "$log"
  local status=${PIPESTATUS[0]}
  if [ "$status" -ne 0 ]; then
    return 1
  fi
  grep -Eq '^SIGNOFF (PARTIAL|OPEN|PASS)' "$log"
}

mkdir -p build/ci

# Check the lock, the design, the bench, coverage and mutants
step "signoff function" signoff_step build/ci/function.log \
  --only lock,design,bench,coverage,mutants -j 8 --out build/signoff_ci

# Check the four-state reset behaviour
step "xprop" bash scripts/xprop_check.sh

# Run the flow through global placement, then legalize
step "flow through global placement" make ci-place
step "detailed placement" make place

# Check constraints and taps on the placed database
step "signoff early" signoff_step build/ci/early.log \
  --early build/gilia_acq/4_place.odb --out build/signoff_early

# Hold the placed design to the floorplan and scan targets
step "floorplan targets" sh scripts/check_floorplan.tcl build/gilia_acq/4_place.odb

# Show that the floorplan check fails on a damaged copy
floorplan_fault() {
  sh tests/faults/floorplan_damage.tcl build/gilia_acq/4_place.odb build/ci/floorplan_damaged.odb || return 1
  if sh scripts/check_floorplan.tcl build/ci/floorplan_damaged.odb > build/ci/floorplan_damaged.log 2>&1; then
    echo "ci: the floorplan check passed a damaged database"
    return 1
  fi
  grep 'FLOORPLAN FAIL' build/ci/floorplan_damaged.log
}
step "floorplan check on a bad input" floorplan_fault

# Check the power activity counter on a hand-made trace and on a wrong toggle count
step "power counter" make check-power-counter

# Prove the mutants that sign-off leaves undecided, each also failing on its bad input
step "own mutant proofs" bash tests/proofs/run_proofs.sh

echo "ci: failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
