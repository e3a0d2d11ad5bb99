#!/usr/bin/env bash
# Activity counter check
set -uo pipefail

fail() {
  echo "COUNTER FAIL: $*"
  exit 1
}

root="$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)"
cd "$root" || fail "cannot enter $root"
trace="${1:-tests/cases/power_counter.vcd}"
watch="${2:-tests/cases/power_counter.watch}"
expect="${3:-tests/cases/power_counter.expect}"
for path in "$trace" "$watch" "$expect"; do
  [ -f "$path" ] || fail "$path not found"
done
command -v g++ >/dev/null 2>&1 || fail "g++ not found"

work="$(mktemp -d "${TMPDIR:-/tmp}/power_counter.XXXXXX")" || fail "cannot make a work folder"
trap 'rm -rf "$work"' EXIT

# Build the counter alone
echo "counter: compiling scripts/power_activity.cpp without the bench"
g++ -O2 -std=c++17 -DPOWER_COUNTER_ALONE -o "$work/counter" scripts/power_activity.cpp >"$work/compile.log" 2>&1 \
  || { head -n 20 "$work/compile.log"; fail "the counter did not compile"; }

# Count the hand-made trace
echo "counter: counting $trace"
"$work/counter" "$watch" "$trace" "$work/counts.txt" >"$work/run.log" 2>&1
status=$?
cat "$work/run.log"
[ "$status" -eq 0 ] || fail "the counter stopped with status $status"

# Compare every expected line
checked=0
wrong=0
while IFS= read -r line; do
  case "$line" in ""|"#"*) continue ;; esac
  checked=$((checked + 1))
  if ! grep -qxF -- "$line" "$work/counts.txt"; then
    wrong=$((wrong + 1))
    key="$(echo "$line" | cut -d' ' -f1-2)"
    echo "counter: expected '$line'"
    echo "counter:      got '$(grep -m 1 -F -- "$key " "$work/counts.txt")'"
  fi
done <"$expect"
echo "counter: $checked lines checked, $wrong wrong"
[ "$checked" -gt 0 ] || fail "$expect holds no line"
[ "$wrong" -eq 0 ] || fail "$wrong of $checked counts differ from $expect"
echo "COUNTER PASS"
