trial-2: the release 1.1 candidate, built from nothing
======================================================

Trial-2 was meant as release 1.1. It holds every change of this round: the
control gates (P1), the adder-tree leaves held at zero (P2), the buffer-only
clock tree (P3), the report queue's event-driven gate and the 0.3 ns
chain-output margin of the ECO. It was built in a fresh clone of commit
e5f2d32 with ``build`` linked to an empty folder::

    SIGNOFF_RELEASE=1 SIGNOFF_THREADS=14 make signoff

from 07:14:24 UTC. During detailed routing the clone was pulled to commit
2eda8b7, whose only change to what the build reads is the ECO's chain-output
margin in ``flow/eco.tcl``, a file that no earlier stage reads. The build is
therefore the one that a fresh build of 2eda8b7 gives. When the sign-off began,
the make was stopped, the new views were committed (fef103a) and pulled, and
the sign-off and own checks were run again in the same clone with no stage
rebuilt. Sign-off was run once with ``--record`` in its own run, because the
command refuses ``--record`` together with ``--release``.

It is not a release. Three targets of release 1.0.1 are missed, each listed
below with its cause and fix, so release 1.0.1 stays the release.

Misses
------

* Outline. The floorplan sizes the core from the synthesized cell area at 56%
  utilization. The control gates' next-state compares and the leaf isolation
  add 22,545 um2 of cells (754,032 against 731,487 um2), so the die grew to
  1,919.52 x 2,491.02 um (4,781,600 um2), over the 4,740,000 um2 ceiling and
  off release 1.0.1's outline. Fix (commit f0bc491): the core is held at
  release 1.0.1's 1,896.00 x 2,464.56 um (die 1,911.36 x 2,479.68 um,
  4,739,561 um2), and the utilization follows at 56.48%. Trial-2's netlist was
  placed in that core and passed the floorplan check, with setup at -0.009 ns
  at placement (trial-2 itself had -0.005 ns there and +0.195 ns at the end).
* Clock edges. Sign-off's ``clocks`` check failed: 8 of 7,976 clock pins over
  150 ps at the typical corner, worst 156.97 ps at
  ``u_queue.g_slot[0].slot_word[22]_reg/CLK``. The tree sizes each buffer for
  about 0.22 ns at the slow corner from an estimate, and after routing the
  worst pin reached 0.26 ns at slow. The flow holds clock transitions only to
  the SDC's 0.5 ns.
* SRAM input transition. Sign-off's ``electrical`` check failed on one pin:
  ``u_accumulator.memory[3].u_memory.u_macro/A_ADDR[8]`` at 0.4932 ns against
  the macro's 0.476 ns at typical and 0.4137 ns against 0.38 ns at fast. The
  repair stage upsizes drivers before its last route, and this net crossed the
  fast limit only after it.

For both edge misses the repair stage now upsizes, before its last route, the
driver of every clock pin over 0.22 ns and every SRAM input over 0.45 ns at the
slow corner. It was run on a copy of trial-2's ECO database (trial-2b), where it
upsized 21 drivers in one round, and sign-off was run on the result with
``--only clocks,electrical,slack``:

::

    FAIL  electrical   13 of 19 items passed, 122 s
            fail slew/func/typ_1p20V_25C: 1 pins over; worst u_accumulator.memory[3].u_memory.u_macro/A_ADDR[9] 0.5376 ns (at most 0.476)
    PASS  slack        30 of 30 items passed, 123 s
    PASS  clocks       10 of 10 items passed, 221 s

The clock edges are fixed. The SRAM inputs are not: ``A_ADDR[8]`` is driven by
a ``buf_16`` through about 820 um of wire from the main band to accumulator
macro 3, so no upsizing helps, and the reroute moved the worst pin to
``A_ADDR[9]`` (0.6336 ns at slow, 0.5376 ns at typical, 0.4526 ns at fast) and
put one data pin (``place16739/A``) 19 ps over 1.0 ns at slow. The next step
is a buffer beside each such SRAM input, as the repair stage already places
beside SRAM outputs. Setup was +0.452 ns and hold +0.027 ns on trial-2b.

Sign-off (``--record`` run)
---------------------------

Every other check that had finished passed: lock, rebuilt (9 of 9 views),
design, size, bench (13 of 13), structure, coverage, antenna, placement,
parasitics, slack (30 of 30), corners, grid, crossings, equiv, macros,
exceptions, constrained, sdc, power, gatesim (20 of 20: every bench run on both
netlists) and routing.

Power
-----

``make power`` on trial-2's final database (typical corner), against release
1.0.1 measured the same way (power-1). Sign-off's own ``power`` figure on the
workload is 77.73 mW (instance sum of its report) against 88.19 mW, -11.9%.

==================== ============= ======= =========
Workload (mW)        release 1.0.1 trial-2 Change
==================== ============= ======= =========
Clock network        17.828        9.288   -8.540
Register clock       14.241        13.643  -0.598
Register internal    13.375        13.285  -0.090
Combinational        13.756        12.322  -1.434
SRAM macros          29.982        29.982  0
Leakage              0.019         0.017   -0.002
Total                89.200        78.538  -10.662 (-11.95%)
==================== ============= ======= =========

===================== ============= =======
Phase (mW)            release 1.0.1 trial-2
===================== ============= =======
Idle (``idle``)       5.303         3.611
Configuration         10.150        7.928
Capture at 6.138 Msps 5.518         3.820
Fill                  36.860        24.346
Accumulation          119.631       107.982
Real-pass average     36.396        31.351 (-13.9%)
===================== ============= =======

Each change against power-1, from power-2 (trial-1, without P2) and trial-2:

======================================== ========================= ===================
Change                                   Measured line             Gain on the workload
======================================== ========================= ===================
Buffer-only tree (P3)                    clock network             -8.5 mW
Control gates (P1)                       register clock            -0.6 mW
Leaves held at zero in fill (P2)         adder trees, fill column  7.670 to 1.150 mW in
                                                                   fill; -1.2 mW on the
                                                                   run
======================================== ========================= ===================

In ``idle`` every clock gate stays closed, and only the chains' 6 and the
decoder's 29 registers take the free-running clock.

Layout and own checks
---------------------

=================================== ============= ===========================
Figure                              release 1.0.1 trial-2
=================================== ============= ===========================
Setup, slow                         +1.010 ns     +0.195 ns (u_detector to
                                                  u_queue.queue_free)
Hold, fast                          +0.077 ns     +0.044 ns (flow)
Insertion, slow                     2.600 ns      2.314 ns
Skew, slow                          0.515 ns      0.570 ns
SRAM lead on the register mean      0.283 ns      0.283 ns
Hold cells                          3.26%         2.08% (1,307 cells)
Clock-tree delay cells              207           0
Abutted pair hold, fast             +0.016 ns     +0.078 ns
Models, closest margin              0.024 ns      0.022 ns (slow)
=================================== ============= ===========================

Every own check passed (``scripts/signoff_all.sh``, 11 of 11): four-state
reset, floorplan and scan targets (43 s), clock insertion and skew (46 s), hold
buffers (8 s), scan shift (123 s), abutted instances (113 s), timing models
(301 s), the abstract (6 s), DRC markers along the SRAMs (958 s), the own
mutant proofs with the slow bad input (599 s) and every check on its bad inputs
(525 s). Its twelfth step, the sign-off command, stopped at once because
``--record`` and ``--release`` cannot be combined, and sign-off was run in its
own ``--record`` run instead. Note that the floorplan check passed on the
grown die, because it judges utilization and aspect, not the die ceiling. Setup fell because the report queue's pointers now sit behind
a gate that opens on the detector's ``word_possible``, and the detector-to-queue
path through the threshold compare stays the worst.

Stage times (s)
---------------

synthesis 81, floorplan 8, pdn 12, global place 453, place 180, cts 221,
cts repair 298, global route 290, detailed route 2,879, finish 278, ECO 2,577,
repair 1,722, views 242, timing models 516. The detailed route and the ECO
shared the machine with trial-1's ECO and a CI run.
