spine-cut-1: open spine nets after an incremental detailed route
================================================================

The ECO of final-2 cut one clock spine net, and the repair stage after it found
more spine nets open, each with no router violation. Both stages reroute only
nets whose pins or cells changed, so the spine nets should have been left as
they were. The first guess was the spine's non-default rule (double width and
spacing on Metal2 to Metal5), and the ECO of this pass (final-3) takes the rule
off the routed spine nets before its incremental route. It still cut a spine
net::

    Non-default rule taken off 13 routed spine nets
    Router violations: 0
    Spine net clk cut from 118.2 to 55.2 um, routed again

and the repair stage then found ``clock_branch_0_0_out`` open by extraction,
although its routed length had changed by only 7 um.

Reproduction
------------

``runs/spine_cut_repro.tcl`` reads the routed database of route-3
(``7_final.odb``), takes the 76 nets on the cells that the ECO of final-3
resized, moved or added next to, destroys their wires and routes them again
with ``global_route -start_incremental``, ``-end_incremental`` and
``detailed_route``. No cell changes and no spine net is among the 76. It then
compares every spine net's routed length and lists the open nets by extraction
in a session of its own, as the repair stage does. Each run took about
12 minutes on four threads.

====================================  ==========================  ==========================
Spine nets                            Rule kept                   Rule taken off
====================================  ==========================  ==========================
Router violations                     0                           0
Cut by more than 20 um                5 (clk, clock_branch_1_0,   1 (clk)
                                      1_1, 2_0 and 4_0)
Open by extraction                    6                           2 (clk, clock_branch_0_0)
====================================  ==========================  ==========================

The router reworks nets that it was not asked to route, where they cross the
rerouted ones, and leaves some of them open without a violation. Taking the
rule off makes it happen less often but does not stop it, so the cause lies in
the router's incremental detailed routing of existing wires, not in the flow's
rule or guides. The flow keeps both defences: the ECO reroutes a spine net that
comes out shorter than it went in, and the repair stage extracts the database,
routes every open net again and stops if one is left. The rule stays off after
the ECO, since fewer spine nets were left open without it (2 against 6). The
router itself was not changed or
traced further.

To run the reproduction, give it a build folder that holds ``7_final.odb`` and
``8_1_eco.odb``::

    BUILD_DIR=FOLDER openroad -no_init -exit runs/spine_cut_repro.tcl
    BUILD_DIR=FOLDER openroad -no_init -exit runs/spine_cut_repro.tcl
    REPRO_NO_NDR=1 BUILD_DIR=FOLDER openroad -no_init -exit runs/spine_cut_repro.tcl

The first run lists the ECO's cells, and the others route with the rule kept
and taken off.
