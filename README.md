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

**Status: not signed off.** The design was built by `make signoff` from a fresh
clone with an empty build folder (run release-2). Sign-off passes every check
but `mutants`, which stands in `signoff/pending` with a reason that starts with
`tool:`: the command leaves its five surviving mutants undecided at fixed CPU
limits, own proofs (`tests/proofs/`) show three of them equivalent, and no legal
input separates the other two. Every own check passes on the final database.

**Release 1.0.1** is commit fd1867f. It adds antenna figures to every signal
pin of the abstract and makes `clk` a clock pin. The layout, the netlists and
the timing views are those of release 1.0. It was built from nothing, a fresh
clone with an empty build folder, by `SIGNOFF_RELEASE=1 make signoff` (run
release-2). Sign-off passed 29 checks and failed only `mutants`, whose open row
is the `tool:` row above, and every own check passed once a display fault of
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
| Mutants | 26 of 30, 14 of 20 in control | 25 of 30 (open, `tool:`), 19 of 20 in control | release-2, mutants-4 |
| Coverage | 90% lines and branches | 100% of lines, 99.5% of branches | release-2 |

The design is one level, so flat timing across a hierarchy does not apply.

## Building

You need the tools of the machine image: Yosys (with `read_slang`), OpenROAD, OpenSTA,
Verilator 5, Icarus Verilog 13, SymbiYosys with Yices, KLayout with its Python module
(`PYTHON_EXE`), the IHP SG13G2 kit under `$PDK_ROOT`, and the `signoff` command,
which is the project's sign-off and is not part of this repository.

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off of lock, design, bench, coverage and mutants, the four-state reset check, the flow through global and detailed placement, `signoff run --early` on the placed database, the floorplan target check on it and on a damaged copy, and the own mutant proofs |
| `make synth`, `make floorplan`, `make pdn`, `make place` | The flow stages to placement; each writes `build/gilia_acq/N_stage.odb` and a report under `build/gilia_acq/reports/` |
| `make cts`, `make global-route`, `make detail-route`, `make finish` | Clock spine and tree, timing repair, routing, fill and extraction of the routed database (`7_final.*`) |
| `make final` | The scripted ECO on the routed database and a last repair of open nets and electrical limits, which writes the final database, netlist, SPEFs and GDS (`final.*`) |
| `make views` | The hand-off views in `build/gilia_acq/views` (see the integration notes) |
| `make signoff` | Rebuilds everything from a clean checkout to GDS and views, then runs `signoff` and every own check (`scripts/signoff_all.sh`); it takes hours. `SIGNOFF_RECORD=1` writes the run's figures to `runs/signoff.csv`, and `SIGNOFF_RELEASE=1` applies the release bars |
| `make checks`, `make check-faults` | The own checks, and each of them on its bad input |
| `bash tests/proofs/run_proofs.sh` | Own equivalence proofs of three mutants that `signoff` leaves undecided; `PROOFS_SLOW=1` also runs the slow bad input of one of them |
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

- `signoff` `mutants`: 25 of 30 caught in the main draw, 26 needed. The command's
  equivalence proof and idle-pin analysis of each survivor are cut at fixed CPU
  limits that `patience` does not raise, so all five are undecided (runs
  mutants-3 and mutants-4, the second with signoff 1.6d). Own k-induction proofs
  show survivors 10, 14 and 26 equivalent, under three input assumptions that
  are argued, not proved, and survivor 10's proof uses a 4-word model of the
  SRAM whose soundness at depth 1 is argued too. Survivors 19 and 20 (the
  accumulator's saturation) are unreachable by argument. The pending row starts
  with `tool:`, and `tests/proofs/run_proofs.sh` stands in for it, in CI and in
  `make signoff`. CI skips survivor 10's bad input, which takes 5 to 8 minutes,
  and says so; `make signoff` runs it.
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
- The abutted pair holds with only 16 ps to spare. The ECO aims at 0.12 ns of
  hold at each output port and the repair stage at 0.2 ns, neither of which
  models the neighbour's input register.
