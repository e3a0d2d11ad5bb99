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

<img src="runs/final-2_routed.png" width="300" alt="Routed Gilia-ACQ: six accumulator SRAMs in two columns, snapshot SRAMs at the south edge, logic in the main band and the centre channel">

**Status: not signed off (SIGNOFF OPEN).** The second full pass, built from the
frozen RTL, is routed, repaired by the scripted ECO and a last repair stage, and
streamed to GDS (runs route-2 and final-2). Its full sign-off run (signoff-2)
passes 28 checks, DRC and LVS among them, with `mutants` open: 25 of 30 caught in
the main draw, 26 needed. Every own check passes on the same database. RTL
freeze is declared as of the commit that pairs the FFT's registers with the
netlist. The open item stands in `signoff/pending` with its figure.

## Targets and results

Figures are from the run named beside them (records in `runs/`). Sign-off
figures are at the slow corner for setup and the fast corner for hold, with 5%
derates.

| Target | Limit | Result | Run |
|---|---|---|---|
| Setup, slow corner, 5% OCV, 0.3 ns uncertainty | 0 ns | +0.623 ns in `func`, +21.320 ns in `shift` | signoff-2 |
| Hold, fast corner, 50 ps uncertainty | 0 ns | +0.052 ns in both modes | signoff-2 |
| Throughput | `offset_cycles` at most 4,100 | 4,093.6 (latency 26 cycles) | signoff-2 |
| Cells | about 31,000, ceiling 62,000 | 42,065 synthesized | route-2 |
| Outline | about 1.3 tall to wide, 56% starting utilization | 1,896.00 x 2,464.56 um core, 1.30, 56% | route-2 |
| Chain latency | fixed, at most 3 cycles | 2 cycles for every bit | bench-1 |
| Mirrored pins | every east pin at its west pin's offset and layer | 60 of 60 pairs on Metal3 | signoff-2 |
| Bit-exact against the model | every report | all 8 bench runs, RTL and both netlists | signoff-2 |
| Clock insertion | at most 2.7 ns | 2.506 ns | signoff-2 |
| Clock skew | at most 0.6 ns | 0.500 ns over registers and SRAM clock pins | signoff-2 |
| SRAM clock pins ahead of the register mean | about 0.3 ns | 0.280 ns | final-2 |
| Hold buffers | under 8% of cell area | 2.76% (0.54% at memory inputs) | signoff-2 |
| Hold across two abutted instances, fast corner | 0 ns | +0.105 ns | signoff-2 |
| Timing models against the block's STA | within 2% or 50 ps | 0 of 424 arcs over at each corner | signoff-2 |
| Static IR drop | 3% per rail | 0.060% VDD, 0.079% VSS | signoff-2 |
| DRC, LVS | clean | both clean (SRAMs as black boxes) | signoff-2 |
| Power | no limit | 88.2 mW on the workload run | signoff-2 |
| Mutants | 26 of 30, 14 of 20 in control | 25 of 30 (open), 19 of 20 in control | signoff-2 |
| Coverage | 90% lines and branches | 100% of lines, 99.5% of branches | signoff-2 |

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

- `signoff` `mutants`: 25 of 30 caught in the main draw. The five survivors are
  unreachable (the accumulator's saturation, twice) or change no output under any
  legal input (two segment 7 clock-gate enables, one idle SRAM memory enable); see
  `runs/bench-1.rst`. The control draw passes with 19 of 20. Its survivor, the
  replay clock gate's enable stuck on, only moves the snapshot macros' address pins
  while they are disabled.
- The timing models carry one clock-to-output table an edge, from the latest path.
  The block's shortest clock-to-output paths are 16 to 59 ps earlier, which a top
  level checking hold at the abutting neighbour cannot see from the views. The
  model check compares the latest delays only.
- The router's incremental passes can leave a clock spine net open without a
  violation. The repair stage finds such nets by extraction and routes them again
  (run final-2). Their cause in the router was not traced.
- The floorplan stacks the middle and south accumulator SRAMs without a gap. With
  the SRAMs' own layouts in the GDS, the kit's deck marks 2,070 Metal2 spacing
  (M2.b) and 8 N-well (NW.b1) faults along that abutment at y = 1501.04 um in
  both columns. Sign-off checks the SRAMs as black boxes and passes, but a chip
  DRC with the macros' contents would see them. A gap between the stacked
  macros, in `flow/floorplan.tcl`, and a new pass would remove them.
