#!/usr/bin/env bash
# Full sign-off of the block and the project's own checks
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${SIGNOFF_THREADS:-12}

# Write the figures to runs/signoff.csv only when asked, so that other runs are judged against them
options=()
if [ "${SIGNOFF_RECORD:-0}" = 1 ]; then
  options=(--record)
fi

# Apply the release bars when asked, under which an open item fails
if [ "${SIGNOFF_RELEASE:-0}" = 1 ]; then
  options+=(--release)
fi
passed=0
failed=0
failures=()

# Run one check and count its result
check() {
  local name=$1
  shift
  echo "signoff: ---- $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "signoff: $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "signoff: $name FAILED in $((SECONDS - start)) s"
  fi
}

# Accept only SIGNOFF PASS from the command
signoff_verdict() {
  mkdir -p build/signoff
  signoff run signoff/gilia_acq.toml "${options[@]}" -j "$threads" --out build/signoff/gilia_acq 2>&1 | tee build/signoff/gilia_acq.log
  grep -q '^SIGNOFF PASS' build/signoff/gilia_acq.log
}

# SIGNOFF_OWN_ONLY=1 leaves the command out, for a run of the own checks beside a sign-off
# run of its own; the summary then says that the command was not run.
if [ "${SIGNOFF_OWN_ONLY:-0}" = 1 ]; then
  echo "signoff: the sign-off command is NOT run here (SIGNOFF_OWN_ONLY=1); its verdict comes from its own run"
else
  check "signoff command" signoff_verdict
fi
check "four-state reset" bash scripts/xprop_check.sh
check "floorplan and scan targets" make check-floorplan CHECK_PLACED_DB=build/gilia_acq/final.odb
check "clock insertion and skew" make check-clock
check "hold buffers" make check-hold
check "scan shift" make check-scan
check "abutted instances" make check-abutted
check "timing models" make check-models
check "abstract against the database" make check-lef
check "spare modules" make check-spares
check "DRC markers along the SRAMs" make check-macro-edges
check "own mutant proofs" env PROOFS_SLOW=1 bash tests/proofs/run_proofs.sh
check "own checks on bad inputs" make check-faults

echo "signoff: failed: ${failures[*]:-none}"
if [ "${SIGNOFF_OWN_ONLY:-0}" = 1 ]; then
  echo "$passed passed, $failed failed, sign-off command not run"
else
  echo "$passed passed, $failed failed"
fi
[ "$failed" -eq 0 ]
