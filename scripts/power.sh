#!/usr/bin/env bash
# Power breakdown of one bench run
set -uo pipefail

fail() {
  echo "POWER FAIL: $*"
  exit 1
}

root="$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)"
cd "$root" || fail "cannot enter $root"
corner=typ_1p20V_25C
usage="usage: scripts/power.sh build NETLIST OUT | run RUN NETLIST SPEF ODB OUT | clocks RUN NETLIST OUT"

command="${1:-}"
case "$command" in
  build) [ $# -eq 3 ] || fail "$usage"; netlist=$2; out=$3 ;;
  run) [ $# -eq 6 ] || fail "$usage"; run=$2; netlist=$3; spef=$4; database=$5; out=$6 ;;
  clocks) [ $# -eq 4 ] || fail "$usage"; run=$2; netlist=$3; out=$4 ;;
  *) fail "$usage" ;;
esac

for tool in verilator yosys python3 openroad timeout sha256sum; do
  command -v "$tool" >/dev/null 2>&1 || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
[ -f "$netlist" ] || fail "netlist $netlist not found"
netlist="$(cd "$(dirname "$netlist")" && pwd)/$(basename "$netlist")"
mkdir -p "$out" || fail "cannot make $out"
out="$(cd "$out" && pwd)"
simulator="$out/simulator"

# Liberty of the cells and of every macro in design.json
libraries=("$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib")
for macro in $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))'); do
  libraries+=("$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_$corner.lib")
done
for library in "${libraries[@]}"; do
  [ -f "$library" ] || fail "Liberty $library not found"
done

# Step timer
step_start=$SECONDS
step_done() {
  echo "power: $1 took $((SECONDS - step_start)) s"
  step_start=$SECONDS
}

# Build the simulator once per netlist
if [ "$command" = build ]; then
  mkdir -p "$simulator"
  rm -f "$simulator/netlist.sha256"
  echo "power: $(verilator --version)"

  # Write the cell models from Liberty, without tracing inside them
  # The clock gate's statetable has no Liberty function, so tests/power_models.sv models it.
  timeout 120 yosys -q -p "read_liberty -ignore_miss_func -ignore_miss_dir ${libraries[0]}; write_verilog -noattr $simulator/cells.v" \
    >"$simulator/yosys.log" 2>&1 || { tail -n 5 "$simulator/yosys.log"; fail "yosys did not write the cell models"; }
  sed -i '/^module sg13g2_slgcp_1\b/,/^endmodule/d' "$simulator/cells.v"
  sed -i '1i /*verilator tracing_off*/' "$simulator/cells.v"
  echo '/*verilator tracing_on*/' >>"$simulator/cells.v"
  step_done "cell models"

  # Verilator traces names that begin with an underscore only with --trace-underscore, and most
  # synthesized nets do.
  echo "power: compiling the bench on $netlist"
  rm -rf "$simulator/obj"
  timeout 3000 verilator --cc --exe --build --timing --trace --trace-underscore -j 4 \
    --top-module gilia_acq_tb --prefix Vpower_bench -Mdir "$simulator/obj" -o power_bench \
    -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT -Wno-COMBDLY \
    --x-assign unique --x-initial unique --output-split 20000 --output-split-cfuncs 2000 \
    -CFLAGS -std=c++17 -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O0 OPT_GLOBAL=-O2" \
    tb/gilia_acq_tb.sv "$simulator/cells.v" tests/power_models.sv "$netlist" scripts/power_activity.cpp \
    >"$simulator/compile.log" 2>&1
  status=$?
  [ "$status" -ne 124 ] || fail "Verilator compile timed out"
  [ "$status" -eq 0 ] || { grep -m 10 -E "%Error|error:" "$simulator/compile.log"; fail "Verilator did not compile the bench"; }
  sha256sum <"$netlist" >"$simulator/netlist.sha256"
  step_done "compile"
  exit 0
fi

# A clock check alone keeps its files apart from the measured run's
if [ "$command" = run ]; then
  [ -f "$spef" ] || fail "SPEF $spef not found"
  [ -f "$database" ] || fail "database $database not found"
  work="$out/$run"
else
  work="$out/clocks_$run"
fi
[ -x "$simulator/obj/power_bench" ] || fail "no simulator in $simulator, run the build first"
sha256sum <"$netlist" | cmp -s - "$simulator/netlist.sha256" || fail "the simulator in $simulator was built from another netlist"
rm -rf "$work"
mkdir -p "$work"

# A run without case files is reported, not measured
for kind in stim flit sample expect label; do
  if [ ! -f "tests/cases/$run.$kind.hex" ]; then
    echo "POWER ABSENT: run $run has no tests/cases/$run.$kind.hex"
    exit 3
  fi
done

# Find the phase registers and the memory ports to watch
python3 scripts/power_report.py prepare "$netlist" --cache "$simulator/netlist.pickle" --watch "$work/watch.txt" \
  --liberty "${libraries[@]}" || fail "the phase registers could not be found"

# Simulate and count
echo "power: simulating run $run"
timeout 3600 "$simulator/obj/power_bench" +test="$run" +power_watch="$work/watch.txt" \
  +power_counts="$work/counts.txt" >"$work/simulation.log" 2>&1
status=$?
grep -E "^power:|^POWER|^gilia_acq_tb:|^BENCH" "$work/simulation.log"
[ "$status" -ne 124 ] || fail "simulation of $run timed out"
[ "$status" -eq 0 ] || fail "simulation of $run exited with status $status"
grep -q "^BENCH PASS" "$work/simulation.log" || fail "the bench did not pass run $run on $netlist"
[ -s "$work/counts.txt" ] || fail "no counts from run $run"
step_done "simulation"

# Check the gated clocks and the spare flops' clocks
# A failed check still lets a measured run go on to its report, which shows the clocked flops'
# power, and the run fails at its end.
required=()
[ "$command" = clocks ] && required=(--require-spares)
python3 scripts/power_report.py clocks "$netlist" "$work/counts.txt" --run "$run" --cache "$simulator/netlist.pickle" \
  --liberty "${libraries[@]}" --out "$work/clocks.json" "${required[@]}"
clock_status=$?
[ -s "$work/clocks.json" ] || fail "the clocks of run $run could not be checked"
step_done "clock check"
if [ "$command" = clocks ]; then
  [ "$clock_status" -eq 0 ] || fail "the clock check failed on run $run of $netlist"
  echo "POWER CLOCKS PASS: $run"
  exit 0
fi

# Activity files, per phase and for the run
python3 scripts/power_report.py saif "$netlist" "$work/counts.txt" --cache "$simulator/netlist.pickle" \
  --liberty "${libraries[@]}" --out "$work/saif" || fail "SAIF files not written"
step_done "SAIF"

# Power of every instance
timeout 3600 scripts/power_sta.tcl "$database" "$spef" constraints/gilia_acq_func.sdc "$work/saif" "$work/sta" \
  "${libraries[@]}" >"$work/sta.log" 2>&1
status=$?
grep -E "^power:|^POWER" "$work/sta.log"
[ "$status" -ne 124 ] || fail "STA of $run timed out"
[ "$status" -eq 0 ] || { tail -n 5 "$work/sta.log"; fail "STA of $run exited with status $status"; }
step_done "STA"

# Tables
python3 scripts/power_report.py report "$netlist" "$work/counts.txt" --run "$run" --cache "$simulator/netlist.pickle" \
  --liberty "${libraries[@]}" --sta "$work/sta" --clocks "$work/clocks.json" --out "$work" || fail "no report for $run"
step_done "report"
[ "$clock_status" -eq 0 ] || fail "the clock check failed on run $run, see its lines above"
echo "POWER DONE: $run"
