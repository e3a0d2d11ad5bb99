final-3: ECO, last repair and views on route-3
==============================================

``make final`` and ``make views`` on route-3 in the same clone: the scripted ECO
(stage 8_1_eco, 2,329 s), the repair stage (8_2_repair, 1,601 s on its last
run) and the views (183 s for the abstract, netlists and SDCs, and 60 to 78 s
for each of the six timing-model sessions). The design under sign-off
(signoff-3) is this run's ``final.odb`` and ``final.gds``. Figures are the
flow's own extraction.

The ECO took the clock_spine rule off the 13 routed spine nets, delayed five
chain outputs to at least 0.135 ns of fast-corner hold, kept all six SRAM clock
taps, upsized 15 drivers near their limits and added 20 hold buffers::

    Non-default rule taken off 13 routed spine nets
    Output config_out_valid: hold 0.063 ns at fast, 0.139 ns after sg13g2_dlygate4sd1_1 before output15996
    Chain outputs delayed: 5
    Electrical round 0: 16 drivers, 15 upsized, 0 SRAM outputs buffered
    Spine net clk cut from 118.2 to 55.2 um, routed again

The cut of ``clk`` with the rule off led to run spine-cut-1. The repair stage
found ``clock_branch_0_0_out`` open by extraction and routed it again.

The ECO's own ``repair_design`` had added four wire and six fanout buffers of
the smallest size, whose nets the ECO could not time before extraction. After
it, 15 pins were over the 1.0 ns transition limit, up to 1.83 ns. The first
version of the repair stage upsized each driver by one step and left two pins
at 1.07 and 1.03 ns once their nets were routed again. The stage now upsizes in
rounds against 90% of the limits on the extracted nets, and its last run made
nine upsizes on seven drivers (two of them twice), routed 15 nets again and
ended with no pin over a transition or capacitance limit::

    Drivers still over a limit before routing: 1 _65073_
    Open nets after round 0: 0
    Electrical violations, antenna diodes counted as loads: 2

``_65073_`` is a ``sg13g2_nor4_2`` at 0.91 ns, inside the limit but over the
90% margin, with no larger cell. The two fanout violations are nets of eight
loads plus antenna diodes (nine on ``net14717``, two on ``clock_branch_1_0_out``),
which sign-off does not count as loads.

=================================  =========  ==========  ===========
Figure (ns, or pins)               route-3    After ECO   After repair
=================================  =========  ==========  ===========
Setup WNS, slow                    +0.747     +0.758      +0.762
Hold WNS, slow                     +0.091     +0.175      +0.180
Hold WNS, fast                     -0.051     +0.049      +0.051
Chain output hold, fast            +0.060     +0.135
Transition violations (1.0 ns)     95         15          0
Capacitance violations             5          0           0
Clock insertion, slow              2.590      2.601       2.600
Clock skew, slow                   0.496      0.517       0.515
SRAM lead on the register mean     0.284      0.287       0.283
Hold buffers (share of cell area)  3.22%      3.25%       3.25%
Open nets                          not run    1           0
Cell area (um2)                    1,050,866  1,051,477   1,051,566
=================================  =========  ==========  ===========

Against final-2, whose SDCs set no transition limit, the cell area grew from
1,038,340 to 1,051,566 um2 (1.3%) and setup at the slow corner from +0.455 to
+0.762 ns. The stacked rows' gap adds no cells, so the growth is the cost of
the transition limits.

.. image:: final-3_routed.png
   :width: 60%
