#!/usr/bin/env bash
# Four-state reset check
set -uo pipefail

fail() {
  echo "XPROP FAIL: $*"
  exit 1
}

root="$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)"
cd "$root" || fail "cannot enter $root"

# Find the simulator and the kit models
for tool in iverilog vvp python3 timeout; do
  command -v "$tool" >/dev/null 2>&1 || fail "$tool not found"
done
version="$(iverilog -V 2>/dev/null | head -n 1)"
echo "xprop: $version"

# Refuse Icarus before 13, which leaves the delayed nets of the kit cells' timing checks undriven
# and so stops every clock gate.
major="$(sed -n 's/^Icarus Verilog version \([0-9]*\)\..*/\1/p' <<<"$version")"
[ -n "$major" ] && [ "$major" -ge 13 ] || fail "Icarus Verilog 13 or later is needed, found '$version'"

[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
cell_dir="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
sram_dir="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
models=(
  "$cell_dir/sg13g2_udp.v"
  "$cell_dir/sg13g2_stdcell.v"
  "$sram_dir/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$sram_dir/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$sram_dir/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$sram_dir/RM_IHPSG13_2P_1024x32_c2_bm_bist.v"
)
for model in "${models[@]}"; do
  [ -f "$model" ] || fail "kit model $model not found"
done

# Take the RTL list from the design file
file_list="$(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')" \
  || fail "cannot read the file list of design.json"
mapfile -t rtl <<<"$file_list"
[ -n "$file_list" ] || fail "design.json lists no RTL files"
for file in "${rtl[@]}"; do
  [ -f "$file" ] || fail "RTL file $file not found"
done
echo "xprop: ${#rtl[@]} RTL files from design.json"

work="$(mktemp -d "${TMPDIR:-/tmp}/xprop.XXXXXX")" || fail "cannot make a work folder"
trap 'rm -rf "$work"' EXIT

# Compile
# Use -gsupported-assertions, because Icarus evaluates no concurrent assertion and its default
# -gassertions refuses the one in the accumulator. Unsupported assertions are then skipped and
# immediate ones stay live. The reset assertions are left to the Verilator bench.
echo "xprop: compiling with iverilog -g2012 -gsupported-assertions"
if ! timeout 60 iverilog -g2012 -gsupported-assertions -DFUNCTIONAL -s xprop_tb -o "$work/xprop.vvp" \
    tests/xprop_tb.sv "${rtl[@]}" "${models[@]}" >"$work/compile.log" 2>&1; then
  tail -n 20 "$work/compile.log"
  fail "iverilog did not compile the bench"
fi

# Show compiler notes other than the kit's ifnone timing paths, which are not simulated
echo "xprop: compiled, $(grep -c "ifnone with an edge-sensitive path" "$work/compile.log") kit timing-path notes"
grep -v "ifnone with an edge-sensitive path" "$work/compile.log" | sed 's/^/xprop: iverilog: /'

# Simulate
echo "xprop: simulating"
start=$SECONDS
timeout 60 vvp -n "$work/xprop.vvp" >"$work/run.log" 2>&1
status=$?
grep "^xprop_tb:" "$work/run.log"
echo "xprop: simulation took $((SECONDS - start)) s"

# Judge the run
[ "$status" -ne 124 ] || fail "simulation timed out after 60 s"
[ "$status" -eq 0 ] || { tail -n 20 "$work/run.log"; fail "vvp exited with status $status"; }
errors=$(grep -c "^xprop_tb: ERROR" "$work/run.log")
[ "$errors" -eq 0 ] || fail "$(grep -m 1 "^xprop_tb: ERROR" "$work/run.log" | sed 's/^xprop_tb: ERROR //')"
grep -q "^xprop_tb: PASS$" "$work/run.log" || fail "the bench did not report PASS"
echo "XPROP PASS"
