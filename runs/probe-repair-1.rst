probe-repair-1: the repair stage's new edits on release-3's ECO database
=======================================================================

Release-3's ECO database (``8_1_eco.odb``, commit 3858a92) was judged by
sign-off with ``--only clocks,electrical -D database=8_1_eco``, and the
repair stage's edits, up to the point where it routes, were run on it in a
scratch folder.

Sign-off on the ECO database
----------------------------

::

    FAIL  electrical   13 of 19 items passed, 232 s
      fail slew/func/slow_1p08V_125C: 11 pins over; worst ANTENNA_99/A 1.467 ns (at most 1)
      fail slew/func/typ_1p20V_25C: 1 pins over; worst u_accumulator.memory[3].u_memory.u_macro/A_ADDR[3] 0.5027 ns (at most 0.476)
      fail slew/func/fast_1p32V_m40C: 1 pins over; worst u_accumulator.memory[3].u_memory.u_macro/A_ADDR[3] 0.4005 ns (at most 0.38)
    FAIL  clocks       8 of 10 items passed, 370 s
      fail slew/func/typ_1p20V_25C: 152.1 ps (at most 150), u_queue.g_slot[7].slot_word[23]_reg/CLK; 7 of 7976 pins over

The slow-corner pins sit on three nets driven by ``buf_1`` wire buffers
(``wire22329``, ``wire22330``, ``wire22331``, 1.46, 1.07 and 1.26 ns), which
the ECO's ``repair_design`` placed, and on one net of an ``o21ai_1``, the
largest of its kind. The flow's timer, on the ECO's SPEF, gives the same
slews (1.463 ns at ``wire22329/X``).

The repair stage's edits
------------------------

* The drivers over their limits were upsized by one step (the three wire
  buffers to ``buf_2``); the flow then saw no data pin over 0.9 ns but one,
  the ``o21ai_1`` net at 0.92 ns.
* 27 clock buffers were upsized for the clock edges.
* 23 SRAM inputs over 0.40 ns at slow (worst 0.531 ns) got a ``buf_4`` beside
  the pin.
* The ``o21ai_1`` net got a ``buf_8`` halfway to its far pin.

After the edits, and before routing, the flow's timer lists no pin over the
SDC's 1.0 ns or an SRAM's own limit. Since upsized drivers' nets are routed
again, and a pin just under 0.9 ns can cross 1.0 ns then (trial-2b), the
stage now holds data pins to 80% of the limit. The stage was then run in
full by the build (release-3).
