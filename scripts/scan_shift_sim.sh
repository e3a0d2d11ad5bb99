#!/usr/bin/env bash
# Scan shift simulation
set -uo pipefail

fail() {
  echo "SCAN FAIL: $*"
  exit 1
}

root="$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)"
cd "$root" || fail "cannot enter $root"
top=gilia_acq
corner=typ_1p20V_25C
[ $# -le 1 ] || fail "usage: scripts/scan_shift_sim.sh [NETLIST.v | DB.odb]"

# Pick the netlist: the argument, else the final netlist, else the placed database
input="${1:-}"
if [ -z "$input" ]; then
  if [ -f "build/$top/final.v" ]; then
    input="build/$top/final.v"
  else
    input="build/$top/4_place.odb"
    echo "scan: no final netlist yet, falling back to the placed database"
  fi
fi
[ -f "$input" ] || fail "$input not found"
input="$(cd "$(dirname "$input")" && pwd)/$(basename "$input")"

for tool in verilator yosys python3 openroad timeout; do
  command -v "$tool" >/dev/null 2>&1 || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
cell_lib="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib"
[ -f "$cell_lib" ] || fail "Liberty $cell_lib not found"
echo "scan: $(verilator --version)"

work="$(mktemp -d "${TMPDIR:-/tmp}/scan_shift.XXXXXX")" || fail "cannot make a work folder"
[ -n "${SCAN_KEEP:-}" ] || trap 'rm -rf "$work"' EXIT

# Write the placed database as Verilog
netlist="$input"
if [[ "$input" == *.odb ]]; then
  echo "scan: writing $input as Verilog"
  printf 'read_db %s\nwrite_verilog %s\n' "$input" "$work/netlist.v" >"$work/write.tcl"
  timeout 300 openroad -no_init -no_splash -exit "$work/write.tcl" >"$work/write.log" 2>&1 \
    || { tail -n 5 "$work/write.log"; fail "openroad did not write the netlist"; }
  netlist="$work/netlist.v"
fi
echo "scan: netlist $input"

# Build cell models from Liberty
# The clock gate's statetable has no Liberty function, so its model is written by hand,
# as are the memories, which only watch their enables.
echo "scan: cell models from $(basename "$cell_lib")"
timeout 120 yosys -q -p "read_liberty -ignore_miss_func -ignore_miss_dir $cell_lib; write_verilog -noattr $work/cells.v" \
  >"$work/yosys.log" 2>&1 || { tail -n 5 "$work/yosys.log"; fail "yosys did not write the cell models"; }
sed -i '/^module sg13g2_slgcp_1\b/,/^endmodule/d' "$work/cells.v"
models=("$work/cells.v" tests/scan_shift_models.sv)

# Trace the chains in the netlist
python3 scripts/scan_shift.py trace "$netlist" "$work/trace.json" "${models[@]}" \
  || fail "the chains could not be traced"
cycles="$(python3 -c '
import json, sys
traced = json.load(open(sys.argv[1]))
lengths = list(traced["lengths"].values()) + [-(-traced["flops"] // 8)]
print(max(lengths) + 400)' "$work/trace.json")" || fail "cannot read the trace"

# Compile
echo "scan: compiling with Verilator"
start=$SECONDS
timeout 1500 verilator --binary --timing -j 4 --top-module scan_shift_tb -Mdir "$work/obj" \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT -Wno-COMBDLY \
  --x-assign unique --x-initial unique --output-split 20000 -CFLAGS -O1 \
  tests/scan_shift_tb.sv "${models[@]}" "$netlist" >"$work/compile.log" 2>&1
status=$?
[ "$status" -ne 124 ] || fail "Verilator compile timed out"
[ "$status" -eq 0 ] || { grep -m 10 -E "%Error" "$work/compile.log"; fail "Verilator did not compile the netlist"; }
echo "scan: compiled in $((SECONDS - start)) s"

# Simulate
echo "scan: shifting $cycles cycles"
start=$SECONDS
timeout 600 "$work/obj/Vscan_shift_tb" +cycles="$cycles" +dump="$work/shift.txt" >"$work/run.log" 2>&1
status=$?
grep "^scan_shift_tb:" "$work/run.log" | grep -v " memory "
[ "$status" -ne 124 ] || fail "simulation timed out"
[ "$status" -eq 0 ] || { tail -n 20 "$work/run.log"; fail "simulation exited with status $status"; }
echo "scan: simulation took $((SECONDS - start)) s"
grep -q "^scan_shift_tb: ERROR" "$work/run.log" && fail "$(grep -m 1 "^scan_shift_tb: ERROR" "$work/run.log")"

# Judge the chains
: >"$work/reasons.txt"
python3 scripts/scan_shift.py judge "$work/shift.txt" "$work/trace.json" "$work/reasons.txt"
chains=$?

# Judge the memory enables: one report for each port of every memory
single="$(grep -cE "^ *RM_IHPSG13_1P_" "$netlist")"
dual="$(grep -cE "^ *RM_IHPSG13_2P_" "$netlist")"
expected=$((single + 2 * dual))
memories="$(grep -c "^scan_shift_tb: memory .*_MEN high" "$work/run.log")"
echo "scan: $memories memory enables watched, $expected expected"
[ "$memories" -eq "$expected" ] && [ "$expected" -gt 0 ] \
  || echo "an enable report was expected from every memory port: $expected, found $memories" >>"$work/reasons.txt"
enabled="$(grep "^scan_shift_tb: memory .*_MEN high" "$work/run.log" | grep -v "_MEN high 0 times")"
if [ -n "$enabled" ]; then
  echo "$enabled" | head -n 5 | sed 's/^scan_shift_tb: /scan: FAIL /'
  echo "$(echo "$enabled" | wc -l) memory enables rose during shift" >>"$work/reasons.txt"
else
  echo "scan: every A_MEN and B_MEN stayed low"
fi

# Report the first reason
if [ "$chains" -ne 0 ] || [ -s "$work/reasons.txt" ]; then
  reasons="$(grep -c . "$work/reasons.txt")"
  first="$(head -n 1 "$work/reasons.txt")"
  [ -n "$first" ] || first="the shift judge failed"
  [ "$reasons" -gt 1 ] && first="$first (and $((reasons - 1)) more)"
  fail "$first"
fi
echo "SCAN PASS"
