route-2: second full pass from the frozen RTL
=============================================

``make signoff`` from synthesis, after the RTL freeze. The front end ran with
6 threads and the back end with 8. Stage times came from
``build/gilia_acq/reports/run_times.txt``:

==========================  ========
Stage                       Time (s)
==========================  ========
Synthesis                   61
Floorplan, pins, scan flops 5
Power grid                  10
Global placement, chains    231
Repair, detailed placement  117
Clock spine and tree        299
Timing repair on the tree   438
Global route, antennas      338
Detailed route              1,880
Fill, extraction, GDS       235
==========================  ========

Synthesis gave 42,065 cells and 731,487 um2 without the SRAMs. That is 21 cells
fewer than synth-1, because the FFT's trees no longer register the constant LSB
of their sums. The core is 1,896.00 x 2,464.56 um. Placement reached 60.6%
utilization with setup at +0.400 ns, and its worst class is still the detector
into the queue.

Clock tree, from ``build/gilia_acq/reports/5_1_cts.txt``::

    Balancing every group below the taps to 2.341 ns, and the SRAM pins to 2.091 ns
    Clock nets: 2822, each with 8 loads at most
    Insertion delay 2.475 ns, skew 0.454 ns over 7952 sinks, SRAM pins 0.241 ns ahead of the register mean

Timing at each stage, at the slow corner for setup and at both corners for
hold, came from each stage's log:

=============================  ==========  ===========  ===========  =========  ======
Point                          Setup WNS   Hold, slow   Hold, fast   Insertion  Skew
=============================  ==========  ===========  ===========  =========  ======
After the tree, before repair  +0.089      -0.617       -0.257       2.475      0.454
After repair on the tree       +0.311      +0.241       +0.099       2.475      0.455
Global route, before repair    -0.520      +0.034       +0.013
Global route, after repair     +0.204      +0.240       +0.084       2.524      0.473
Detailed route, extracted      +0.495      +0.181       -0.006       2.520      0.501
=============================  ==========  ===========  ===========  =========  ======

Global routing ended with no overflow (18.95% of the resources used), and the
congestion map shows the hottest tiles in the centre channel between the
accumulator columns and in the main band below them. The detailed router reached
0 violations, and the antenna repair that followed it needed one more
round for 15 nets. There are 1,743 hold buffers (2.74% of the cell area).

The fast-corner hold miss of 6 ps is on ``config_out_last``, a chain output.
The ECO stage delays it, and it also repairs the pins near their electrical
limits (record final-2).

.. image:: route-2_congestion.png
   :width: 45%

.. image:: route-2_clock_tree.png
   :width: 45%
