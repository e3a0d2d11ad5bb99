#!/usr/bin/env bash
# Spare flop clock check
set -uo pipefail

fail() {
  echo "SPARES FAIL: $*"
  exit 1
}

root="$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)"
cd "$root" || fail "cannot enter $root"
[ $# -eq 2 ] || fail "usage: scripts/power_spares_check.sh NETLIST OUT"
netlist=$1
out=$2
[ -f "$netlist" ] || fail "netlist $netlist not found"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
faults="$out/faults/spares"
rm -rf "$faults"
mkdir -p "$faults" || fail "cannot make $faults"

# Liberty of the cells and macros, as scripts/power.sh reads them
corner=typ_1p20V_25C
libraries=("$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib")
for macro in $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))'); do
  libraries+=("$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_$corner.lib")
done

# Show the check's own lines from a log
show() {
  grep -E "^power: (idle check|spare check|  (gate|spare flop) |clock check)|^POWER" "$1"
}

# Build the simulator of the unchanged netlist unless the output folder has it
if ! sha256sum <"$netlist" | cmp -s - "$out/simulator/netlist.sha256" 2>/dev/null; then
  echo "spares: building the simulator of $netlist"
  scripts/power.sh build "$netlist" "$out" || fail "no simulator for $netlist"
fi

# Check the unchanged netlist, which must pass
echo "spares: checking run idle on $netlist"
scripts/power.sh clocks idle "$netlist" "$out" >"$faults/unchanged.log" 2>&1
status=$?
show "$faults/unchanged.log"
[ "$status" -eq 0 ] || fail "the clock check failed on the unchanged netlist, see $faults/unchanged.log"

# Move one spare flop onto an ungated leaf and hold one control gate open
echo "spares: moving a spare flop onto an ungated leaf and holding a control gate open"
python3 scripts/power_spare_fault.py "$netlist" "$faults/moved.v" --liberty "${libraries[@]}" >"$faults/moved.txt" 2>&1 \
  || { cat "$faults/moved.txt"; fail "no moved copy of $netlist"; }
grep "^power:" "$faults/moved.txt"
flop="$(sed -n 's/^flop //p' "$faults/moved.txt")"
net="$(sed -n 's/^net //p' "$faults/moved.txt")"
gate="$(sed -n 's/^gate //p' "$faults/moved.txt")"
[ -n "$flop" ] && [ -n "$net" ] && [ -n "$gate" ] || fail "the moved copy names no flop, net or gate"

# Check the moved copy, which must fail and name the flop and the gate
echo "spares: building the simulator of the moved copy"
scripts/power.sh build "$faults/moved.v" "$faults" >"$faults/build.log" 2>&1 \
  || { tail -n 5 "$faults/build.log"; fail "no simulator for the moved copy"; }
echo "spares: checking run idle on the moved copy"
scripts/power.sh clocks idle "$faults/moved.v" "$faults" >"$faults/moved.log" 2>&1
status=$?
show "$faults/moved.log"
[ "$status" -ne 0 ] || fail "the clock check passed with $flop on $net and $gate open"
grep -qF "power:   spare flop $flop took " "$faults/moved.log" || fail "the clock check failed without naming $flop"
grep -qF "power:   gate $gate pulsed " "$faults/moved.log" || fail "the clock check failed without naming $gate"
echo "spares: the check caught $flop on the ungated leaf $net and $gate held open"
echo "SPARES PASS"
