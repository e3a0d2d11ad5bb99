probe-gr-1: setup at global route on the fixed core
===================================================

The first build of the fixed core (release 1.0.1's 1,896.00 x 2,464.56 um,
commit 6c9988c, started in an empty build folder as release-3) stopped at
global route with the flow's own guard: setup -0.237 ns at the slow corner on
the routed estimate, against the guard's -0.1 ns. Placement and the tree had
given +0.278 ns (``5_2_cts_repaired``).

The stage was run again on that build's ``5_2_cts_repaired.odb`` in scratch
folders, with the guard made a note, so that the paths could be read.

What failed
-----------

Seven endpoints, all clock gate enables of the report queue's slots
(``u_queue.g_slot[N].u_slot_gate.u_cell/GATE``), from the detector's
``held_sum`` through the threshold compare. The gates are clocked about
1.0 ns earlier than the registers that launch the path, so the enable
has about 8.9 ns. The worst path ends on ``enable_buffer22141``, a
``buf_4`` that the stage's enable rule (``buffer_failing_enables``) had
placed beside the enable's driver: it adds 0.229 ns on a net of
0.006 pF, so the wire it was meant to drive was short.

Trials, same database and threads
---------------------------------

============================================ ============================
Stage variant                                Setup after the stage's
                                             repair and reroute (ns)
============================================ ============================
As committed (repair, enable buffers, hold)  -0.237
Without the enable buffers                   -0.052
Without them, and a second setup repair      +0.072
============================================ ============================

Each repair pass ends near +0.13 ns on its own estimate, and legalization
and the rerouted nets take part of it back, which the second pass
recovers. Hold stays +0.219 ns at slow and +0.098 ns at fast.

Decision: the global-route stage no longer buffers clock gate enables and
runs the second setup pass when setup is under +0.1 ns (``flow/route.tcl``).
The tree stage keeps its enable rule, since its database was not rebuilt.
