power-2: control gates and a buffer-only clock tree, routed (trial-1)
===================================================================

Trial-1 built commit 6cb4bf6 from synthesis to the ECO stage in the working
build folder, with the pinned thread counts. It holds two changes against
release 1.0.1, each taken from a line of power-1:

* Control gates (power-1: 124 free-running registers took every edge, idle
  5.358 mW with 3.841 mW in the clock network). The valids, state, pointers and
  counters of every unit but the chains and the decoder sit behind one gate per
  unit, opened by a next-state compare (the report queue's by its events), and
  the reset stage behind a gate opened while ``rst_n`` or a copy differs.
* Clock tree (power-1: clock network 17.828 mW and register clock 14.241 mW of
  the run, 2,186 ``buf_8`` clock buffers, 207 delay cells, 724 dummy loads).
  Below the taps the script halves each net to eight loads with the smallest
  buffer for each part and balances with ``buf_1`` chains. No delay gate or
  dummy load is left in a clock path, and the ECO's SRAM tap trim uses buffers
  only.

``make power`` was run on the routed and extracted database of the finish
stage (``7_final.v``, ``7_final_typ.spef``, ``7_final.odb``), the stage before
the ECO, against release 1.0.1's final database measured the same way
(power-1).

Results (mW, typical corner)
----------------------------

=================== ============= ======= ========
Workload, class     release 1.0.1 trial-1 Change
=================== ============= ======= ========
Clock network       17.828        9.345   -8.483
Register clock      14.241        13.636  -0.605
Register internal   13.375        13.363  -0.012
Combinational       13.756        13.355  -0.401
SRAM macros         29.982        29.982  0
Leakage             0.019         0.017   -0.002
Total               89.200        79.698  -9.502 (-10.65%)
=================== ============= ======= ========

====================== ============= =======
Phase                  release 1.0.1 trial-1
====================== ============= =======
Idle (``idle``)        5.303         3.595
Capture (6.138 Msps)   5.518         3.798
Fill                   36.860        30.825
Accumulation           119.631       107.660
Real-pass average      36.396        31.781 (-12.7%)
====================== ============= =======

The clock network falls by 8.5 mW. The delay line's unit figure falls from
17.886 to 14.553 mW, because its clock cells are smaller and its taps carry 349
hold cells instead of 528, and the shared tree and spine fall from 1.816 to
0.902 mW. The
control gates take 0.6 mW of register clock. In ``idle`` every gate is closed
in every cycle, and only the registers of the chains (6) and the decoder (29)
remain on the free-running clock.

Layout figures
--------------

=============================== ============= ===========================
Figure (slow corner)            release 1.0.1 trial-1
=============================== ============= ===========================
Insertion after routing         2.590 ns      2.256 ns
Skew after routing              0.496 ns      0.541 ns
SRAM lead on the register mean  0.284 ns      0.332 ns (0.322 after ECO)
Hold cells before the ECO       2,072, 3.22%  1,402, 2.28%
Setup WNS after routing         +0.747 ns     +0.502 ns
Cell area before the ECO        1,050,866 um2 1,003,340 um2
=============================== ============= ===========================

After the ECO, trial-1 had setup +0.511 ns at slow, hold +0.047 ns at fast,
chain output hold +0.138 ns at fast, insertion 2.251 ns, skew 0.534 ns and
1,430 hold cells (2.33%).

Abutted pair
------------

``make check-abutted`` on trial-1's final database failed: six chain paths
missed hold at the fast corner, worst -0.031 ns on ``config_out_flit[1]``,
whose own port hold was 0.227 ns. The buffer-only tree clocks the chain's
input registers (``west_data``) about 0.29 ns later than its output registers
(``out_data``) at the fast corner, more than the old tree did. The ECO's hold
margin on chain outputs was raised from 0.12 to 0.3 ns (commit 2eda8b7), and
the ECO and repair stages were run again on a copy of trial-1's finish stage
(trial-1c). 60 outputs then carry a delay cell, most of them
``dlygate4sd3_1``, and the abutted pair holds with +0.088 ns at the fast
corner (setup +7.456 ns at the slow corner). Setup inside the block is
unchanged at +0.513 ns.

Not checked
-----------

Sign-off and the own checks were not run on trial-1. Its netlist names the
sequencer's state flops after the control vector (``control[3]``,
``control[4]``), so the measurement used a copy of the power script with those
two names; later commits keep the registers' own names.
