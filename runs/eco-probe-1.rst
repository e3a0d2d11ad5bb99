eco-probe-1: a functional change in metal alone on trial-3
==========================================================

Probe-1 changes the function of trial-3, the release 1.2 candidate with spare
cells, by rewiring spare cells in the metal and via layers only. The change is
of the kind a fix after silicon would be: bit [25] of the PASS_END report,
zero until now, tells whether an error reached the report queue during the
pass. The probe is not released, and its patch is not applied to ``rtl/``.

The change
----------

``eco/probe-1/rtl.patch`` adds to ``report_queue`` a register
``error_in_pass`` behind a clock gate of its own. The gate opens on
``pass_start`` or ``error_event``, and the register loads the inverse of
``pass_start``, so it clears at the pass start and sets on the first error
after it. While the detector offers PASS_END (``pass_end_written``), the queue
writes the register into bit [25], where the detector sends a zero.
``make metal-eco-synth ECO=probe-1`` synthesised the patched RTL to 46,204
cells with 7,977 flops, against trial-3's 46,207 cells and 7,976 flops.

In the netlist the change is one register with its gate, a NOR and an
inverter for the enable, an inverter for the next state, and a select in front
of the net ``u_detector.word[25]``, which the NAND ``_39299_`` drives to bit
[25] of the 16 queue slots. The select needs ``pass_end_written``, which a
NAND of ``u_detector.end_step[1:0]`` gives inverted. Two modules near the
signals take the cells, in module 13 near the report queue and in module 11
near the detector's word driver:

==================  ===================  ================================  ===============================
Function            Spare cell           Inputs                            Near
==================  ===================  ================================  ===============================
enable, inverted    ``spare_13_nor_0``   ``error_event``, ``pass_start``   ``error_event`` driver (115 um)
enable              ``spare_13_inv_0``   the NOR
clock gate          ``spare_13_gate``    the enable
next state          ``spare_13_inv_1``   ``pass_start``                    ``pass_start`` driver (290 um)
flag register       ``spare_13_flop_0``  the next state
PASS_END, inverted  ``spare_11_nand_0``  ``end_step[0]``, ``end_step[1]``  ``end_step`` registers (90 um)
select              ``spare_11_mux``     flag, old bit [25]                ``_39299_`` (35 um)
==================  ===================  ================================  ===============================

Distances are straight lines from the module's register.
``eco/probe-1/connections.txt`` holds the 17 edits, and
``eco/probe-1/func.sdc`` takes the project SDC's case analysis off
``spare_13_gate/GATE``, so that sign-off times the new enable.

Commands
--------

Trial-3's ``final.odb`` (written 20:31 UTC) and its slow-corner SPEF were
copied to ``build/gilia_acq/``, and then::

    make metal-eco-synth ECO=probe-1
    make metal-eco ECO=probe-1
    signoff run signoff/eco_probe_1.toml --only drc -j 6 --out build/signoff/eco_probe_1_run2_drc6
    signoff run signoff/eco_probe_1.toml --only frozen,equiv,slack,clocks,electrical,routing,lvs -j 3 --out build/signoff/eco_probe_1_run2
    sh scripts/clock_report.tcl build/gilia_acq/final.odb build/gilia_acq/final_slow.spef
    sh scripts/clock_report.tcl build/gilia_acq/eco/probe-1/final.odb build/gilia_acq/eco/probe-1/final_slow.spef
    sh tests/faults/move_cell.tcl build/gilia_acq/eco/probe-1/final.odb build/gilia_acq/eco/probe-1/moved.odb spare_13_flop_0 4
    sh scripts/same_cells.tcl build/gilia_acq/final.odb build/gilia_acq/eco/probe-1/moved.odb
    signoff run signoff/eco_probe_1.toml --only frozen -D database=build/gilia_acq/eco/probe-1/moved.odb -j 1 --out build/signoff/eco_probe_1_run2_moved

The eight checks ran as two sign-off runs. The drc run was first started at
``-j 2`` beside the others, so that the three runs held six threads together,
but at two threads the deck's extra rules ran as one process, and that run was
stopped after 25 minutes and started again alone at ``-j 6`` once the other
runs had ended.

First run
---------

The first run took the pass start from the net of the placement buffer
``place14638``, which runs past module 13. Its stage was clean, and sign-off
passed frozen, equiv, slack, routing and clocks, but failed electrical:

::

    FAIL  electrical   13 of 19 items passed, 322 s
      fail fanout/func/slow_1p08V_125C: 1 pins over; worst place14638/X 10 (at most 8)

That net already drove eight loads, Liberty's limit. Its lvs and drc were
stopped unfinished to free the threads for the second run. The connection list
now takes ``pass_start`` at its own driver, whose net has two loads, and the
stage checks the load count of every touched net against the limit
(``tests/cases/metal_eco_fanout.txt`` gives the first run's two edits, and the
stage stops on them with ``net14638 has 10 loads, over the fanout limit of
8``). Before that, one attempt of the stage had stopped after its antenna check
with STA-0341, because its script was edited on disk while OpenROAD was
reading it.

The stage
---------

The second run of ``make metal-eco ECO=probe-1`` took 14 min 57 s on six
threads:

=========================================  ========
Step                                       Time (s)
=========================================  ========
read database, views and constraints       26
start the incremental global route         8
17 edits on 16 nets (11 wires destroyed)   0
end the incremental global route           0
detailed route                             732
antenna check                              11
write database, DEF and netlists           7
stream the GDS                             12
same-cell check                            10
extract and time at each corner            90
open-net check                             1
=========================================  ========

The router left no violation and the layout no antenna violation. Every one of
the 196,560 instances kept its master, origin and orientation (``CELLS
PASS``), the extracted layout has no open net, and trial-3's database had no
non-default rule left to take off. ``pass_start`` has four loads. The stage's
own timing on its extraction, against that of trial-3's repair stage:

==============================  ==========  ==========
Figure (ns)                     trial-3     probe-1
==============================  ==========  ==========
setup WNS, slow                 +0.402      +0.408
hold WNS, slow                  +0.150      +0.150
setup WNS, fast                 +3.808      +3.736
hold WNS, fast                  +0.025      +0.025
==============================  ==========  ==========

Sign-off
--------

On the second run's database, the run of seven checks
(``build/signoff/eco_probe_1_run2``, 1,254 s at ``-j 3``):

::

    PASS  electrical   19 of 19 items passed, 250 s
    PASS  slack        30 of 30 items passed, 258 s
    PASS  frozen       4 of 4 items passed, 290 s
    PASS  equiv        6 of 6 items passed, 509 s
      note: compared only with scan_en = 0
    PASS  routing      6 of 6 items passed, 714 s
    PASS  clocks       10 of 10 items passed, 826 s
    PASS  lvs          11 of 11 items passed, 1244 s
      note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_2P_1024x32_c2_bm_bist (the kit's)
    SIGNOFF PARTIAL eco_probe_1 (not signed off): 7 passed

Sign-off's setup slack is +0.685 ns (slow corner) and its hold slack +0.049 ns
(fast corner). The frozen check's figures:

=============  =====
Figure         Value
=============  =====
cells_added    0
cells_removed  0
cells_resized  0
cells_moved    0
nets_rerouted  17
=============  =====

The drc run (``build/signoff/eco_probe_1_run2_drc6``, ``-j 6``):

::

    PASS  drc          3 of 3 items passed, 4116 s
      note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_2P_1024x32_c2_bm_bist (the kit's)
      note: density was not checked
    SIGNOFF PARTIAL eco_probe_1 (not signed off): 1 passed

So all eight checks that a metal-only fix needs pass on the probe. Density was
not checked, as for the release.

Clock
-----

``scripts/clock_report.tcl`` on each database with its slow SPEF (both
``CLOCK PASS``, limits 2.7 and 0.6 ns):

======================================  =========  =========
Figure                                  trial-3    probe-1
======================================  =========  =========
insertion delay, slow (ns)              2.364      2.364
skew over 8,062 register and SRAM pins  0.522      0.523
register clock mean, slow (ns)          2.185      2.185
largest clock-net fanout                8          8
======================================  =========  =========

The fanout counts loads without antenna diodes, from the stage's report, on
``clock_tap_main_0_2_gates_0_out`` before and after the edits. No clock net was
touched, since the flag register was already clocked through its own gate.

A moved cell
------------

``tests/faults/move_cell.tcl`` wrote a copy of the probe's database with
``spare_13_flop_0`` moved 4 sites (1.92 um) to the right. Both checks report
it:

::

    cells: FAIL spare_13_flop_0 moved from (1490400, 604800) to (1492320, 604800) dbu
    CELLS FAIL: 1 differences, first: spare_13_flop_0 moved from (1490400, 604800) to (1492320, 604800) dbu

    FAIL  frozen       2 of 4 items passed, 126 s
      fail base_layers: 2 changes: spare_13_flop_0 (sg13g2_sdfrbpq_1 gone from 1490.4 604.8 R0), spare_13_flop_0 (sg13g2_sdfrbpq_1 new at 1492.32 604.8 R0)
      fail placement: 1 changes: spare_13_flop_0 (was 1490.4 604.8 R0, is 1492.32 604.8 R0)
    SIGNOFF FAIL eco_probe_1 (not signed off): 0 passed; failed: frozen

On that copy the frozen check's figures are cells_moved 1, cells_added,
cells_removed and cells_resized 0, and nets_rerouted 17.

What was not run
----------------

The testbench and the reference model were not changed for the new bit, so
neither the bench nor gatesim ran on the patched RTL or the probe's netlist,
and equivalence with the patched RTL's synthesis is the only check of the new
function. The other sign-off checks (structure, crossings, antenna, power,
ir, parasitics, sdc and the rest) were not run. The SDC of the probe takes
the case analysis off the one rewired gate, and the sdc check, which would
judge that file, was not run. The stage and the configuration were developed
on a copy of release 1.1's database with one spare module added by hand,
which is not the probe and gave no figure here.
