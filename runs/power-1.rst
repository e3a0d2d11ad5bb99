power-1: where release 1.0.1 spends its power
=============================================

``make power`` was run on release 1.0.1's final database (run release-2: its
``final.v``, ``final_typ.spef`` and ``final.odb``) for the bench runs
``workload``, ``capture_rate`` and ``idle``. The netlist is simulated with the
bench, and every net's toggles and time at 1 are counted per phase from the
netlist's own sequencer state, window valids, replay valids and decoder
registers. OpenSTA then gives every instance's power at the typical corner with
the typical SPEF, once per phase and once for the whole run. Whole run of
``workload``: 89.200 mW against the sign-off ``power`` figure of 88.192 mW
(+1.15%, inside 2%). Internal power agrees to 0.1% and the SRAMs to 0.05%; the
1.08 mW difference is switching power spread over every net as 0.4 to 2 fF of
extra load per net. Its cause was not found, because the sign-off's scripts
were not read. Reading the SPEF without coupling capacitance gives 86.7 mW, so
the sign-off figure lies between the two treatments.

Workload by class and phase (mW)
--------------------------------

=================== ====== ===== ============= ======= ====== ============
Class               Run    Idle  Configuration Capture Fill   Accumulation
=================== ====== ===== ============= ======= ====== ============
Clock network       17.828 3.841 4.462         3.980   10.915 22.421
Register clock      14.241 0.533 1.135         0.654   8.127  18.461
Register internal   13.375 0.139 2.943         0.461   8.469  16.709
Combinational       13.756 0.219 0.985         0.414   7.869  17.933
SRAM macros         29.982 0.606 0.606         1.513   1.462  44.089
Leakage             0.019  0.019 0.018         0.018   0.019  0.019
Total               89.200 5.358 10.150        7.040   36.860 119.631
=================== ====== ===== ============= ======= ====== ============

Clock network is the cells that drive nets marked as clock in the database
(buffers, clock gates, delay cells, dummy loads) with the switching of those
nets, which holds the clock pins' capacitance. Register clock is the registers'
internal power in a second evaluation with every register pin but the clock at
zero activity. Clock-related power is therefore 32.1 mW of 89.2 mW.

Workload by unit and phase (mW)
-------------------------------

=============================== ====== ===== ============= ======= ====== ============
Unit                            Run    Idle  Configuration Capture Fill   Accumulation
=============================== ====== ===== ============= ======= ====== ============
Snapshot buffer                 2.284  0.359 0.358         1.885   2.346  2.340
Carrier wipe-off                1.215  0.044 0.049         0.044   1.368  1.365
Matched filter, delay line      17.886 0.110 0.147         0.111   19.654 20.101
Matched filter, code register   1.153  0.598 3.893         0.598   1.169  1.234
Matched filter, adder trees     9.501  0.186 0.338         0.186   7.814  11.607
Matched filter, control, tags   1.624  0.039 0.040         0.039   0.206  2.333
FFT                             14.211 0.039 0.040         0.039   0.056  21.029
Magnitude and accumulator       37.333 1.006 1.005         1.005   1.012  55.232
Detector and report queue       1.138  0.400 0.371         0.370   0.364  1.520
Packet decoder and sequencer    0.635  0.363 1.351         0.364   0.674  0.672
Chain stages                    0.404  0.401 0.745         0.586   0.380  0.380
Other (reset stage, spine)      1.816  1.814 1.813         1.813   1.817  1.817
=============================== ====== ===== ============= ======= ====== ============

Named registers, gates and macros take their unit from their name (58.1 mW).
Unnamed data cells take the unit of the endpoints that they feed (13.3 mW),
clock cells below a gate the gate's unit (13.1 mW), and the shared tree and
spine go to "other" (1.7 mW). The rest, under 1 mW, follows the rules printed
in the report.

Phases
------

================ ======= ======= ================
Phase            Cycles  mW      Share of energy
================ ======= ======= ================
Idle             61      5.358   0.0%
Configuration    107     10.150  0.0%
Capture          8,188   7.040   0.9%
Fill             16,086  36.860  9.0%
Accumulation     49,408  119.631 89.7%
================ ======= ======= ================

A cycle is accumulation while a counted window is valid anywhere from the
sequencer to the accumulator, fill while the sequencer replays or drains with
no window in flight, capture in the sequencer's CAPTURE state, configuration
while the decoder takes a packet, and idle otherwise. In ``capture_rate``, the
capture at 6.138 Msps runs at 5.518 mW over 70,579 cycles. In ``idle``, the
block draws 5.303 mW with no pass, 3.84 mW of it in the clock network.

Every one of the 229 clock gates was closed in every idle, configuration and
capture cycle. The 124 registers on the free-running clock (valids, state,
pointers and counters of every unit, the reset stage) took every edge.

Real-pass average
-----------------

A real pass of eight entries weighs the phases as follows: configuration 107
cycles and fill 16,086 and accumulation 49,408 cycles from ``workload``, and
capture 133,336 cycles (8,184 samples at 6.138 Msps) at the capture power of
``capture_rate``. The average over the 198,937 cycles is 36.396 mW. Note that
4,104 of the 70,579 capture cycles of ``capture_rate`` take samples at full
rate (the bench's stimulus lines run out), so the capture figure is about 2%
high; with those cycles taken out at ``workload``'s full-rate capture power the
average would be about 36.33 mW. The tables keep the measured figure.

What the table points at
------------------------

* The clock network and the register clock pins, 32.1 mW of the run and
  40.9 mW of accumulation. 2,186 ``buf_8`` clock buffers alone take 14.5 mW
  (sign-off's instance figures), 207 delay cells and 724 dummy loads are in
  the tree.
* The adder trees switch 7.8 mW through every fill, for counts that are never
  loaded, because the delay line shifts while the count gates are closed.
* Idle and capture are 5.4 and 5.5 mW, of which 3.8 mW is clock network: the
  shared tree and spine (1.8 mW), the clock pins of the closed gates and of the
  124 free-running registers.
* The SRAMs (30.0 mW) are read only in rounds 1 and 2 and written only in
  rounds 0 and 1, so no access is spare. The delay line's taps (13.5 mW of
  tap registers) shift once per replayed sample, as the filter needs.

Not checked
-----------

Glitches are not counted, as in the sign-off figure. The bench drives random
data on the idle chain inputs, which is counted. OpenSTA weighs the SRAMs'
state-dependent clock energy with independent enable duties; counting the
enable states at every edge changes the real-pass average by 0.01 mW.
