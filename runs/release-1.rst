release-1: release 1.0
======================

Release 1.0 is commit 2b075a0. Its layout is final-4, built by ``make`` from
commit 2894c0c in a fresh clone that started from a copy of final-3's build
folder, so that make reran only the repair stage and the views. The commands,
in the clone::

    SIGNOFF_RELEASE=1 SIGNOFF_THREADS=14 make signoff

which found every stage up to date and ran ``signoff run
signoff/gilia_acq.toml --release -j 14`` and then every own check. The release
bars leave out the deck's extra DRC rules (over 10,000 cells), and an open item
fails. The verdict::

    ERROR mutants      0 of 1 items passed, 67 s
            error run: the bench did not start: prlimit: failed to execute .../mutants/bench0/test=packet_reset.sh: Text file busy
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF FAIL gilia_acq (not signed off): 30 passed; failed: mutants; not applicable: frozen, levels, faults

Every check but ``mutants`` passed, with the figures of signoff-3: setup
+1.010 ns at slow and hold +0.077 ns at fast in both modes, no pin over a
transition, capacitance or fanout limit, IR drop 0.075% and 0.063%, 88.2 mW,
0 DRC markers from 590 rules, LVS clean, and the 9 committed views equal to the
built ones. ``record`` passed against signoff-3's figures. The output hold at
the chain ports rose from +0.090 to +0.129 ns at fast.

``mutants`` stopped on a fault of the command: it started a bench script that
it was still writing, which the kernel refused ("Text file busy"). The check
reads only the RTL and the bench, so it was run again alone on the same clone
(``signoff run signoff/gilia_acq.toml --only mutants -j 6``, 366 s)::

    OPEN  mutants      1 of 2 items passed, 366 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)

That is the open row of ``signoff/pending``, whose reason starts with
``tool:``, with ``tests/proofs/run_proofs.sh`` standing in for two of the five
survivors (record mutants-3). Under the release bars an open item fails, so
release 1.0 went ahead with that row stated here and in the README.

Own checks on the same database:

====================================  ======  ============================================
Check                                 Result  Figure
====================================  ======  ============================================
Four-state reset                      PASS
Floorplan and scan targets            PASS    utilization 56.00%, 60 of 60 mirrored pairs,
                                              21 south pins
Clock insertion and skew              PASS    2.600 ns and 0.515 ns over 7,952 pins
Hold buffers                          PASS    2,092 cells, 3.25% of the cell area
Scan shift                            PASS    eight chains of 992 or 993 flops
Abutted instances                     PASS    hold +0.016 ns at fast, setup +7.703 ns
                                              at slow
Timing models                         PASS    476 comparisons a view and corner, early
                                              and late, closest margins 0.024, 0.033
                                              and 0.042 ns
Abstract against the database         PASS    143 pins, 60 mirrored pairs
DRC markers along the SRAMs           PASS    0 along the eight outlines; 1,024
                                              ``metal1_pin_Offgrid`` in the snapshot
                                              SRAM's own layout, listed
Own mutant proofs                     PASS    mutants 14 and 26, in 76 s
Own checks on bad inputs              PASS    every own check failed on its bad input
====================================  ======  ============================================

The worst paths of each mode, setup at slow and hold at fast, are in
``runs/release-1_paths.txt``.

A first release run, on final-3 beside signoff-3 and before that run's
figures were recorded, failed ``record`` (setup +1.010 ns against the +0.623 ns
of signoff-2's record) and ``mutants``. It is not the release.

Stage times of the release build, from the clones' ``reports/run_times.txt``:

===============================  ========
Stage                            Time (s)
===============================  ========
Synthesis                        51
Floorplan, pins, scan flops      5
Power grid                       12
Global placement, chains         311
Repair, detailed placement       211
Clock spine and tree             250
Timing repair on the tree        386
Global route, antennas           309
Detailed route                   2,062
Fill, extraction, GDS            230
ECO                              2,329
Repair, output delay ECO         1,757
Views                            641
Sign-off with release bars       1,598
Own checks                       2,038
===============================  ========

Views, with their sizes and SHA-256 (the committed ones in ``views/``, the
others built in ``build/gilia_acq``):

=================================  =========  ============  ================================================================
File                               Kind       Bytes         SHA-256
=================================  =========  ============  ================================================================
final.gds                          built        66,199,198  20bfeb8cc2744845505cb5ade21084bb76d8d472b7e6c29a96e790ab87eec22a
views/gilia_acq.spef               built        52,366,812  c8000e18d914ab458b7d404c12049d9fff96fe7bbd6bf1136e41bd826f27af25
views/gilia_acq_slow.spef          built        52,354,802  edc2d384cef2a2f8ce882c42c7aa87c76f43c380d2c71dd52d1f34b79e0ae160
views/gilia_acq_typ.spef           built        52,366,812  c8000e18d914ab458b7d404c12049d9fff96fe7bbd6bf1136e41bd826f27af25
views/gilia_acq_fast.spef          built        52,381,774  b62741280f150769faa897214dc6e54f6ecdaf6669ba705251507ace61e0f50e
views/gilia_acq.v                  built         8,949,223  f7aa1727e1cc6b838d0c635380f99a6567b4303a1558768cf61a7b85197ad178
views/gilia_acq_lvs.v              built        18,356,140  76476f162edb7a59626183f49c212f12d7057a12976410c58cf85aff43114057
views/gilia_acq.lef                committed        36,937  c5ea8d97328d6a208fcff9f7012f2c2ab4bd60c2ad723b0427424a67222a2391
views/gilia_acq_fast.lib           committed       114,572  dfe559d8cc61d4888e08d81cd6f2c5d21bc5cc456adc31617f724b98667f4064
views/gilia_acq_fast_early.lib     committed       114,580  e3257290febe34b444a6cdfd3b188dfd4388ed2e7fdba470e6320ca1ef8b3fa5
views/gilia_acq_func.sdc           committed         3,687  1e954cc96bbb280e4da351b672bbb9af19b3036c5eac3b711c940b438e8b223d
views/gilia_acq_shift.sdc          committed         2,330  a4a85172978589f8975fd9e4cee8abee45657106c73f83fc0d359fa7182c3b07
views/gilia_acq_slow.lib           committed       114,572  0ac7f3a48fe239ad5ba3a2b76b11c77285b8d79c1654ee94141e6fc487273f2e
views/gilia_acq_slow_early.lib     committed       114,580  b587499b3fc9ca9a6f076c7e601aa27234c0fab3077514177f7c887ce83f0603
views/gilia_acq_typ.lib            committed       114,570  35cd799b358f4997a27c52bf739e2675887f15769c83a0971caab0ebaec7e054
views/gilia_acq_typ_early.lib      committed       114,578  282918d5d94d53e2bf501d56369d619c35977279fcbd1e449d60502043073df9
=================================  =========  ============  ================================================================
