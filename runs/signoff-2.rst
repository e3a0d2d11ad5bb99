signoff-2: full sign-off of the second pass
===========================================

``SIGNOFF_RECORD=1 SIGNOFF_THREADS=12 make signoff`` in a clone of the
repository, with a copy of route-2's build folder (same stamps, so make kept
every stage through 7_final). make was started several times there while the
ECO's last stages were fixed (record final-2). Its last start ran the repair
stage and the views, and then ``scripts/signoff_all.sh`` ran ``signoff run
signoff/gilia_acq.toml --record -j 12`` on final-2 (``final.odb``,
``final.gds``), both modes and three corners, in 86 minutes (DRC 5,159 s), and
then every own check. The verdict::

    SIGNOFF OPEN gilia_acq (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record
    figures: bench_offset_cycles=4093.6 bench_pipeline_latency=26 synth_cells=42057 die_area_um2=4.7396e+06 core_area_um2=4.6728e+06 cell_area_um2=1.0383e+06 wire_length_um=2.813e+06 power_mw=88.222 period_ns=10 setup_slack_ns=0.62281 hold_slack_ns=0.05179 timed_endpoints=41433 exceptions=1 excepted_endpoints=0

The run wrote its figures to ``runs/signoff.csv``, so ``record`` had nothing to
compare. Only mutants is open, and it stands in ``signoff/pending``.

=============  ==========  ==================================================
Check          Verdict     Figure or cause
=============  ==========  ==================================================
lock           PASS
design         PASS
bench          PASS        ``offset_cycles`` 4,093.6, latency 26 cycles
coverage       PASS        100% of lines (727), 99.5% of branches (211 of
                           212; the accumulator's saturation is left)
mutants        OPEN        25 of 30 in the main draw (26 needed), 19 of 20 in
                           the control draw (14 needed)
gatesim        PASS        synthesized and final netlists, four starts each
size           PASS
equiv          PASS        7,938 registers and 60 outputs proved equal to the
                           synthesized netlist
rtl            PASS        7 of 7
structure      PASS
crossings      PASS
placement      PASS
macros         PASS
grid           PASS
routing        PASS        no router marker, open or short
parasitics     PASS        every loaded net extracted in full
antenna        PASS
power          PASS        88.2 mW on the workload run at typical
ir             PASS        0.060% on VDD, 0.079% on VSS at the integration
                           notes' feed points
lvs            PASS        the SRAMs are black boxes
drc            PASS        0 markers from 862 rules of the kit's deck; the
                           SRAMs are black boxes and density was not checked
goals          PASS        ``bench_offset_cycles`` 4,093.6 against at most 4,100
corners        PASS
sdc            PASS
constrained    PASS
exceptions     PASS
clocks         PASS
electrical     PASS        19 of 19 items
slack          PASS        30 of 30 items
record         N/A         the figures were written, not compared
frozen         N/A         nothing is frozen
rebuilt        N/A         no committed view
levels         N/A         one level
faults         N/A         no project fault listed
=============  ==========  ==================================================

Worst slack by mode and corner (ns), from the run's timing reports:

=====  ===============  =======  ======
Mode   Corner           Setup    Hold
=====  ===============  =======  ======
func   slow_1p08V_125C  +0.623   +0.210
func   typ_1p20V_25C    +3.837   +0.127
func   fast_1p32V_m40C  +4.171   +0.052
shift  slow_1p08V_125C  +21.320  +0.210
shift  typ_1p20V_25C    +24.756  +0.126
shift  fast_1p32V_m40C  +26.685  +0.052
=====  ===============  =======  ======

The worst setup path at the slow corner runs from the accumulator's read-done
flag to its final sums (``u_accumulator.read_done_q_reg`` to
``u_accumulator.final_sum[120]_reg``). The worst hold path at the fast corner
is inside the snapshot buffer (``u_snapshot.lane_sample[2]_reg`` to
``u_snapshot.held_word[12]_reg``). Sign-off's extraction reads setup 0.17 ns
better than the flow's own at the slow corner (+0.623 against +0.455 ns).
The launch side of the worst setup path, from
``build/signoff/gilia_acq/timing/func/slow_1p08V_125C/setup.rpt``::

    Fanout       Cap      Slew     Delay      Time   Description
                        0.0380    0.0004    2.4502 ^ u_accumulator.read_done_q_reg/CLK (sg13g2_sdfrbpq_1)
         6  169.5723    1.0691    1.0629    3.5131 ^ u_accumulator.read_done_q_reg/Q (sg13g2_sdfrbpq_1)
         8  223.4020    1.4065    1.3259    4.8390 ^ fanout14877/X (sg13g2_buf_1)
         2   66.8821    0.9207    0.8043    7.6511 v _33183_/Y (sg13g2_nand3_1)
         4  143.9249    0.7391    0.8366    9.2199 v _33189_/Y (sg13g2_nand2_2)
         8  130.1275    0.4206    0.6584   10.6872 ^ place13328/X (sg13g2_buf_2)
                        0.1281    0.0004   10.9054 v u_accumulator.final_sum[120]_reg/D (sg13g2_sdfrbpq_1)

The read-done flag fans out through single-drive buffers with slews above
1 ns. It has 0.6 ns to spare, and a stronger driver there would give more.

The project's own checks in the same run:

=========================  ======  =================================================
Check                      Result  Figure
=========================  ======  =================================================
Signoff command           FAIL    SIGNOFF OPEN, and only SIGNOFF PASS counts
Four-state reset          PASS    no control output unknown after reset
Floorplan and scan        FAIL    the clone's copy of the build folder had no
                                  synthesis report, so the check could not run;
                                  run again by hand after copying the report:
                                  PASS, 60 of 60 chain pin pairs mirrored on
                                  Metal3, utilization 56.00%, 60,104 routed nets
                                  on Metal5 or below
Clock insertion, skew     PASS    insertion 2.506 ns, skew 0.500 ns over 7,952
                                  register and SRAM clock pins
Hold buffers              PASS    1,753 cells, 2.76% of cell area: 346 (0.54%)
                                  feed memory inputs, 1,407 (2.21%) elsewhere
Scan shift                PASS    eight chains of 992 to 993 flops
Abutted instances         PASS    hold +0.105 ns at fast over 63 paths, setup
                                  +7.783 ns at slow
Timing models             PASS    0 of 424 arc edges over 2% or 50 ps at each
                                  corner, closest margins 0.023, 0.033 and
                                  0.042 ns
Own checks on bad inputs  PASS    every own check fails on its bad input
=========================  ======  =================================================

``make signoff`` ended with 7 passed and 2 failed. Reading the DRC markers
before sign-off's filtering shows 2,070 M2.b and 8 NW.b1 markers along the line
where the middle accumulator SRAMs abut the south ones (y = 1501.04 um). They
come from the SRAMs' own edge shapes, which sign-off treats as black boxes, so
``drc`` passes. They are listed in the README as a weakness of the floorplan.
