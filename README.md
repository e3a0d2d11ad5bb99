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

<img src="runs/release-3_routed.png" width="300" alt="Routed Gilia-ACQ as released (run release-3): six accumulator SRAMs in two columns, snapshot SRAMs at the south edge, logic in the main band and the centre channel">

The picture shows the released layout, from run release-3.

**Status: signed off.** Release 1.1 is built from commit 740e50e (run
release-3); the commits after it change only records and documents. It was
built in a fresh clone with an empty build folder, at six threads a stage;
twice the clone was pulled to a commit that changed only the script of a later
stage, which then ran, so the build is the one that 740e50e gives. `signoff run signoff/gilia_acq.toml --release` gave SIGNOFF PASS, 31
checks passed and `frozen`, `levels` and `faults` had nothing to judge, and
every own check passed (11 of 11). Release 1.1 cuts the workload power by
11.8% and the real-pass average by 14.1% (see [Release 1.1](#release-11)),
with function, throughput, ports, pins, outline and grid unchanged. The
pending list is empty.

**Release 1.2 is not made yet.** Its candidate, run trial-3 (a fresh build
of commit 8c68833, mended in two closing steps at 1d5da86 and f854799), adds 72
spare-cell modules for fixes in metal alone, brings the clock skew to
0.522 ns and plants the gate faults in sign-off. Sign-off and the own checks
pass on it (SIGNOFF PASS, 31 checks, run trial-3), but its real-pass average from `make power` is 32.07 mW against the
31.9 mW that release 1.2 allows, because the tree drives the spare clock gates
through balancing chains of their own (see [Release 1.2 candidate](#release-12-candidate)).
Release 1.1 therefore stays the release. The views and the sign-off figures
committed on main (`views/`, `runs/signoff.csv`) are trial-3's; release 1.1's
are those of commit 740e50e.

**Release 1.0.1** is commit fd1867f (run release-2), the layout of release 1.0
with antenna figures on every signal pin of the abstract. Its sign-off under
the release bars failed only `mutants` (25 of 30 caught, 26 needed), then
listed with `tool:` as its one pending row.

Release 1.0 is commit 2b075a0 (run release-1), with the same layout.

## Targets and results

Figures are from run release-3 (records in `runs/`), which built release 1.1
from an empty build folder and signed it off at commit 740e50e. Sign-off
figures are at the slow corner for setup and the fast corner for hold, with 5%
derates. Release 1.0.1's figures are in run release-2.

| Target | Limit | Result | Run |
|---|---|---|---|
| Setup, slow corner, 5% OCV, 0.3 ns uncertainty | 0 ns | +0.737 ns | release-3 |
| Hold, fast corner, 50 ps uncertainty | 0 ns | +0.055 ns | release-3 |
| Transition | 1.0 ns on data, 0.5 ns on clocks (plan), 150 ps on clock pins at typical, each SRAM pin its own | no pin over (sign-off `electrical` and `clocks`) | release-3 |
| Throughput | `offset_cycles` at most 4,100 | 4,093.6 (latency 26 cycles) | release-3 |
| Cells | about 31,000, ceiling 62,000 | 46,199 synthesized with the SRAMs | release-3 |
| Outline | about 1.3 tall to wide, 56% starting utilization, die at most 4,740,000 um2 | 1,896.00 x 2,464.56 um core, 1.30, 56.48%; die 4,739,561 um2, equal to release 1.0.1's | release-3 |
| Chain latency | fixed, at most 3 cycles | 2 cycles for every bit of a valid transfer | bench-1, release-3 (`bench`) |
| Mirrored pins | every east pin at its west pin's offset and layer | 60 of 60 pairs on Metal3; every pin equals release 1.0.1's | release-3 |
| Bit-exact against the model | every report | every bench run on RTL and both netlists | release-3 |
| Clock insertion | at most 2.7 ns | 2.328 ns | release-3 |
| Clock skew | at most 0.6 ns | 0.598 ns over registers and SRAM clock pins | release-3 |
| SRAM clock pins ahead of the register mean | about 0.3 ns | 0.291 ns | release-3 |
| Hold buffers | under 8% of cell area | 2.06% with the ECO's 60 output delay cells (0.52% at memory inputs); the tree has no delay cells | release-3 |
| Hold across two abutted instances, fast corner | 0 ns | +0.157 ns | release-3 |
| Timing models against the block's STA | within 2% or 50 ps, early and late arcs | 476 arc edges a view and corner, none over; closest margins 0.022, 0.033 and 0.042 ns at slow, typ and fast | release-3 |
| Static IR drop | 3% per rail | 0.083% VDD, 0.055% VSS | release-3 |
| DRC, LVS | clean | both clean with the SRAMs as black boxes; 0 kit deck markers along the eight SRAM outlines | release-3 |
| Power | workload at most 79.4 mW (release 1.1) | 77.77 mW on the workload run (88.19 mW in release 1.0.1) | release-3 |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30, 18 of 20 in control | release-3 |
| Coverage | 90% lines and branches | 100% of lines, 99.5% of branches | release-3 |

The design is one level, so flat timing across a hierarchy does not apply.

## Release 1.1

The power breakdown of release 1.0.1 (run power-1, `make power`) found 32.1 mW
of the 89.2 mW workload in the clock network and the registers' clock pins, the
adder trees switching through every fill, and 124 registers taking every clock
edge even with no pass. Release 1.1 answers each at its cause (design review P1
to P3): every unit's control registers sit behind a gate that opens only when
their state changes, the adder-tree leaves rest while no window is counted,
and the clock tree below the taps is built from the smallest buffers that meet
the edge targets, with no delay cell or dummy load. Function, ports, pins,
outline and the chain latency are unchanged, and every bench run passes on the
RTL and on both netlists (release-3's `gatesim`).

| Figure | Release 1.0.1 | Release 1.1 (release-3) |
|---|---|---|
| Workload power, sign-off's figure | 88.19 mW | 77.77 mW (-11.8%) |
| Workload power, `make power` | 89.20 mW | 78.57 mW |
| Clock network / register clock / register internal | 17.83 / 14.24 / 13.38 mW | 9.20 / 13.64 / 13.29 mW |
| Combinational / SRAMs | 13.76 / 29.98 mW | 12.44 / 29.98 mW |
| Idle / capture at 6.138 Msps | 5.30 / 5.52 mW | 3.43 / 3.64 mW |
| Fill / accumulation | 36.86 / 119.63 mW | 24.27 / 108.09 mW |
| Real-pass average, eight entries | 36.40 mW | 31.25 mW (-14.1%) |
| Clock insertion / skew | 2.600 / 0.515 ns | 2.328 / 0.598 ns |
| Hold cells | 3.26% | 2.06% |
| Setup / hold, sign-off | +1.010 / +0.077 ns | +0.737 / +0.055 ns |
| Abutted pair hold | +0.016 ns | +0.157 ns |
| Cells with the SRAMs, synthesized (sign-off) | 42,057 | 46,199 |

The real-pass average weighs 133,336 cycles of capture at 6.138 Msps
(`capture_rate`), 16,086 of fill, 49,408 of accumulation and 107 of
configuration (`workload`). In the `idle` run every clock gate stays closed, so
only the chain stages' and the packet decoder's registers take the clock.
Setup fell because the report queue's slots now sit behind gates that open on
the detector's `word_possible`, so the threshold compare ends on a clock gate's
enable, which is clocked about 1.0 ns before the registers that launch it.
Trial-2, the first full build of these changes, missed the outline, the clock
edges at the typical corner and one SRAM input; the core is now held at
release 1.0.1's outline, and the repair stage upsizes the drivers of slow clock
edges, buffers long SRAM input wires beside the pin and splits wires that the
largest driver cannot drive (runs trial-2, probe-repair-1, release-3).

## Release 1.2 candidate

Release 1.2 adds spare cells, so that a fault found after the base layers are
made can be fixed in metal and via layers alone, and closes findings F1 to F3
of the review of release 1.1. Each of the 72 modules holds a scan register
behind its own clock gate (enable tied low, test enable on `scan_en`), NAND,
NOR, AND-OR-invert, OR-AND-invert, XOR, a 2:1 mux, inverters and buffers of two
strengths, and its own ties. They are placed after global placement, denser
where the detector, report queue, packet decoder and pass sequencer sit, and no
later stage may move or change them (`doc/plan.rst`, Spare cells; the map is
`views/gilia_acq_spares.csv`). Run eco-probe-1 wired a functional change into
the spares of trial-3 in metal alone and passed its own sign-off.

| Figure | Release 1.1 (release-3) | Candidate (trial-3) |
|---|---|---|
| Cells synthesized | 46,199 | 46,199 |
| Standard-cell area, final database, without fill | 1,024,505 um2 | 1,050,793 um2 (1,032,504 without spares) |
| Spares | none | 72 modules, 1,440 cells, 18,289 um2 (1.77%) |
| Utilization, placed cells and SRAMs over the core | 62.3% | 62.8% (62.4% without spares) |
| Control register to the nearest whole module | | worst 90.4 um, 95th percentile 74.7 um (target 100 um) |
| Standard cell to the nearest whole module | | worst 188.1 um, 95th percentile 148.3 um (target 200 um) |
| Clock skew, registers and SRAM pins | 0.598 ns | 0.522 ns (F1 asked at most 0.55 ns) |
| Clock insertion | 2.328 ns | 2.364 ns |
| Hold cells | 2.06% | 2.47% |
| Setup / hold, sign-off (slow / fast) | +0.737 / +0.055 ns | +0.680 / +0.049 ns |
| Abutted pair hold / setup | +0.157 / +7.346 ns | +0.156 / +7.406 ns |
| Workload power, sign-off / `make power` | 77.77 / 78.57 mW | 78.68 / 79.50 mW (limit 79.4 mW by sign-off) |
| Real-pass average, `make power` | 31.25 mW | 32.07 mW (limit 31.9 mW) |
| Idle: clock gates pulsed in the idle stretch, spare flops clocked | 0, none | 0, none of 72 |

Closed: F1 (the ECO upsizes the clock buffers above the latest registers on the
extracted tree), F2 (assertions and planted faults, run fault-probe-1), and the
review's E1 to E4 (runs trial-3, power-3, eco-probe-1, fault-probe-1). Open:
the real-pass power, whose 0.58 mW on the spare gates' own tree branches is the
next change, and F3 and E5, the release build in one pass, which waits for it.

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
| `make check-spares` | Distance from every control register and every standard cell to the nearest whole spare module, whether each module is whole, and whether the final database's spares kept the cells, places and orientations of the placed database; `make check-spares-placed` runs the first two on the placed database |
| `make spare-map` | Writes the list of spare cells from the final database to `views/gilia_acq_spares.csv` |
| `make power` | Power of the final netlist at the typical corner on the bench runs `workload`, `capture_rate` and `idle`, by class, unit (the spare modules in a unit of their own), phase and clock gate, with the real-pass average. Every run fails if a spare flop takes a clock edge, and `idle` also fails if a clock gate pulses in its long idle stretch after the first 16 cycles. `POWER_NETLIST`, `POWER_SPEF`, `POWER_ODB` and `POWER_OUT` choose another database or folder |
| `make check-power-counter` | The power script's activity counter on a hand-made trace, and on a wrong expectation, which must fail |
| `make check-power-spares` | The clock check of run `idle` on the final netlist, then on a copy with one spare flop moved onto an ungated clock leaf and one control gate held open, which must fail and name both; it fails on a netlist without spares and takes up to two simulator builds (about 4 minutes each) |
| `make metal-eco-synth ECO=NAME`, `make metal-eco ECO=NAME` | A fix in metal alone: synthesis of the RTL with `eco/NAME/rtl.patch` applied to a copy, then the stage that rewires spares on the final database from `eco/NAME/connections.txt`, routes the touched nets and checks that no cell moved, changed or was added; the probe's sign-off configuration is `signoff/eco_probe_1.toml` (integration notes, Fixing in metal) |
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

- The command's `mutants` check passes with four survivors in the main draw,
  exactly its bar, and two in the control draw (run release-3, the same draw as
  mutants-5), so any RTL change must run it again. Its mutant runs do not count
  the RTL's assertions, which catch four survivors (a stuck-open line gate,
  queue gate and replay gate, and the odd snapshot memory enabled in every
  cycle). The replay gate and the snapshot memory are planted as faults with
  the four stuck gates of gate-probe-1, so sign-off's `faults` check shows that
  the bench fails on each (run fault-probe-1). `tests/proofs/run_proofs.sh`
  still proves three mutants equivalent in CI and in `make signoff`, under
  input assumptions that are argued, not proved. CI skips the slow bad input of
  one proof and says so.
- Release 1.1's skew is 0.598 ns against the 0.6 ns limit, 2 ps to spare; it
  spans from accumulator SRAM 4's clock pin, 0.3 ns ahead of the register mean
  by design, to the snapshot's latest registers. The release 1.2 candidate has
  0.522 ns (trial-3), after the ECO's late-leaf step. The tree script still
  balances on the placement estimate, and its chain cells into large buffer
  inputs take about 0.15 ns a cell against the 0.125 ns it assumes.
- The spare gates cost 0.69 mW in every phase (run power-3), 0.58 mW of it in
  the tree buffers that serve only them, which puts the candidate's real-pass
  average 0.17 mW over its limit.
- The spare check measures straight lines between cell centres, not routes
  around the SRAMs, and the worst standard cell is 188.1 um from a whole module
  against 200 um. It counts the control units' flip-flops as their registers;
  the detector's held-value clock gate, moved by the tree stage after the
  spares are placed, is 151.9 um from a module. The check keeps its own copy of
  the module mix, so a change to `flow/spares.tcl` must be copied to it.
- Release 1.1's record said that in `idle` every clock gate pulsed in 0.0% of
  the cycles. That figure was rounded: 21 gates pulse one to three times in the
  short idle runs after reset and after the closing start (run power-3). The
  idle check now fails on any pulse in the long idle stretch, from its 16th
  cycle on, and on any edge at a spare flop.
- The `rtl` check rests 83 of 26,587 compare points (FFT differences) on
  20,000 random cycles rather than a proof, as its note in release-3 says.
- `make power` reads 1.15% above sign-off's `power` figure on release 1.0.1's
  database and 1.03% above it on release 1.1's; the difference is in switching
  power and was not traced to its cause.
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
- The ECO aims at 0.3 ns of hold at each chain output port (release-3:
  +0.157 ns across the abutment, against +0.016 ns in release 1.0.1), which
  still does not model the neighbour's input register.
