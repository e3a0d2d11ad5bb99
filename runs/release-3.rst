release-3: release 1.1, built from nothing and signed off
=========================================================

Release-3 is release 1.1: the power recovery of trial-2 on release 1.0.1's
outline, with the repair stage's fixes for the clock edges and the SRAM input
transitions. Sign-off under the release bars gave::

    SIGNOFF PASS gilia_acq: 31 passed; not applicable: frozen, levels, faults

and every own check passed (11 of 11). The command's output is in
``release-3_signoff.txt``, the power summary in ``release-3_power_summary.txt``
and the layout in ``release-3_routed.png``.

How it was built
----------------

A fresh clone of commit 6c9988c, with ``build`` linked to an empty folder, ran
``make build/gilia_acq/8_1_eco.gds`` from 11:08 UTC, at six threads a stage as
``flow/setup.tcl`` pins them.

* Global route stopped on the flow's own guard at -0.237 ns of setup. Run
  probe-gr-1 found the cause (an enable buffer on a short wire) and commit
  3858a92 changed ``flow/route.tcl`` only. The clone was pulled, and make
  reran global route and what follows it; the earlier stages' inputs were
  unchanged, so they were not run again.
* On the ECO's database, sign-off found slow data pins and one SRAM address
  pin over their limits and seven slow clock pins (probe-repair-1). Commit
  e7217a9 changed ``flow/repair.tcl`` only, which no earlier stage reads. The
  clone was pulled and ``make final views`` ran the repair stage and the views.
* The new views were committed with the sign-off figures (commit 740e50e),
  whose only other changes are records and documents. The build is therefore
  the one that a fresh build of 740e50e gives at the pinned thread count.

Sign-off ran in the same clone at 740e50e, first with ``--record --only`` on the
checks whose figures moved (design, size, slack, power, routing, exceptions,
constrained, then placement), because the command refuses ``--record`` with
``--release``, and then in full with ``--release -j 10`` (36 minutes, DRC
1,441 s). The own checks ran beside it with ``SIGNOFF_OWN_ONLY=1 bash
scripts/signoff_all.sh`` (39 minutes), and ``make power`` with its own output
folder.

Stage times (s): synthesis 60, floorplan 5, grid 11, global place 385, place
197, tree 189, repair on the tree 298, global route 469, detailed route 2,293,
finish 197, ECO 2,147, repair 1,582, views 233, timing models 413 in six
sessions.

Figures
-------

============================== =================== ================ ==============
Figure                         release 1.0.1       trial-2          release-3
============================== =================== ================ ==============
Sign-off verdict, release bars FAIL (mutants)      not a release    PASS
Workload power, sign-off       88.19 mW            77.73 mW         77.77 mW
Workload power, make power     89.20 mW            78.54 mW         78.57 mW
Real-pass average, make power  36.40 mW            31.35 mW         31.25 mW
Setup, slow, sign-off          +1.010 ns           +0.195 ns (flow) +0.737 ns
Hold, fast, sign-off           +0.077 ns           +0.044 ns (flow) +0.055 ns
Clock insertion, slow          2.600 ns            2.314 ns         2.328 ns
Skew, registers and SRAM pins  0.515 ns            0.570 ns         0.598 ns
SRAM lead on the register mean 0.283 ns            0.283 ns         0.291 ns
Hold cells, share of cell area 3.26%               2.08%            2.06%
Clock-tree delay cells         207                 0                0
Abutted pair, hold             +0.016 ns           +0.078 ns        +0.157 ns
Abutted pair, setup            +7.703 ns                            +7.346 ns
Models, closest margin, slow   0.024 ns            0.022 ns         0.022 ns
Models, closest margin, typ    0.033 ns                             0.033 ns
Models, closest margin, fast   0.042 ns                             0.042 ns
Static IR drop, VDD / VSS      0.075 / 0.063%                       0.083 / 0.055%
Die                            4,739,561 um2       4,781,600 um2    4,739,561 um2
Cells synthesized, sign-off    42,057                               46,199
Cell area, sign-off            1.0516e6 um2                         1.0245e6 um2
Mutants, main / control        25/30 (open), 19/20                  26/30, 18/20
============================== =================== ================ ==============

The flow's own figures (insertion, skew, hold cells) are from
``make check-clock`` and ``make check-hold`` on the final database, with the
slow SPEF of the flow's extraction. The LEF's outline and every pin equal
release 1.0.1's (the LEFs differ only in their antenna figures), and
offset_cycles stays 4,093.6 with the chain latency of 2 cycles (sign-off's
``bench`` and ``goals``).

Why the moved figures moved
---------------------------

* Setup: the report queue's slots sit behind gates that open on the
  detector's ``word_possible`` (P1), so the threshold compare now ends on a
  clock gate's enable, which is clocked about 1.0 ns before the registers
  that launch it. It is still the worst path, with +0.737 ns at sign-off.
* Hold and the hold cells: the tree has no delay cells and less insertion,
  so fewer hold cells are needed; the ECO holds the chain outputs at 0.3 ns of
  fast hold, which gives the abutted pair +0.157 ns.
* Skew: 0.598 ns against the 0.6 ns limit, 2 ps to spare. It is the spread
  from the SRAM pin of accumulator macro 4 (1.731 ns, placed 0.3 ns ahead of
  the register mean on purpose) to the snapshot's ``held_word`` registers
  (2.328 ns). The registers alone spread 0.449 ns.
* IR drop: VDD rose from 0.075% to 0.083% with the changed cell placement;
  both rails stay far below the 3% limit.
* Cell area fell 2.6% with the tree's delay cells and most hold cells gone,
  although synthesis gives 4,142 more cells (the control gates' compares and
  the leaf isolation).

Power
-----

``make power`` on the final database (typical corner), against power-1 on
release 1.0.1's:

==================== ============= =========
Workload (mW)        release 1.0.1 release-3
==================== ============= =========
Clock network        17.828        9.200
Register clock       14.241        13.643
Register internal    13.375        13.288
Combinational        13.756        12.441
SRAM macros          29.982        29.982
Leakage              0.019         0.017
Total                89.200        78.571 (-11.9%)
==================== ============= =========

===================== ============= =========
Phase (mW)            release 1.0.1 release-3
===================== ============= =========
Idle (``idle``)       5.303         3.433
Configuration         10.150        7.772
Capture at 6.138 Msps 5.518         3.637
Fill                  36.860        24.274
Accumulation          119.631       108.087
Real-pass average     36.396        31.249 (-14.1%)
===================== ============= =========

The weights are those of power-1: 133,336 cycles of capture at 6.138 Msps
(``capture_rate``), 16,086 of fill, 49,408 of accumulation and 107 of
configuration (``workload``). Sign-off's ``power`` gives 77.77 mW, 11.8% below
88.19 mW and under the 79.4 mW target; ``make power`` reads 1.03% above it.
In ``idle`` every clock gate pulsed in 0.0% of the cycles, so only the chain
stages' and the packet decoder's ungated registers take the clock.

Own checks
----------

``SIGNOFF_OWN_ONLY=1 bash scripts/signoff_all.sh``, 11 of 11 passed: four-state
reset (1 s), floorplan and scan targets (42 s; utilization 56.48%, eight
chains of 997 flops), clock insertion and skew (35 s), hold buffers (6 s),
scan shift (94 s), abutted instances (91 s), timing models (379 s), the
abstract (7 s), DRC markers along the SRAMs (693 s; none along the outlines,
1,024 inside the snapshot SRAM's own layout), the own mutant proofs with the
slow bad input (457 s), and every check on its bad input (546 s).

Left open
---------

* Skew has 2 ps of margin. A change that moves the snapshot registers' leaf
  or the accumulator SRAM taps can break it.
* The command's mutants leave four survivors in the main draw, its bar
  exactly, and two in the control draw (104 and 109). The RTL's assertions
  fail on 13 and 104 (mutants-5); none covers 109, the sequencer's replay gate
  stuck open.
* The ``rtl`` check proves 26,504 of 26,587 compare points and rests 83 FFT
  points on 20,000 random cycles, as its note says.
* Sign-off's DRC leaves the SRAMs out and ran without the kit's extra rules
  and without density, as its notes say.
