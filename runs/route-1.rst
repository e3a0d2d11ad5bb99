route-1: detailed route and the first full sign-off
===================================================

``flow/detail_route.tcl`` and ``flow/finish.tcl`` on cts-1, 8 threads: detailed
routing 1,972 s, with the router's checker and the antenna check clean at the
end. ``flow/stream_gds.py`` wrote the GDS after a fix: the kit's SRAM GDS holds
eight empty BITKIT cells of its own, which the first stream took for missing
layouts.

From ``build/gilia_acq/reports/7_final.txt`` (the flow's own extraction)::

    Router violations: 0
    Antenna violations: 0 nets
    slow   setup WNS  -0.026 TNS    -0.026  hold WNS   0.045 TNS     0.000 ns
    fast   setup WNS   4.333 TNS     0.000  hold WNS  -0.027 TNS    -0.187 ns
    Hold buffers: 827, 13505 um2, 1.32% of 1020449 um2 of cells (limit 8%)
    Insertion delay 2.608 ns, skew 0.628 ns over 7952 sinks, SRAM pins 0.408 ns ahead of the register mean

The project's own checks on this database:

=======================  ======  =====================================================
Check                    Result  Figure
=======================  ======  =====================================================
Clock insertion, skew    FAIL    insertion 2.608 ns, skew 0.628 ns: registers 2.119 to
                                 2.608 ns, SRAM clock pins 1.980 to 2.044 ns
Hold buffers             PASS    827 cells, 1.32% of cell area: 304 (0.49%) feed
                                 memory inputs, 523 (0.84%) elsewhere
Floorplan and scan       PASS    after the decoder fix; 59,171 routed nets on Metal5
                                 or below
Scan shift               PASS    eight chains of 992 to 993 flops, every memory
                                 enable low during the shift
Abutted instances        FAIL    hold across the abutment at the fast corner, 13 of 63
                                 paths, worst -0.078 ns, with the east instance's
                                 clock 0.2 ns late; setup +7.681 ns
Timing models            FAIL    Liberty against the block's own STA: 422 of 424 arc
                                 edges off by more than 2% or 50 ps at slow, 411 at
                                 typical, 241 at fast; worst a hold arc of
                                 instance_id[0], 0.412 ns against 0.685 ns at slow
=======================  ======  =====================================================

The skew miss comes from the SRAM taps, which landed 0.4 ns ahead of the
register mean where the plan asks for about 0.3 ns. The abutment miss and the
sign-off's output-hold miss are the same cause: the east chain registers leave
too little delay between their clock pin and the output pins at the fast
corner. Both go to the ECO stage. The timing models' offsets are systematic
(every hold arc low, by about 0.22 to 0.27 ns at slow and less at fast), which
points at how the model generator treats the derates and the driver on the
clock path; this was not traced in this run.
