final-2: ECO and last repair on route-2
=======================================

``make final`` on route-2: the scripted ECO (``flow/eco.tcl``, stage 8_1_eco,
60 min with other runs beside it) and the repair stage (``flow/repair.tcl``,
stage 8_2_repair, 42 min). Figures are the flow's own extraction. The design
under sign-off (signoff-2) is this run's ``final.odb`` and ``final.gds``.

The ECO delayed four chain outputs to at least 0.12 ns of fast-corner hold,
kept all six SRAM clock taps (each was within 50 ps of its target, 0.3 ns
ahead of the register mean), upsized 34 drivers within 10% of their
capacitance or slew limit and buffered one SRAM output::

    Output config_out_last: hold -0.006 ns at fast, 0.235 ns after sg13g2_dlygate4sd3_1 before output14634
    Electrical round 0: 38 drivers, 34 upsized, 1 SRAM outputs buffered
    Spine net clock_spine_3_out cut from 718.0 to 185.4 um, routed again
    Antenna violations after repair 1: 0 nets

A sign-off run on the ECO's result, before the repair stage existed, failed
parasitics, routing and LVS on one net: ``clock_spine_1_out`` was in two
pieces (``clock_branch_1_0/A`` cut off, with a Metal5 stub under the minimum
area). The router's incremental passes had reworked the spine net's end and
left a gap without a violation, and the ECO's check of spine lengths did not
see it. The same run found four pins over their capacitance limit, which the
ECO's rerouting had moved past its 10% margin: a register output at 340.7 fF
and a buffer at 319.6 fF against 300, and two outputs of ``u_snapshot.u_even``
at 0.07 pF against 0.064 (the ECO buffers only one output of each SRAM a
round). All other checks it reached passed, DRC aside, which was stopped. A
second ECO round on that result stopped in detailed routing (DRT-0206) on the
open net, so the flow now ends with a repair stage instead.

The repair stage extracts the database in an OpenROAD run of its own and
lists every driver whose loads the extracted network does not all reach. It
routes those nets again, upsizes the drivers still over their capacitance
limit, buffers the SRAM outputs within 10% of theirs, and repeats until no net
is open. From ``build/gilia_acq/reports/8_2_repair.txt``::

    Open nets in the ECO's database: 1 clock_spine_1_out
    SRAM outputs within 10% of 0.064 pF: 2 u_snapshot.u_even.u_macro/A_DOUT[8], u_snapshot.u_even.u_macro/A_DOUT[12]
    Upsized u_accumulator.add_magnitude\[134\]_reg from sg13g2_sdfrbpq_1 to sg13g2_sdfrbpq_2
    Upsized place14043 from sg13g2_buf_1 to sg13g2_buf_2
    Open nets after round 0: 3 clk, clock_branch_1_0_out, clock_spine_3_out
    Open nets after round 1: 0
    Electrical violations, antenna diodes counted as loads: 3

Rerouting the first open net, and the antenna repair after it, opened three
other spine nets. The second round closed them. The three electrical
violations that remain are fanouts of 9 where one load is an antenna diode,
which sign-off does not count.

The first version of the stage created the SRAM output buffers before it
started the incremental global route, so their new nets got no guides and
stayed unrouted, again without a router violation. Sign-off's parasitics check
found them on that version's output (its run was stopped there). The stage now
starts the incremental route ahead of every edit, and its open net check also
lists drivers that have loads and no extracted network.

=================================  =========  ==========  ===========
Figure (ns, or pins)               route-2    After ECO   After repair
=================================  =========  ==========  ===========
Setup WNS, slow                    +0.495     +0.454      +0.455
Hold WNS, slow                     +0.181     +0.181      +0.181
Hold WNS, fast                     -0.006     +0.035      +0.023
Chain output hold, fast            -0.006     +0.126
Capacitance violations             42         4           0
Slew violations                    16         0           0
Clock insertion, slow              2.520      2.482       2.506
Clock skew, slow                   0.501      0.498       0.500
SRAM lead on the register mean     0.283      0.276       0.280
Hold buffers (share of cell area)  2.74%      2.76%       2.76%
Open nets                          not run    1           0
=================================  =========  ==========  ===========

Both stages give the same result when run again: the first round, run twice
from the same inputs, wrote the same figures and the same DEF. The open spine
nets come from the router's handling of the spine's non-default rule in
incremental passes. The repair stage finds and closes them, but their cause in
the router was not traced.

.. image:: final-2_routed.png
   :width: 60%
