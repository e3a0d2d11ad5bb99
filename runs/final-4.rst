final-4: output delay ECO on final-3
====================================

signoff-3's flat timing of two abutted instances missed hold by 22 ps at the
fast corner on ``config_out_valid`` into the east instance's
``config_in_valid`` register. The block's own hold at that port was 0.139 ns,
over the 0.12 ns that the ECO aims at, but the east instance clocks that
register later than its mean register arrival. The repair stage now swaps the
ECO's delay cell before every chain output with less than 0.2 ns of fast-corner
hold for ``sg13g2_dlygate4sd2_1``, which has the footprint of
``sg13g2_dlygate4sd1_1`` and about 40 ps more delay, so no cell moves and only
the cell's two nets are routed again.

``make final`` and ``make views`` in a fresh clone at commit 2894c0c, with a
copy of final-3's build folder, reran the repair stage (1,757 s) and the views.
From ``build/gilia_acq/reports/8_2_repair.txt``::

    Output config_out_valid: hold 0.160 ns at fast, 0.199 ns with eco_output_delay20107 as sg13g2_dlygate4sd2_1
    Output config_out_flit[15]: hold 0.135 ns at fast, 0.174 ns with eco_output_delay20108 as sg13g2_dlygate4sd2_1
    Output report_out_valid: hold 0.162 ns at fast, 0.201 ns with eco_output_delay20111 as sg13g2_dlygate4sd2_1

The figures read at the ports before the stage routes again (0.160 ns here
against 0.139 ns after final-3's routing) differ by the rerouted nets. Five
cells were swapped, and the chain outputs without an ECO delay cell (between
0.180 and 0.200 ns) were left as they were. The rest of the stage did as in
final-3, and the flow's extracted timing is unchanged (setup +0.762 ns at slow,
hold +0.051 ns at fast).

``make check-abutted`` on the result::

    abutted: hold at fast: 63 endpoints, worst slack 0.016 ns, 0 negative
    abutted:     0.016  u_west/u_config_chain.out_valid_reg/Q -> u_east/u_config_chain.west_valid_reg/D
    ABUTTED PASS

The margin of 16 ps is small. A larger one would need the ECO itself to aim at
the abutted pair's timing, which reruns the ECO and the repair stage.
