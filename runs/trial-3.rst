trial-3: the release 1.2 candidate with spare cells
=====================================================

Trial-3 is the first full build with the spare modules, the faster late clock
leaves of the ECO stage and the planted gate faults. It was built in a fresh
clone of commit 8c68833 with ``build`` linked to an empty folder::

    make final && make views

from 18:14 UTC, at six threads a stage. An earlier start in the working copy
(trial-3a) was stopped after its fill stage, because the spare flops' scan
buffers and their nets had the same names, which makes the written netlist
illegal Verilog. Its placement had already shown three faults of the spare
stage, each fixed before trial-3 (dont_touch cells skipped by
``global_connect``, a free spare flop upsized onto its fixed neighbour, and
repair stopping with RSZ-3006 on a dont_touch scan pin).

It is not a release. Sign-off and the own checks pass, but the real-pass
average of ``make power`` is 32.07 mW against the 31.9 mW that release 1.2
allows, because the tree drives the 72 spare clock gates through balancing
chains of their own (below). The release build was not started.

Sign-off
--------

Sign-off ran in the working copy at commit 8a3064c, whose ``build`` is the
clone's build folder and whose flow files equal the clone's, with trial-3's
views copied into ``views/`` first, since ``rebuilt`` holds them equal::

    signoff run signoff/gilia_acq.toml --record -j 10

It took 90 minutes, 82 of them in DRC (4,915 s, the kit's extra rules as one
process each). The whole output is in ``trial-3_signoff.txt``::

    PASS  faults       6 of 6 items passed, 105 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: ... cell_area_um2=1.0508e+06 wire_length_um=2.8717e+06 power_mw=78.679 period_ns=10 setup_slack_ns=0.68007 hold_slack_ns=0.04901 timed_endpoints=41750 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS gilia_acq: 31 passed; not applicable: frozen, levels, record

``--record`` wrote every figure to ``runs/signoff.csv`` in the same run, so
the release run of this commit compares with trial-3's figures. Against
release-3's record, cell area rose 2.6%, workload power 1.2% (78.68 against
77.77 mW, within the 79.4 mW target), the exceptions from one to two (the spare
gates' case analysis) and setup slack fell from +0.737 to +0.680 ns.
``mutants`` drew the same mutants as mutants-5 and release-3, with the same
survivors (11, 13, 19 and 20 in the main draw, 104 and 109 in control), and
``faults`` caught all six planted gate faults.

The own checks ran beside it (``SIGNOFF_OWN_ONLY=1 bash
scripts/signoff_all.sh``): 11 passed, and the bad inputs stopped because the
hold bad input tried to rewire a dont_touch spare flop (ODB-0370). Commit
8458b24 leaves dont_touch cells out of it, and ``make check-faults`` then
passed alone ("every check failed on its bad input").

Stage times
-----------

================== ======== ==========================================
Stage              Time (s) Note
================== ======== ==========================================
Synthesis          80
Floorplan          8
Grid               14
Global place       506      spares added and the chains stitched
Place              218
Tree               186
Repair on the tree 345
Global route       489
Detailed route     2,110
Finish             206
ECO                about    stopped at its closing table, see below
                   1,750
Repair             1,621
Views              221      and 467 in six timing model sessions
================== ======== ==========================================

Two stages stopped and were mended in the clone:

* The ECO stage stopped at its closing table of figures (``eco.tcl`` line
  608, "missing value to go with key") after it had written the database,
  netlists, DEF and SPEFs. The late-leaf step, sourced into the stage, had
  reused the names ``before`` and ``after``. Commit 1d5da86 renamed them in
  ``flow/late_leaves.tcl``, which changes nothing the stage writes. The GDS
  and the picture were then written from the stage's own commands, the
  stage's stamp was renewed for the fixed file, and make went on with the
  repair stage. A restart that began the whole stage again was stopped within
  seconds, before it wrote any output, but it had already emptied the stage's
  log and report, so the ECO figures below are the lines read from the log
  while the stage ran.
* The slow shift timing model stopped (FLW-0051): an SRAM clock pin read an
  early arrival of 0 ns when first read behind the input paths, and 1.635 ns
  once the sinks were read first. Commit f854799 reads every sink before the
  plain figures, and ``make views`` ran again.

A fresh build of f854799 therefore runs both stages to their end, and its
ECO and views equal trial-3's if the tools repeat exactly, which they did
for every stage of release-3's build at the pinned thread count.

Spares
------

Global placement added 72 modules (30 for the control units), 1,440 cells and
18,289 um2, 1.77% of the other standard cells' area on the final database.
``make check-spares`` on the final database::

    spares: control registers: worst 90.4 um (u_decoder.entry_word\[168\]_reg to spare_00), 95th percentile 74.7 um, 0 of 1001 over 100 um
    spares: standard cells: worst 188.1 um (u_matched_filter.segment_array\[7\].u_segment.tap_q\[5\]_reg_6843 to spare_53), 95th percentile 148.3 um, 0 of 64958 over 200 um
    spares: all 1440 spares of the placed database kept their names, cells, places and orientations
    SPARES PASS

The check counts flip-flops as registers. The detector's held-value clock
gate, which the tree stage moves to the middle of its registers after the
spares are placed, is 151.9 um from the nearest module and is held to the
200 um target. With one region's modules removed (the centre channel's 14),
the check fails on 28 control registers, worst 487.4 um (``make check-faults``).

Clock
-----

The tree balanced on the placement estimate to 2.383 ns, 0.216 ns past its
target, with spare flop 51 the latest: its gate hangs on the south tap, whose
input chain of five ``buf_1`` cells took 0.148 ns a cell against the 0.125 ns
assumed. The ECO's late-leaf step then upsized 28 of 47 buffers tried and left
the latest register 0.140 ns past the mean::

    Late clock leaves: 80 registers over 0.15 ns past the mean of 2.231 ns, 47 buffers tried, 28 upsized; latest register 0.140 ns past the mean

On the final database (``make check-clock``): insertion 2.364 ns, skew
0.522 ns over 8,062 register and SRAM clock pins, SRAM pins 0.294 ns ahead of
the register mean. F1 asked for at most 0.55 ns.

Power
-----

``make power`` on the final netlist (typical corner), with the spare unit of
the power script:

====================== =========== =======
Figure (mW)            release-3   trial-3
====================== =========== =======
Workload               78.571      79.495
Clock network          9.200       10.006
Idle, run idle         3.433       4.191
Capture at 6.138 Msps  3.637       4.396
Fill                   24.274      25.098
Accumulation           108.087     109.072
Real-pass average      31.249      32.070
Spare cells unit                   0.708
====================== =========== =======

In ``idle`` no clock gate pulsed in the idle stretch and none of the 72 spare
flops took a clock edge (run power-3). The spare unit draws about 0.69 mW in
every phase: 0.58 mW in the 271 clock buffers, mostly ``buf_1`` balancing
chains, on the tree branches that serve only spare gates, 0.11 mW in the spare
gates' clock pins and 0.02 mW in the spare flops' scan inputs. The tree
script sorts a spare gate, like every small gate, onto buffers of its own
apart from the registers on its tap, and balances those buffers with chains.
Capture weighs 133,336 of the real pass's 198,937 cycles, so the real-pass
average misses 31.9 mW by 0.17 mW. Taking the chains off the spare gates'
branches, for example by hanging each spare gate on a nearby register leaf
that has fewer than eight loads, or by one closed gate for each region's spare
gates, would meet it. Either is another arrangement
than the review's E1 and needs its own measured run.

Other figures
-------------

* Setup +0.402 ns and hold +0.025 ns at the end of the flow (slow and fast
  corners).
* Hold cells 2.47% of the cell area, none in the clock tree.
* Abutted pair: hold +0.156 ns at fast, setup +7.406 ns at slow.
* Timing models: closest margins 0.022, 0.033 and 0.042 ns (late views at
  slow, typ and fast).
* Utilization 56.48% on the synthesized area (the floorplan check).
  With the spares and every placed cell, 1,050,793 um2 of cells and
  1,885,208 um2 of SRAMs fill 62.8% of the core, 62.4% without the spares.
* Eight scan chains of 1,006 flops, spare flops included, each shifting a
  pattern out after exactly 1,006 cycles (``make check-scan``).
