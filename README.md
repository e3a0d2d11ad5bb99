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

<img src="runs/routed_2026-12-20.png" width="300" alt="Routed Gilia-ACQ: six accumulator SRAMs in two columns, snapshot SRAMs at the south edge, logic in the main band and the centre channel">

**Status: not signed off.** The full-size design is routed (run route-1), and the
first full sign-off run (signoff-1) passes 25 checks, DRC and LVS among them, and
fails `electrical` and `slack` (for the ECO stage), `rtl` (fixed in the RTL after
that run; it passes at placement) and `record` (written by the next full run), with
`mutants` open. RTL freeze is declared as of the commit that pairs the FFT's
registers with the netlist. Every
open item stands in `signoff/pending` with its figure.

## Targets and results

Figures are from the run named beside them (records in `runs/`).

| Target | Limit | Result | Run |
|---|---|---|---|
| Setup, slow corner, 5% OCV, 0.3 ns uncertainty | 0 ns | +0.189 ns in `func`, +20.367 ns in `shift` | signoff-1 |
| Hold, fast corner, 50 ps uncertainty | 0 ns | -0.014 ns on 9 chain outputs (open), +0.011 ns elsewhere | signoff-1 |
| Throughput | `offset_cycles` at most 4,100 | 4,093.6 (latency 26 cycles) | bench-1 |
| Cells | about 31,000, ceiling 62,000 | 42,086 synthesized | synth-1 |
| Outline | about 1.3 tall to wide, 56% starting utilization | 1,895.52 x 2,464.56 um core, 1.30, 56.0% | place-1 |
| Chain latency | fixed, at most 3 cycles | 2 cycles for every bit | bench-1 |
| Mirrored pins | every east pin at its west pin's offset and layer | 60 of 60 pairs on Metal3 | route-1 |
| Bit-exact against the model | every report | all 8 bench runs, RTL and both netlists | signoff-1 |
| Clock insertion | at most 2.7 ns | 2.608 ns | route-1 |
| Clock skew | at most 0.6 ns | 0.628 ns (open) | route-1 |
| Hold buffers | under 8% of cell area | 1.32% (0.49% at memory inputs) | route-1 |
| Static IR drop | 3% per rail | 0.07% VDD, 0.06% VSS | signoff-1 |
| DRC, LVS | clean | both clean (DRC with the extra rules) | signoff-1 |
| Power | no limit | 87.4 mW on the workload run | signoff-1 |
| Mutants | 26 of 30, 14 of 20 in control | 25 of 30 (open), control passed | signoff-1 |
| Coverage | 90% lines and branches | passed | signoff-1 |
| Timing models | within 2% or 50 ps of the block's STA | 422 of 424 arcs miss at slow, worst 0.272 ns (open) | route-1 |

The design is one level, so flat timing across a hierarchy does not apply.

## Building

You need the tools of the machine image: Yosys (with `read_slang`), OpenROAD, OpenSTA,
Verilator 5, Icarus Verilog 13, KLayout with its Python module (`PYTHON_EXE`), the IHP
SG13G2 kit under `$PDK_ROOT`, and the `signoff` command, which is the project's
sign-off and is not part of this repository.

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off of lock, design, bench, coverage and mutants, the four-state reset check, the flow through global and detailed placement, `signoff run --early` on the placed database, and the floorplan target check on it and on a damaged copy |
| `make synth`, `make floorplan`, `make pdn`, `make place` | The flow stages to placement; each writes `build/gilia_acq/N_stage.odb` and a report under `build/gilia_acq/reports/` |
| `make cts`, `make global-route`, `make detail-route`, `make finish` | Clock spine and tree, timing repair, routing, fill and extraction of the routed database (`7_final.*`) |
| `make final`, `make views` | The scripted ECO on the routed database and a last repair of open nets and capacitance, which writes the final database, netlist, SPEFs and GDS (`final.*`), and the hand-off views (LEF, Liberty at three corners, netlist, SPEF, SDC) |
| `make signoff` | Rebuilds everything from a clean checkout to GDS and views, then runs `signoff` and every own check (`scripts/signoff_all.sh`); it takes hours, and `SIGNOFF_RECORD=1` writes the run's figures to `runs/signoff.csv` |
| `make checks`, `make check-faults` | The own checks, and each of them on its bad input |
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

- `signoff` `mutants`: 25 of 30 caught; the five survivors are unreachable or change no
  output under any legal input (`runs/bench-1.rst`).
- `signoff` `electrical` and `slack`: 41 capacitance pins, one SRAM address slew and
  the output hold of 9 chain outputs on route-1. The ECO stage (run eco-1) fixed the
  hold, the slew and skew (0.527 ns) in the flow's own extraction and left 3
  capacitance pins; eco-1 has not been through sign-off yet.
- `signoff` `rtl` on route-1: the route predates the RTL change that pairs the FFT's
  registers; the next full pass is built from the current RTL.
- Own checks on route-1: clock skew 0.628 ns and hold across two abutted instances
  (-0.078 ns at the fast corner) miss; the ECO stage addresses both.
- Timing models: the Liberty views written by `write_timing_model` differ from the
  block's own STA by up to 0.272 ns (hold arcs at the slow corner); not yet traced.
