# Gilia-ACQ

Gilia-ACQ is the code-phase and Doppler acquisition engine of a TT&C ground-station
baseband receiver, hardened flat in IHP SG13G2 at 100 MHz. It captures four code
periods of 4-bit complex baseband into two SRAMs, then searches up to eight coarse
Doppler entries at two half-chip offsets each: a 1,024-tap segmented matched filter
evaluates one code phase per clock against a 1,023-chip code, a 16-point FFT across
the eight segments resolves the residual Doppler, and six two-port SRAMs accumulate
three code periods noncoherently. Threshold crossings and the pass maximum leave on
a report chain. The receiver chip abuts four instances in a row on one sample
stream, with the sample, configuration and report chains passing west to east in
two cycles.

<img src="runs/place_2026-12-19.png" width="300" alt="Placed Gilia-ACQ: six accumulator SRAMs in two columns, snapshot SRAMs at the south edge, logic in the main band and the centre channel">

**Status: not signed off.** The design is placed; the clock tree, routing and the
full sign-off run are in progress. Every open item is listed below and in
`signoff/pending`.

## Targets and results

| Target | Limit | Result | Run |
|---|---|---|---|
| Clock | 100 MHz, slow corner, 5% OCV, 0.3 ns setup uncertainty | WNS +0.441 ns at placement, ideal clocks | place-1 |
| Throughput | `offset_cycles` at most 4,100 | 4,093.6 (latency 26 cycles) | bench-1 |
| Cells | about 31,000, ceiling 62,000 | 42,086 synthesized | synth-1 |
| Outline | about 1.3 tall to wide, 56% starting utilization | 1,895.52 x 2,464.56 um core, 1.30, 56.0% | place-1 |
| Chain latency | fixed, at most 3 cycles | 2 cycles for every bit | bench-1 |
| Bit-exact against the model | every report | all 8 bench runs | bench-1 |
| Mutants | 26 of 30, 14 of 20 in control | 25 of 30 (open), control passed | bench-1 |
| Coverage | 90% lines and branches | passed | bench-1 |
| Clock insertion, skew | 2.7 ns, 0.6 ns | not measured yet | |
| Hold buffers | under 8% of cell area | not measured yet | |
| Static IR drop | 3% per rail | not measured yet | |
| Timing models | within 2% or 50 ps of the block's STA | not built yet | |

## Building

You need the tools of the machine image: Yosys (with `read_slang`), OpenROAD, OpenSTA,
Verilator 5, Icarus Verilog 13, KLayout with its Python module (`PYTHON_EXE`), the IHP
SG13G2 kit under `$PDK_ROOT`, and the `signoff` command, which is the project's
sign-off and is not part of this repository.

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off of lock, design, bench, coverage and mutants, the four-state reset check, the flow through global placement, `signoff run --early` on the placed database and the floorplan target check |
| `make synth`, `make floorplan`, `make pdn`, `make place` | The flow stages; each writes `build/gilia_acq/N_stage.odb` and a report under `build/gilia_acq/reports/` |
| `python3 tests/gen_cases.py` | Regenerates the bench's cases in `tests/cases/` with the reference model |
| `bash scripts/xprop_check.sh` | Four-state reset check in Icarus |

A stage reruns only when the content of its inputs changes. `build/` may be a link to
a cache folder; nothing under it is committed.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `tests/` | Self-checking bench, case generator and cases, four-state bench |
| `model/` | Bit-exact, cycle-accurate reference model |
| `constraints/` | SDC for modes `func` and `shift` |
| `flow/` | Tcl flow on Yosys and OpenROAD |
| `signoff/` | Sign-off configuration, locked limits and open items |
| `doc/` | Specification (`plan.rst`), interface, design review |
| `runs/` | Table of runs and a record of each |

## Open items

- Mutants: 25 of 30 caught; the five survivors are unreachable or change no output
  under any legal input (see `runs/bench-1.rst`).
- Clock tree, routing, GDS, views and the full sign-off run have not been run yet.
- The design is one level, so flat timing across a hierarchy does not apply.
