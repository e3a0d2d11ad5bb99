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

<img src="runs/release-2_routed.png" width="300" alt="Routed Gilia-ACQ as released (run release-2): six accumulator SRAMs in two columns, snapshot SRAMs at the south edge, logic in the main band and the centre channel">

The picture shows the released layout, from run release-2.

**Status: not signed off.** Release 1.0.1 below is the release. Main now
carries the candidate for release 1.1, which cuts power (see
[Release 1.1 candidate](#release-11-candidate)). It was built from nothing as
run trial-2, where sign-off failed `clocks` (8 clock pins over 150 ps at the
typical corner) and `electrical` (one SRAM address pin over its limit at the
typical and fast corners), and the die grew past its ceiling because the core
was still sized from the cell area. The outline and clock-edge fixes are
committed, the SRAM input fix is not yet written, and none has been through a
full build. On main's RTL the `mutants` check
passes (run mutants-5), so its `tool:` row is gone from `signoff/pending`.

**Release 1.0.1** is commit fd1867f. It adds antenna figures to every signal
pin of the abstract and makes `clk` a clock pin. The layout, the netlists and
the timing views are those of release 1.0. It was built from nothing, a fresh
clone with an empty build folder, by `SIGNOFF_RELEASE=1 make signoff` (run
release-2). Sign-off passed 29 checks and failed only `mutants`, whose open row
then started with `tool:`, since the command left its five surviving mutants
undecided at fixed CPU limits, and every own check passed once a display fault of
`make check-faults` was fixed (fd1867f) and the command was run again on the
same build. Under the release bars an open item fails, so the verdict is
SIGNOFF FAIL and the release goes ahead with that row stated. `lock` had
nothing to compare in the fresh clone and passed when run alone beside the
locked limits.

Release 1.0 is commit 2b075a0 (run release-1), with the same layout.

## Targets and results

Figures are from the run named beside them (records in `runs/`). Run
release-2 built release 1.0.1 from an empty build folder at commit 687fd03 and
signed it off again at commit fd1867f, with no stage rebuilt. Its layout equals
that of release-1 and final-4 (release 1.0). Runs route-3,
final-3 and signoff-3 come from commit 7ceebd9, the same design before the
output delay ECO. Sign-off figures are at the slow corner for setup and the fast
corner for hold, with 5% derates.

| Target | Limit | Result | Run |
|---|---|---|---|
| Setup, slow corner, 5% OCV, 0.3 ns uncertainty | 0 ns | +1.010 ns in `func`, +22.910 ns in `shift` | release-2 |
| Hold, fast corner, 50 ps uncertainty | 0 ns | +0.077 ns in both modes | release-2 |
| Transition | 1.0 ns on data, 0.5 ns on clocks (plan) | no pin over, worst 0.59 ns at an SRAM input against its own 0.595 ns | release-2 |
| Throughput | `offset_cycles` at most 4,100 | 4,093.6 (latency 26 cycles) | release-2 |
| Cells | about 31,000, ceiling 62,000 | 42,065 synthesized with the SRAMs (matched filter 18,605, FFT 14,582) | release-2 |
| Outline | about 1.3 tall to wide, 56% starting utilization, die at most 4,740,000 um2 | 1,896.00 x 2,464.56 um core, 1.30, 56.00%; die 4,739,561 um2 | release-2 |
| Chain latency | fixed, at most 3 cycles | 2 cycles for every bit | bench-1 |
| Mirrored pins | every east pin at its west pin's offset and layer | 60 of 60 pairs on Metal3, in the database and the LEF | release-2 |
| Bit-exact against the model | every report | every bench run on RTL and both netlists | release-2 |
| Clock insertion | at most 2.7 ns | 2.600 ns | release-2 |
| Clock skew | at most 0.6 ns | 0.515 ns over registers and SRAM clock pins | release-2 |
| SRAM clock pins ahead of the register mean | about 0.3 ns | 0.283 ns | release-2 |
| Hold buffers | under 8% of cell area | 3.26% with the ECO's 5 output delay cells (0.56% at memory inputs); 3.55% with the clock tree's 207 delay cells too | release-2 |
| Hold across two abutted instances, fast corner | 0 ns | +0.016 ns | release-2 |
| Timing models against the block's STA | within 2% or 50 ps, early and late arcs | 476 arc edges a view and corner, none over; closest margins 0.024, 0.033 and 0.042 ns at slow, typ and fast | release-2 |
| Static IR drop | 3% per rail | 0.075% VDD, 0.063% VSS | release-2 |
| DRC, LVS | clean | both clean with the SRAMs as black boxes; 0 kit deck markers along the eight SRAM outlines | release-2 |
| Power | no limit | 88.2 mW on the workload run | release-2 |
| Mutants | 26 of 30, 14 of 20 in control | 25 of 30 (open, `tool:`), 19 of 20 in control; on main's RTL the check passes | release-2, mutants-4, mutants-5 |
| Coverage | 90% lines and branches | 100% of lines, 99.5% of branches | release-2 |

The design is one level, so flat timing across a hierarchy does not apply.

## Release 1.1 candidate

The power breakdown of release 1.0.1 (run power-1, `make power`) found 32.1 mW
of the 89.2 mW workload in the clock network and the registers' clock pins, the
adder trees switching through every fill, and 124 registers taking every clock
edge even with no pass. Main answers each at its cause (design review P1 to
P3): every unit's control registers sit behind a gate that opens only when
their state changes, the adder-tree leaves rest while no window is counted,
and the clock tree below the taps is built from the smallest buffers that meet
the edge targets, with no delay cell or dummy load. Function, ports, pins and
the chain latency are unchanged, and every bench run passes on the RTL and on
both netlists (trial-2's `gatesim`).

| Figure | Release 1.0.1 | Candidate (trial-2) |
|---|---|---|
| Workload power, sign-off's figure | 88.19 mW | 77.73 mW (-11.9%) |
| Workload power, `make power` | 89.20 mW | 78.54 mW |
| Clock network / register clock / register internal | 17.83 / 14.24 / 13.38 mW | 9.29 / 13.64 / 13.29 mW |
| Combinational / SRAMs | 13.76 / 29.98 mW | 12.32 / 29.98 mW |
| Idle / capture at 6.138 Msps | 5.30 / 5.52 mW | 3.61 / 3.82 mW |
| Fill / accumulation | 36.86 / 119.63 mW | 24.35 / 107.98 mW |
| Real-pass average, eight entries | 36.40 mW | 31.35 mW (-13.9%) |
| Clock insertion / skew | 2.600 / 0.515 ns | 2.314 / 0.570 ns |
| Hold cells | 3.26% | 2.08% |
| Setup / hold | +1.010 / +0.077 ns | +0.195 / +0.044 ns (flow) |
| Abutted pair hold | +0.016 ns | +0.078 ns |
| Cells with the SRAMs, synthesized | 42,065, 731,487 um2 | 46,207, 754,020 um2 (matched filter 22,513 with the leaf isolation) |

The real-pass average weighs 133,336 cycles of capture at 6.138 Msps
(`capture_rate`), 16,086 of fill, 49,408 of accumulation and 107 of
configuration (`workload`). Trial-2 missed three release 1.0.1 targets (the
outline, the clock edges at the typical corner and one SRAM input transition),
so it is recorded as a trial and release 1.0.1 stays the release. The fixes are
on main and need a full build and sign-off.

## Building

You need the tools of the machine image: Yosys (with `read_slang`), OpenROAD, OpenSTA,
Verilator 5, Icarus Verilog 13, SymbiYosys with Yices, KLayout with its Python module
(`PYTHON_EXE`), the IHP SG13G2 kit under `$PDK_ROOT`, and the `signoff` command,
which is the project's sign-off and is not part of this repository.

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off of lock, design, bench, coverage and mutants, the four-state reset check, the flow through global and detailed placement, `signoff run --early` on the placed database, the floorplan target check on it and on a damaged copy, the power script's activity counter, and the own mutant proofs |
| `make synth`, `make floorplan`, `make pdn`, `make place` | The flow stages to placement; each writes `build/gilia_acq/N_stage.odb` and a report under `build/gilia_acq/reports/` |
| `make cts`, `make global-route`, `make detail-route`, `make finish` | Clock spine and tree, timing repair, routing, fill and extraction of the routed database (`7_final.*`) |
| `make final` | The scripted ECO on the routed database and a last repair of open nets and electrical limits, which writes the final database, netlist, SPEFs and GDS (`final.*`) |
| `make views` | The hand-off views in `build/gilia_acq/views` (see the integration notes) |
| `make signoff` | Rebuilds everything from a clean checkout to GDS and views, then runs `signoff` and every own check (`scripts/signoff_all.sh`); it takes hours. `SIGNOFF_RECORD=1` writes the run's figures to `runs/signoff.csv`, `SIGNOFF_RELEASE=1` applies the release bars, and `SIGNOFF_OWN_ONLY=1` runs only the own checks, beside a sign-off run of its own (the command refuses `--record` with `--release`) |
| `make checks`, `make check-faults` | The own checks, and each of them on its bad input |
| `make power` | Power of the final netlist at the typical corner on the bench runs `workload`, `capture_rate` and `idle`, by class, unit, phase and clock gate, with the real-pass average; `POWER_NETLIST`, `POWER_SPEF`, `POWER_ODB` and `POWER_OUT` choose another database or folder |
| `make check-power-counter` | The power script's activity counter on a hand-made trace, and on a wrong expectation, which must fail |
| `bash tests/proofs/run_proofs.sh` | Own equivalence proofs of three mutants (line gate, code write, snapshot enable); `PROOFS_SLOW=1` also runs the slow bad input of one of them |
| `python3 tests/gen_cases.py` | Regenerates the testbench's cases in `tests/cases/` with the reference model |
| `bash scripts/xprop_check.sh` | Four-state reset check in Icarus |

A stage reruns only when the content of its inputs changes. `build/` may be a link to
a cache folder; nothing under it is committed. After a new build, copy the small views
from `build/gilia_acq/views` into `views/`, since sign-off holds them equal.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `tests/` | Self-checking testbench, case generator and cases, four-state bench, own proofs, bad inputs of the own checks |
| `model/` | Bit-exact, cycle-accurate reference model |
| `constraints/` | SDC for modes `func` and `shift` |
| `flow/` | Tcl flow on Yosys and OpenROAD |
| `views/` | Committed hand-off views: LEF, Liberty, SDC |
| `signoff/` | Sign-off configuration, locked limits and open items |
| `doc/` | Specification (`plan.rst`), interface, integration notes, design review |
| `runs/` | Table of runs and a record of each |

## Open items and weaknesses

- Release 1.0.1's `mutants` row: 25 of 30 caught in the main draw, 26 needed,
  with the survivors left undecided at the command's fixed CPU limits (runs
  mutants-3 and mutants-4). On main's RTL the command draws a new set and passes
  it with exactly the four survivors that its bar allows (run mutants-5), so any
  RTL change must run it again. Its mutant runs do not count the RTL's
  assertions, which catch two of the survivors (a stuck-open line gate and
  queue gate). `tests/proofs/run_proofs.sh` still proves three mutants
  equivalent in CI and in `make signoff`, under input assumptions that are
  argued, not proved. CI skips the slow bad input of one proof and says so.
- Release 1.1 is not made. Trial-2 failed sign-off's `clocks` (8 clock pins at
  up to 156.97 ps against 150 ps at the typical corner) and `electrical` (one
  SRAM address pin), and its die outgrew the ceiling. The core is now held at
  release 1.0.1's outline, and the repair stage upsizes the drivers of slow
  clock edges, after which `clocks` passed on trial-2's ECO database (trial-2b).
  The SRAM address wires to accumulator macro 3 (about 820 um from a `buf_16`)
  still fail `electrical` and need a buffer beside the pin. None of these fixes
  has been through a full build. The
  candidate's skew is 0.570 ns against the 0.6 ns limit, and its setup margin is
  +0.195 ns on the detector-to-queue path.
- `make power` reads 1.15% above sign-off's `power` figure on the same database;
  the difference is in switching power and was not traced to its cause.
- The router's incremental detailed routes leave untouched spine nets open with
  no violation (run spine-cut-1). The ECO takes the spine's non-default rule off,
  which makes it rarer, and the repair stage finds and routes the rest. The
  cause inside the router was not traced.
- OpenROAD's `check_antennas` reads the abstract's gate areas but leaves out its
  partial metal areas (run antenna-top-1), so at the chip it reports ratios on
  block inputs up to about 32 points low. The integration notes say how to allow
  for it. The abstract's antenna figures were checked against the database and
  read back in OpenROAD, and one chain input was tried at a small top; the
  kit's antenna deck was not run on such a top.
- Sign-off's DRC leaves the SRAMs out. The own check runs the kit's main rules
  along their edges and on each SRAM alone, without the deck's extra rules (a
  run with them on final-3 also found nothing along the edges). The snapshot
  SRAM's own layout carries 1,024 `metal1_pin_Offgrid` markers of the kit's
  deck, which a chip DRC will show for both instances.
- Release 1.0.1's abutted pair holds with only 16 ps to spare. On main the ECO
  aims at 0.3 ns of hold at each chain output port (trial-2: +0.078 ns across
  the abutment), which still does not model the neighbour's input register.
