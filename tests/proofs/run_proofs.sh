#!/usr/bin/env bash
# Own equivalence proofs of mutants that signoff leaves undecided
set -uo pipefail
cd "$(dirname "$0")"

rtl=../../rtl
status=0

# Write a copy of a module with one line replaced, and check that only that line and the name differ
make_copy() {
  local module=$1 folder=$2 pattern=$3 replacement=$4
  mkdir -p build/$folder
  sed -e "s/^module $module /module ${module}_mutant /" -e "s/$pattern/$replacement/" \
    "$rtl/$module.sv" > build/$folder/${module}_mutant.sv
  if [ "$(diff "$rtl/$module.sv" build/$folder/${module}_mutant.sv | grep -c '^>')" -ne 2 ]; then
    echo "proofs: the $folder copy of $module differs in more or less than its name and one line"
    status=1
  fi
}

# Find the line of an assertion in a miter
line_of() {
  grep -n -F "$2" "$1" | head -1 | cut -d: -f1
}

# Run one task under a time limit and compare its verdict with the expected one
# A time-out, an error or an undecided proof leaves no matching verdict, so it counts as a failure.
prove() {
  local config=$1 task=$2 expected=$3 must_fail=${4:-}
  local log=build/${config}${task:+_$task}.log
  echo "proofs: $config${task:+ $task}, expecting $expected"
  local start=$SECONDS
  timeout ${PROOF_LIMIT:-900} sby -f $config.sby $task > $log 2>&1
  local code=$?
  grep -h 'DONE (' $log | tail -1
  if [ $code -eq 124 ]; then
    echo "proofs: $config${task:+ $task} timed out after ${PROOF_LIMIT:-900} s"
    status=1
  elif grep -q "DONE ($expected" $log; then
    echo "proofs: $config${task:+ $task} gave $expected in $((SECONDS - start)) s"
  else
    echo "proofs: $config${task:+ $task} did not give $expected, see tests/proofs/$log"
    status=1
  fi

  # Check that the failure reaches the named assertion
  if [ -n "$must_fail" ]; then
    if grep -q -E "(failed assertion|Assert failed in) .* $must_fail\." $log; then
      grep -h -E "(failed assertion|Assert failed in) .* $must_fail\." $log | head -1
    else
      echo "proofs: $config${task:+ $task} did not fail the assertion at $must_fail"
      status=1
    fi
  fi
}

# Mutant 26: segment 7's code_write_q stuck at 1 in its only use, the code group gate enables.
# Its bad input stops every code group write instead. The proof assumes that no code write meets a
# flush, which code_write_flush proves on the packet decoder, or a reset (see runs/mutants-3.rst).
make_copy mf_segment mutant '\.enable      (code_write_q \&\& ' ".enable      (1'b1 \\&\\& "
make_copy mf_segment bad_input '\.enable      (code_write_q \&\& ' ".enable      (1'b0 \\&\\& "

# Mutant 14: segment 7's delay-line gate enable stuck at 1. Its bad input never shifts the line.
make_copy mf_segment line_mutant '\.enable      (shift_q),' ".enable      (1'b1),"
make_copy mf_segment line_bad_input '\.enable      (shift_q),' ".enable      (1'b0),"

# Mutant 10: the odd snapshot memory's A_MEN stuck at 1. Its bad input holds A_MEN at 0.
make_copy snapshot_buffer snapshot_enable '^  sram_sp_512x64 u_odd (' '  sram_sp_512x64_mutant u_odd ('
make_copy sram_sp_512x64 snapshot_enable_mutant '\.A_MEN       (memory_enable),' ".A_MEN       (1'b1),"
make_copy sram_sp_512x64 snapshot_enable_bad_input '\.A_MEN       (memory_enable),' ".A_MEN       (1'b0),"

# Prove each mutant equal, and see the same proof fail on its bad input
# The bad code write input must reach the sums. The bad line input first breaks the tap lemma,
# and its sums would differ only after 128 samples, beyond a short run.
prove code_write_flush "" PASS
prove code_write mutant PASS
prove code_write bad_input FAIL "code_write_miter.sv:$(line_of code_write_miter.sv 'assert (original_sum_i')"
prove line_gate mutant PASS
prove line_gate bad_input FAIL "line_gate_miter.sv:$(line_of line_gate_miter.sv 'assert (((u_original.tap_i')"
prove snapshot_enable mutant PASS

# Run mutant 10's bad input only when asked, as make signoff does
# Its first failure lies 39 steps in, and the BMC takes 5 to 8 minutes, too long for CI.
if [ "${PROOFS_SLOW:-0}" = 1 ]; then
  PROOF_LIMIT=1800 prove snapshot_enable bad_input FAIL "snapshot_enable_miter.sv:$(line_of snapshot_enable_miter.sv 'assert (original_lane_sample')"
else
  echo "proofs: snapshot_enable bad_input skipped, since it takes 5 to 8 minutes (set PROOFS_SLOW=1 to run it)"
fi

echo "proofs: finished in $SECONDS s"

if [ $status -eq 0 ]; then
  echo "PROOFS PASS"
else
  echo "PROOFS FAIL"
fi
exit $status
