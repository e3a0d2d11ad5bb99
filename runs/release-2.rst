release-2: release 1.0.1, built from an empty build folder
==========================================================

Release 1.0.1 is commit fd1867f. It gives every signal pin of the abstract its
antenna figures and makes ``clk`` a clock pin. Unlike release 1.0, whose build
started from a copy of an earlier build folder, it was built from nothing: a
fresh clone of commit 687fd03 with ``build`` linked to an empty folder, and one
command in it::

    SIGNOFF_RELEASE=1 SIGNOFF_THREADS=14 make signoff

That ran every stage from synthesis to the views (six threads in the front end
and eight in the back end, pinned by the flow), then ``signoff run
signoff/gilia_acq.toml --release -j 14`` and every own check. It ran from
00:14:46 to 03:27:56 UTC. The release bars leave out the deck's extra DRC rules
(over 10,000 cells), and an open item fails. The verdict::

    FAIL  mutants      1 of 2 items passed, 478 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF FAIL gilia_acq (not signed off): 29 passed; failed: mutants; not applicable: lock, frozen, levels, faults

Every check but ``mutants`` passed. ``mutants`` is the open row of
``signoff/pending``, whose reason starts with ``tool:``, and under the release
bars an open item fails, so the release goes ahead with that row stated. The
own proofs stand in for it (records mutants-3 and mutants-4). ``lock`` was not
applicable because the fresh clone has no locked copy of the limits beside it.
Run alone in the same clone with the locked limits beside it, it passed (2 of
2). Release 1.0 counted 30 passed checks because its clone had that copy.

Ten of the eleven own checks passed. ``make check-faults`` stopped at its new
bad input ``lef_no_gate``, after the abstract check had failed on it as it
should (``LEF PINS FAIL: report_in_data[7] (INPUT) has no gate area
figures``). The recipe's display line matched only one-word verdicts, and under
``pipefail`` its empty match ended the recipe. Commit fd1867f widens that
pattern and changes nothing else that the build reads. The clone was then
pulled to fd1867f, which also brings the own proof of survivor 10 (mutants-4),
and the same command was run again in it. ``make`` found every stage up to
date, since no stage's inputs had changed, and ran sign-off and every own check
again from 03:31:43 to 04:25:31 UTC:

::

    FAIL  mutants      1 of 2 items passed, 532 s
    SIGNOFF FAIL gilia_acq (not signed off): 29 passed; failed: mutants; not applicable: lock, frozen, levels, faults
    signoff: own checks on bad inputs passed in 420 s
    signoff: failed: signoff command
    11 passed, 1 failed

The one failure is the sign-off command's SIGNOFF FAIL, from ``mutants`` alone,
as in the first pass. Every own check passed, and each failed on its bad input
(14 bad inputs, the three new abstract faults among them). The figures of both
passes are equal. The tables below give them, with the own checks' times of
both passes.

Layout against release 1.0
--------------------------

The layout is that of release 1.0 (final-4). The final DEF and both netlists
are byte for byte equal to final-4's, the eight committed Liberty and SDC views
to release 1.0's, and the abstract to the one that the new views stage wrote
from final-4's database. The
GDS and the SPEFs differ only in their time stamps: the GDS has the same
6,606,983 records, and only its library and structure headers (record types
BGNLIB and BGNSTR, which hold the dates) differ. Every sign-off figure equals
release-1's:

===============================  ===================================================
Figure                           release-2 (and release-1)
===============================  ===================================================
Setup at slow                    +1.010 ns ``func``, +22.910 ns ``shift``, TNS 0
Hold at fast                     +0.077 ns in both modes
Output hold at fast              +0.129 ns ``func``, +0.183 ns ``shift``
Transition                       no pin over, worst 0.59 ns (SRAM input, at most 0.595)
Parasitics                       0 of 61,074 loaded nets open
IR drop                          0.075% VDD, 0.063% VSS
Power                            88.19 mW on the workload run
Coverage                         100% of lines, 99.5% of branches
DRC, LVS                         0 markers from 590 rules, LVS clean
Die, cell area                   4,739,561 um2, 1,051,566 um2
===============================  ===================================================

Own checks
----------

====================================  ======  ============================================
Check                                 Result  Figure
====================================  ======  ============================================
Four-state reset                      PASS
Floorplan and scan targets            PASS    utilization 56.00%, 60 of 60 mirrored pairs
Clock insertion and skew              PASS    2.600 ns and 0.515 ns over 7,952 pins
Hold buffers                          PASS    2,097 cells, 3.26% of the cell area (2,092
                                              ``hold<N>`` and 5 ``eco_output_delay<N>``);
                                              3.55% with the clock tree's 207 delay
                                              cells (3,077 um2)
Scan shift                            PASS    eight chains of 992 or 993 flops
Abutted instances                     PASS    hold +0.016 ns at fast, setup +7.703 ns
                                              at slow
Timing models                         PASS    476 comparisons a view and corner, early
                                              and late, closest margins 0.024, 0.033
                                              and 0.042 ns
Abstract against the database         PASS    143 pins; 141 port bits agree with the RTL
                                              in direction and use; 951 of 951 antenna
                                              figures equal to the database
DRC markers along the SRAMs           PASS    0 along the eight outlines; 1,024
                                              ``metal1_pin_Offgrid`` in the snapshot
                                              SRAM's own layout, listed
Own mutant proofs                     PASS    mutants 14 and 26 in 74 s (first pass);
                                              10, 14 and 26 with 10's slow bad input
                                              in 326 s (second pass)
Own checks on bad inputs              PASS    14 bad inputs, each failed (second pass;
                                              the first stopped at ``lef_no_gate``)
====================================  ======  ============================================

The abstract check read the new abstract back in OpenROAD with the kit's
technology LEF and wrote the macro out again from that database::

    lef pins:   read back rst_n: INPUT SIGNAL, gate area 0.1092, diffusion area 0.0000
    lef pins:   read back sample_in_data[0]: INPUT SIGNAL, gate area 0.1092, diffusion area 0.0000
    lef pins:   read back sample_out_data[0]: OUTPUT SIGNAL, gate area 0.0000, diffusion area 0.7086
    lef pins:   read back scan_en: INPUT SIGNAL, gate area 0.2132, diffusion area 0.0000
    lef pins:   written back sample_in_data[0]: ANTENNAPARTIALMETALAREA 0.0609 LAYER Metal1 ;
      ANTENNAPARTIALMETALAREA 0.0609 LAYER Metal2 ; ANTENNAPARTIALMETALAREA 1.794 LAYER Metal3 ;
      ANTENNAPARTIALCUTAREA 0.0361 LAYER Via1 ; ANTENNAPARTIALCUTAREA 0.0361 LAYER Via2 ; ANTENNAGATEAREA 0.1092 ;
    lef pins: read back: OpenROAD holds the gate and diffusion areas of 141 of 141 pins as written

The views stage reported the figures it wrote::

    Antenna figures on 141 signal pins (73 inputs, 68 outputs), clock pins: clk
    Largest gate area 1.4508 um2 at clk; largest metal area 24.1113 um2 at clk; inputs with diffusion (a diode inside the block): 0

Among the data pins the largest partial metal area is 3.4428 um2
(``report_in_data[1]``, ``[10]`` and ``[19]``), and the largest gate area 0.3146
um2 (``sample_in_valid``, ``config_in_valid``).

Stage times
-----------

From the clone's ``reports/run_times.txt`` and the sign-off log:

===============================  ========
Stage                            Time (s)
===============================  ========
Synthesis                        53
Floorplan, pins, scan flops      7
Power grid                       11
Global placement, chains         277
Repair, detailed placement       214
Clock spine and tree             211
Timing repair on the tree        346
Global route, antennas           319
Detailed route                   2,019
Fill, extraction, GDS            226
ECO                              2,265
Repair, output delay ECO         1,567
Views                            201
Timing models, six sessions      472
Sign-off with release bars       1,477 (first pass), 1,396 (second)
Own checks                       1,881 (first pass), 1,820 (second)
===============================  ========

Views
-----

Sizes and SHA-256 (the committed ones in ``views/``, the others built in
``build/gilia_acq``). The LEF is new in this release. The GDS and SPEF
checksums differ from release-1's only through their time stamps.

=================================  =========  ============  ================================================================
File                               Kind       Bytes         SHA-256
=================================  =========  ============  ================================================================
final.gds                          built        66,199,198  b435f66fb9234db11dc8af92dbe75cafbd1e2a2fc567aeb33daecb916bf5b401
views/gilia_acq.spef               built        52,366,812  84fb4bf6b9f9435703ec2255b575ff307324ef01e18fb75d7ac56da93391e28a
views/gilia_acq_slow.spef          built        52,354,802  a86694b689c1e0b985a482057dc3c47247053d3b2a8c81173f995504156151dd
views/gilia_acq_typ.spef           built        52,366,812  84fb4bf6b9f9435703ec2255b575ff307324ef01e18fb75d7ac56da93391e28a
views/gilia_acq_fast.spef          built        52,381,774  b169de89b08f49393e8bbe46205c0f1c988b7d0b9ab188f66f7d8a7dcdfb7fa2
views/gilia_acq.v                  built         8,949,223  f7aa1727e1cc6b838d0c635380f99a6567b4303a1558768cf61a7b85197ad178
views/gilia_acq_lvs.v              built        18,356,140  76476f162edb7a59626183f49c212f12d7057a12976410c58cf85aff43114057
views/gilia_acq.lef                committed        77,278  898de8dec5733f912b3981238e70406021b64ce68b47578fbdd52059e1b60bd5
views/gilia_acq_fast.lib           committed       114,572  dfe559d8cc61d4888e08d81cd6f2c5d21bc5cc456adc31617f724b98667f4064
views/gilia_acq_fast_early.lib     committed       114,580  e3257290febe34b444a6cdfd3b188dfd4388ed2e7fdba470e6320ca1ef8b3fa5
views/gilia_acq_func.sdc           committed         3,687  1e954cc96bbb280e4da351b672bbb9af19b3036c5eac3b711c940b438e8b223d
views/gilia_acq_shift.sdc          committed         2,330  a4a85172978589f8975fd9e4cee8abee45657106c73f83fc0d359fa7182c3b07
views/gilia_acq_slow.lib           committed       114,572  0ac7f3a48fe239ad5ba3a2b76b11c77285b8d79c1654ee94141e6fc487273f2e
views/gilia_acq_slow_early.lib     committed       114,580  b587499b3fc9ca9a6f076c7e601aa27234c0fab3077514177f7c887ce83f0603
views/gilia_acq_typ.lib            committed       114,570  35cd799b358f4997a27c52bf739e2675887f15769c83a0971caab0ebaec7e054
views/gilia_acq_typ_early.lib      committed       114,578  282918d5d94d53e2bf501d56369d619c35977279fcbd1e449d60502043073df9
=================================  =========  ============  ================================================================

The picture of the routed layout, from this run's repair stage, is
``release-2_routed.png``.

.. image:: release-2_routed.png
   :width: 300

Not checked
-----------

The deck's extra DRC rules were not run on this layout. A record run with them
on final-3 (signoff-3) found 0 markers. The antenna figures were tried at a
chip only on one chain input and with OpenROAD's checker (antenna-top-1).
