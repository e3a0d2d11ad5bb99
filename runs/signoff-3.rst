signoff-3: sign-off of the third pass
=====================================

``SIGNOFF_RECORD=1 SIGNOFF_THREADS=7 make signoff`` in the fresh clone of
route-3 and final-3, after the views were committed (commit 7ceebd9). make
found every stage up to date, and ``scripts/signoff_all.sh`` ran ``signoff run
signoff/gilia_acq.toml --record -j 7`` on ``final.odb`` and ``final.gds``, both
modes at three corners, in 6,084 s (DRC with the deck's extra rules 6,074 s),
and then every own check: 10 passed and 2 failed (the command, whose verdict is not
PASS, and the abutted pair). A release run on the same database ran beside it
(record release-1). The verdict::

    SIGNOFF OPEN gilia_acq (not signed off): 29 passed; open: mutants; not applicable: frozen, levels, faults, record
    figures: bench_offset_cycles=4093.6 bench_pipeline_latency=26 synth_cells=42057 die_area_um2=4.7396e+06 core_area_um2=4.6728e+06 cell_area_um2=1.0516e+06 wire_length_um=2.7957e+06 power_mw=88.192 period_ns=10 setup_slack_ns=1.0099 hold_slack_ns=0.077279 timed_endpoints=41433 exceptions=1 excepted_endpoints=0

The run wrote ``runs/signoff.csv``. Only ``mutants`` is open, and its row in
``signoff/pending`` starts with ``tool:`` (record mutants-3).

=============  ==========  ==================================================
Check          Verdict     Figure or cause
=============  ==========  ==================================================
lock           PASS        with the new goal on the die area
rebuilt        PASS        9 of 9 views equal to the built ones
bench          PASS        ``offset_cycles`` 4,093.6, latency 26 cycles
coverage       PASS        100% of lines (727), 99.5% of branches (211 of 212)
mutants        OPEN        25 of 30 in the main draw (26 needed), 19 of 20 in
                           the control draw; every survivor left undecided
gatesim        PASS        synthesized and final netlists, four starts each
equiv          PASS        7,938 registers and 60 outputs proved equal
electrical     PASS        19 of 19; worst data transition 0.59 ns at an SRAM
                           input (its own limit 0.595 ns), no pin over 1.0 ns
slack          PASS        30 of 30 (table below)
clocks         PASS        port skew 0.179 ns at slow, clock slew 116 ps at typ
parasitics     PASS        0 of 61,074 loaded nets open or partly extracted
routing        PASS        no router marker, open or short
power          PASS        88.2 mW on the workload run at typical
ir             PASS        0.075% on VDD, 0.063% on VSS
lvs            PASS        the SRAMs are black boxes, 0 faults at their edges
drc            PASS        0 markers from 862 rules, extra rules included; the
                           SRAMs are left out of the checked GDS
goals          PASS        ``offset_cycles`` 4,093.6 (at most 4,100), die
                           4,739,561 um2 (at most 4,740,000)
other checks   PASS        lock, design, size, rtl, structure, crossings,
                           placement, macros, grid, antenna, corners, sdc,
                           constrained, exceptions
=============  ==========  ==================================================

=======  ==========  ===========  ==========  ==========  ===================
Mode     Setup slow  Setup fast   Hold slow   Hold fast   Output hold, fast
=======  ==========  ===========  ==========  ==========  ===================
func     +1.010      +4.036       +0.225      +0.077      +0.090
shift    +22.910     +27.097      +0.225      +0.077      +0.183
=======  ==========  ===========  ==========  ==========  ===================

The worst setup path at the slow corner is
``u_detector.held_sum[3]_reg/Q`` to ``u_queue.g_slot[13].u_slot_gate.u_cell/GATE``,
and the worst hold path at the fast corner is
``u_accumulator.final_sum[169]_reg/Q`` to the accumulator SRAM's ``B_DIN[9]``.
The path that ended signoff-2's report, from ``read_done_q_reg`` through
single-drive buffers at 1.07 to 1.41 ns, is no longer the worst, and no data
pin is over the 1.0 ns limit.

Own checks
----------

====================================  ======  ============================================
Check                                 Result  Figure
====================================  ======  ============================================
Four-state reset                      PASS
Floorplan and scan targets            PASS    utilization 56.00%, 60 of 60 mirrored pairs
Clock insertion and skew              PASS    2.600 ns and 0.515 ns over 7,952 pins
Hold buffers                          PASS    2,092 cells, 3.25% of the cell area (0.56%
                                              at SRAM inputs)
Scan shift                            PASS    eight chains of 992 or 993 flops
Abutted instances                     FAIL    hold -0.022 ns at fast on
                                              ``config_out_valid`` into the east
                                              instance's ``west_valid_reg``; setup
                                              +7.703 ns at slow
Timing models                         PASS    476 comparisons a view and corner, early
                                              and late, closest margins 0.024, 0.033
                                              and 0.042 ns
Abstract against the database         PASS    143 pins, 60 mirrored pairs
DRC markers along the SRAMs           PASS    0 markers within 1.80 um of the eight
                                              outlines; 1,024 ``metal1_pin_Offgrid`` in
                                              the snapshot SRAM's own layout
Own mutant proofs                     PASS    mutants 14 and 26, in 77 s
Own checks on bad inputs              PASS    every check failed on its bad input
====================================  ======  ============================================

The abutted pair missed hold on one path although the block's own hold at
``config_out_valid`` was 0.139 ns against the 0.12 ns that the ECO aims at. The
east instance clocks its ``config_in_valid`` register later than its mean, and
the flat timing of two instances sees that lateness and the two trees'
different derates together. The repair stage now swaps the ECO's delay cell of
every chain output under 0.2 ns of own hold for the next delay cell of the
same footprint, and the release run (record release-1) is on that database.
