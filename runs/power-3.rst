power-3: spare modules in the power measurement (trial-3)
=========================================================

Release 1.2 adds spare modules, and ``make power`` stopped on their flops and
clock gates, whose names it could not place in a unit. The power script now
gives every instance named ``spare_*`` the unit "spare cells", and every run
checks the clocks that the simulated netlist takes:

* A spare flop must take no clock edge in any phase of any run, because the
  bench holds ``scan_en`` low. One edge fails the run and names the flop.
* In run ``idle`` no clock gate may pulse in the long idle stretch after its
  first 16 cycles. Pulses in the short idle runs (after reset and after the
  closing start) and in the first 16 cycles are listed, not checked.

The activity counter counts, in each phase run, the rises of every clock
gate's output net and of every spare flop's clock net, with the cycle of the
last one. ``make check-power-counter`` checks both counts on its hand-made
trace, and it failed once on a wrong edge count.

Trial-3
-------

``make power`` was run on trial-3's final netlist, database and typical SPEF
(72 spare modules, flops on the chains), against release-3 (typical corner):

============================ ========= ======= ======
Figure (mW)                  release-3 trial-3 Change
============================ ========= ======= ======
Workload run                 78.571    79.495  +0.924
Clock network, workload      9.200     10.006  +0.806
Combinational, workload      12.441    12.568  +0.127
Capture (6.138 Msps)         3.637     4.396   +0.759
Idle run                     3.448     4.207   +0.759
Real-pass average            31.249    32.070  +0.821
Spare cells unit, workload   none      0.708
============================ ========= ======= ======

The spare cells cost about 0.69 mW in every phase, which is most of the rise
in idle and capture:

================================= ========= ==============
Spare cells, workload run         Instances Power (uW)
================================= ========= ==============
Clock cells serving only spares   271       580.2
Spare clock gates                 72        107.8
Spare flops                       72        19.4
Logic gates, ties, data cells     1,381     0.15
Total (leakage 0.26 uW)           1,796     707.5
================================= ========= ==============

The clock cells are the tree's branches whose only sinks are spare gates,
mostly ``buf_1``. Every spare gate's clock pin toggles with the tree although
its enable is tied low. The flops' figure is the chain data at their scan
inputs. Sign-off's ``power`` was not run on trial-3. On release-3 ``make
power`` read 1.03% above it. If that holds here, sign-off gives about 78.7 mW
against the 79.4 mW target, but this estimate was not measured.

No spare flop took a clock edge in any of the three runs, and no clock gate
pulsed in the idle stretch (cycles 131 to 30,115). The decoder's
``g_entry[7].u_high_gate`` pulses once in cycle 115, the stretch's first,
when the last configuration word is written, and 20 gates pulse at most three
times in the 32 cycles of the short idle runs. On release-3 the same pulses
read as 0.0% in the gate table.

Bad input
---------

``make check-power-spares`` runs the idle check on the netlist and then on a
copy in which ``spare_00_flop_0`` is clocked from the ungated leaf with the
most registers and ``u_fft``'s control gate is held open by the module's
tie-high. On trial-3::

    power: spare check: 72 spare flops, 0 took clock edges in the 30147 cycles of run idle
    POWER CLOCKS PASS: idle
    power: 5 ungated register leaves, taking clock_tree_11_out18896 from port clk with 8 registers, ...
    power:   gate u_fft.u_control_gate.u_cell pulsed 30001 times, last in cycle 30115
    power:   spare flop spare_00_flop_0 took 30147 rising edges (60294 edges) on clock net clock_tree_11_out18896
    POWER FAIL: 1 clock gate pulsed in the idle stretch of run idle, u_fft.u_control_gate.u_cell first
    POWER FAIL: 1 spare flop took clock edges in run idle, spare_00_flop_0 first
    SPARES PASS

On release-3's netlist, which has no spare flop, the check fails with
``POWER FAIL: no spare flop in the netlist, so no spare clock can be checked``.

Stand-in netlist
----------------

Before trial-3 was routed, the script was developed on a stand-in that
``runs/spares_standin.tcl`` makes from release-3's final database with the
spare procedure (80 modules, overlapping placed cells, release-3's SPEF, so
the spare nets carry no wire). There the spare unit took 0.119 mW, its clock
gates on existing leaves and no branch of their own, and the check passed
and failed as on trial-3.

Run times
---------

On trial-3 the simulator build took 242 s with four jobs. ``make power`` took
21 minutes (simulation 182, 39 and 8 s, STA 254, 261 and 163 s for
``workload``, ``capture_rate`` and ``idle``), and ``make check-power-spares``
5 minutes with the simulator of ``make power`` reused.

Not checked
-----------

The intermediate commits were not run one by one, only the branch's head.
Sign-off and the own checks were not run on trial-3 here.
