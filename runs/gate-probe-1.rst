gate-probe-1: the gate assertions fail the bench
================================================

A clock gate or an isolation enable that is stuck open changes no output, so
the functional bench alone cannot see it. Each new gate therefore carries
assertions on its gated clock, and each was shown once to fail a bench run.
Every probe copied the repository to a scratch folder, changed one line with
``sed`` and ran the bench there::

    signoff run signoff/gilia_acq.toml --only bench -j 4 --out <scratch>

======================================== ============================================ ==============
Change in the copy                       Assertion that failed                        Bench runs
======================================== ============================================ ==============
Accumulator control gate enable tied to  ``u_accumulator.control_gate_idle``          0 of 10 passed
1 (commit 8da2d9d)
Report queue control gate enable tied to ``u_queue.control_gate_open``                0 of 10 passed
1 (commit 74ae31a)
``insert_taken`` dropped from the report ``u_queue.control_gate_closed``              0 of 10 passed
queue's gate enable (commit 74ae31a)
Adder-tree leaves no longer held at zero ``segment_array[7].u_tree_i.leaves_rest``    0 of 10 passed
(commit e5f2d32)
======================================== ============================================ ==============

The unchanged RTL passed the bench (13 of 13 items) at each of those commits.
Each failing run stopped at the named assertion in every one of the ten bench
runs.

The first version of the assertions used the enable signal itself and passed
with the accumulator's gate tied open, because the probe changed the gate's
port connection rather than the signal. The assertions were rewritten against
the gated clock (``@(posedge control_clock)``) and the next state, after which
the probes above failed.
