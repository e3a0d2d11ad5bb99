#!/usr/bin/env bash
# Own equivalence proofs of mutants that signoff leaves undecided
set -uo pipefail
cd "$(dirname "$0")"

rtl=../../rtl
status=0

# Write a copy of mf_segment with one enable replaced, and check that only that line and the name differ
make_copy() {
  local folder=$1 pattern=$2 replacement=$3
  mkdir -p build/$folder
  sed -e 's/^module mf_segment /module mf_segment_mutant /' -e "s/$pattern/$replacement/" \
    "$rtl/mf_segment.sv" > build/$folder/mf_segment_mutant.sv
  if [ "$(diff "$rtl/mf_segment.sv" build/$folder/mf_segment_mutant.sv | grep -c '^>')" -ne 2 ]; then
    echo "proofs: the $folder copy of mf_segment differs in more or less than its name and one enable"
    status=1
  fi
}

# Run one task and compare its verdict with the expected one
prove() {
  local config=$1 task=$2 expected=$3
  local log=build/${config}${task:+_$task}.log
  echo "proofs: $config $task, expecting $expected"
  local start=$SECONDS
  sby -f $config.sby $task > $log 2>&1
  grep -h 'DONE (' $log | tail -1
  if grep -q "DONE ($expected" $log; then
    echo "proofs: $config $task gave $expected in $((SECONDS - start)) s"
  else
    echo "proofs: $config $task did not give $expected, see tests/proofs/$log"
    status=1
  fi
}

# Mutant 26: segment 7's code_write_q stuck at 1 in its only use, the code group gate enables.
# Its bad input stops every code group write instead. The proof assumes that no code write meets a
# flush, which code_write_flush proves on the packet decoder, or a reset (see runs/mutants-3.rst).
make_copy mutant '\.enable      (code_write_q \&\& ' ".enable      (1'b1 \\&\\& "
make_copy bad_input '\.enable      (code_write_q \&\& ' ".enable      (1'b0 \\&\\& "

# Mutant 14: segment 7's delay-line gate enable stuck at 1. Its bad input never shifts the line.
make_copy line_mutant '\.enable      (shift_q),' ".enable      (1'b1),"
make_copy line_bad_input '\.enable      (shift_q),' ".enable      (1'b0),"

# Prove each mutant equal, and see the same proof fail on its bad input
prove code_write_flush "" PASS
prove code_write mutant PASS
prove code_write bad_input FAIL
prove line_gate mutant PASS
prove line_gate bad_input FAIL

if [ $status -eq 0 ]; then
  echo "PROOFS PASS"
else
  echo "PROOFS FAIL"
fi
exit $status
