route-3: third full pass, with the stacked SRAMs apart and transition limits
============================================================================

``make final`` in a fresh clone at commit e85550c with an empty build folder,
six threads in the front end and eight in the back end. It differs from route-2
in two inputs: the middle and south accumulator rows stand 3.78 um apart, and
both modes' SDCs limit transitions to 1.0 ns on data nets and 0.5 ns on the
clock network. The die is unchanged (1,911.36 x 2,479.68 um) and the main band
gave up the 3.78 um::

    Stacked accumulator rows 3.78 um apart (NW.b1 1.80 um, rounded up to a row)
    Main band 912.99 um = 2464.56 - snapshot 191.34 - 3 x 385.37 - gap 3.78 - C1 200.34

Stage times came from ``build/gilia_acq/reports/run_times.txt``:

==========================  ========
Stage                       Time (s)
==========================  ========
Synthesis                   51
Floorplan, pins, scan flops 5
Power grid                  12
Global placement, chains    311
Repair, detailed placement  211
Clock spine and tree        250
Timing repair on the tree   386
Global route, antennas      309
Detailed route              2,062
Fill, extraction, GDS       230
==========================  ========

Synthesis gave 42,065 cells and 731,487 um2, as in route-2. Placement reached
60.7% utilization (952,088 um2 of cells) with setup at +0.802 ns, against
60.6% and +0.400 ns in route-2. Its ``repair_design`` inserted 1,573 buffers in
112 nets and resized 53 cells under the new limit.

=============================  ==========  ===========  ===========  =========  ======
Point                          Setup WNS   Hold, slow   Hold, fast   Insertion  Skew
=============================  ==========  ===========  ===========  =========  ======
After the tree, before repair  +0.323      -0.693       -0.290       2.546      0.420
After repair on the tree       +0.326      +0.157       +0.089       2.546      0.418
Global route, before repair    -0.425      +0.098       +0.035
Global route, after repair     +0.204      +0.229       +0.100       2.571      0.439
Detailed route, extracted      +0.747      +0.091       -0.051       2.590      0.496
=============================  ==========  ===========  ===========  =========  ======

Global routing ended with no overflow (18.81% of the resources used). The
detailed router reached 0 violations, and one antenna round repaired 16 nets.
There are 2,072 hold buffers (3.22% of the cell area). The fast-corner hold
miss of 51 ps is on chain outputs and SRAM inputs, which the ECO repairs
(record final-3).

Setup after detailed routing is +0.747 ns, against +0.495 ns in route-2, since
the long nets behind single-drive buffers are gone.

.. image:: route-3_congestion.png
   :width: 45%
.. image:: route-3_clock_tree.png
   :width: 45%

The congestion map (left) shows the busiest 50 um tiles in the centre channel
between the accumulator columns and in the main band below them, as in
route-2, with one tile in the main band at its limit. The clock tree picture
(right) shows the spine up the centre and the branch along C1.
