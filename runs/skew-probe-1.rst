skew-probe-1: long clock tree nets and the skew after routing
==============================================================

Release 1.1 (release-3) met the specification's 0.6 ns skew by 2 ps:
0.598 ns from the earliest SRAM clock pin (1.731 ns) to the latest register
(2.328 ns) at the slow corner on the final SPEF. The tree stage had balanced
the registers to 2.162 ns on the placement estimate, so the late end moved
0.166 ns through routing while the median register moved 0.017 ns.

Cause
-----

Release-3's ``5_1_cts.odb`` (placement estimate), ``6_1_global_route.odb``
(routed estimate) and ``final.odb`` with ``final_slow.spef`` were timed with
the flow's views, and every clock pin was compared across the three. The
move through routing is not spread over the tree. It sits under a few
``buf_4`` and ``buf_8`` nets of 300 to 900 um, most of them the buffers that
the stage puts beside a clock gate. The 64 registers of the snapshot's
``g_hold[1]`` gate moved 0.18 to 0.21 ns, the most of any group::

    u_snapshot.held_word[75]_reg/CLK   estimate 2.117   global route 2.265   SPEF 2.328 ns
    clock_tree_1108_out19958 (buf_8, 8 buf_2 loads over 690 um)
      wire capacitance                 estimate 0.062 pF                     SPEF 0.149 pF
      buf_8 delay                      estimate 0.166                        SPEF 0.204 ns
      transition at the far buf_2      estimate 0.084                        SPEF 0.166 ns

The accumulator's ``memory[4]`` write gate (``buf_8`` over 877 um, then
``buf_4`` over 494 um) moved 0.14 ns. Registers below ``buf_16`` nets of
1,200 to 1,300 um moved 0.025 to 0.037 ns. The estimate charges a long clock
wire with the Metal5 capacitance of the flow's layer RC, while the extracted
wire in the crowded rows has up to 2.4 times as much, and a small driver
turns the difference into delay and slower edges at the next stage.

A single clock wire RC for the estimate does not explain the move. With a
clock wire of 2.49 ohm/um and 0.145 fF/um below the taps, or with five other pairs, the
spread of the registers' error against the SPEF (1st to 99th percentile) grew
from 0.22 ns to between 0.26 and 0.32 ns, so the tree is still balanced on
the flow's layer RC.

Fix
---

``flow/cts.tcl`` now drives every tree net whose group spans more than
300 um, including a gate's buffer, from a ``buf_16``. This made 171 of the
1,281 tree buffers ``buf_16``. A chain of ``buf_1`` delay cells that ends on
a ``buf_8`` or ``buf_16`` input now has a ``buf_4`` next to that input,
because a ``buf_1`` took 0.197 ns into a ``buf_16`` input against 0.124 ns
into another chain cell. The first trial without it ended 0.20 ns over its
target.

Two other changes were tried on the same placement and dropped. Halving
every tree net over 400 um behind two more buffers added levels to the large
FFT gates and raised the balancing target from 2.036 to 2.418 ns (2.545 ns
insertion on the estimate). Taking back chain cells wherever every sink below
was more than 0.6 of a cell over the target removed none, because the late
registers share their chains with registers on the target.

Results
-------

Every stage ran in its own build folder from a copy of release-3's
``4_place.odb``, with the committed stages after the tree. Insertion and skew
are the flow's measure over the 7,976 registers and 14 SRAM clock pins at the
slow corner with derates. ``scripts/clock_report.tcl`` gives the same tree
figures without a SPEF, and the same detailed-route figures for this probe
with the stage's slow SPEF.

=================================== ==================== ====================
Stage, parasitics                   release-3            skew-probe-1
(insertion, skew)
=================================== ==================== ====================
Tree, placement estimate            2.162 ns, 0.505 ns   2.083 ns, 0.449 ns
Tree repair, placement estimate     2.162 ns, 0.505 ns   2.118 ns, 0.484 ns
Global route, routed estimate       2.265 ns, 0.587 ns   2.179 ns, 0.512 ns
Latest register over the mean,      0.160 ns             0.180 ns
global route
Detailed route, SPEF                2.311 ns, 0.672 ns   2.243 ns, 0.630 ns
Latest register over the mean,      0.239 ns             0.275 ns
detailed route
Setup and fast hold, detailed route +0.554, -0.025 ns    +0.470, -0.014 ns
Setup after the global-route        +0.072 ns (2 passes) +0.138 ns (1 pass)
stage's repair
Hold buffers after tree repair      1,080                1,095
Clock cells besides the gates       21,038 um2           25,902 um2
Worst clock pin transition, tree    0.349 ns             0.297 ns
=================================== ==================== ====================

Release-3's skew at detailed route is larger than its final 0.598 ns
because the ECO stage later retimes the SRAM taps to 0.3 ns before the
register mean. Before its repair, the global-route stage saw setup at
-0.593 ns against release-3's -0.437 ns, on the report queue's slot gate
enables.

Stage times on this machine: tree 3 min 53 s (4 min 52 s for the run above,
held to two cores), tree repair 4 min 51 s, global route 18 min 47 s,
detailed route 38 min 21 s, fill and extraction 3 min 36 s.

Outcome
-------

The snapshot's ``g_hold[1]`` registers came in, as intended:
``held_word[75]`` is at 2.085 ns at detailed route against 2.311 ns in
release-3. The late end did not, though. The wipeoff's ``u_table_gate``
registers were already 0.13 ns over the balancing target on the estimate,
as release-3's late end was over its own, and they moved another 0.16 ns
through routing, in the three ``buf_1`` chain cells and the gate beside the
snapshot rows::

    u_wipeoff.sample_q[0]_reg/CLK   estimate 2.083   global route 2.179   SPEF 2.243 ns
    clock_delay_29520434/A          transition  estimate 0.053          SPEF 0.100 ns

The latest register now stands 0.275 ns over the register mean at detailed
route, against 0.239 ns in release-3. The ECO stage sets the SRAM clock pins
0.3 ns before that mean, so the final skew follows this figure, and the
change is expected to end near 0.63 ns rather than under 0.55 ns. The ECO
was not run to confirm this. The change is kept in the history for its
measurements and taken back on the branch, so the tree stage stays as in
release 1.1.

Not checked
-----------

The ECO and repair stages, sign-off and power were not run on this tree, so
there is no final skew for it. The clock power of the larger buffers was not
measured. The spare-cell modules are not in this netlist, so their gates were
not seen by the new rule. The ECO's SRAM retiming was not applied to the
detailed-route figures, which is why the table gives the latest register over
the mean beside the skew.
