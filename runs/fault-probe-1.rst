fault-probe-1: the gate faults fail the bench at every sign-off
===============================================================

Mutant survivors 11 (the odd snapshot memory's ``A_MEN`` stuck at 1) and 109
(the sequencer's replay gate enable stuck at 1) change only power, so no bench
run failed on them. No assertion covered either, and the gate assertions of
gate-probe-1 had been seen failing once, on copies changed with ``sed``, with
nothing to show later that they still fail.

Three assertions were added. ``even_memory_idle`` and ``odd_memory_idle`` in
the snapshot buffer check that a memory's read data holds after a cycle in which
its enable was low. ``replay_gate_open`` in the sequencer checks on the gated
replay clock that a start, the end of capture or the replay valid asked for the
pulse. The first version was written like the existing assertions and passed
the bench, but it changed ``1_synth.v`` (46,192 cell instances against 46,207,
with a different mix of cell types). Yosys removes the assertions, but
reading them first shifted its internal net numbers, and ABC then mapped
the whole netlist differently. The new assertions are therefore kept out of
synthesis with ``ifndef SYNTHESIS``, which the ``design`` check accepts around
assertions. With that, ``make synth`` gave the same ``1_synth.v`` byte for byte
as before the change (SHA-256 ``c979f8d9...794c``, also that of release-3's
synthesis).

Each stuck gate is now a ``[[fault]]`` of the sign-off configuration, a patch
in ``tests/faults/`` that must fail the bench. The two survivors are planted
beside the four changes of gate-probe-1::

    signoff run signoff/gilia_acq.toml --only faults -j 4 --out <scratch>

    PASS  faults       6 of 6 items passed, 184 s

================================= ============================================================ ==============
Fault                             Assertion that failed                                        Bench runs
================================= ============================================================ ==============
snapshot_odd_memory_enabled       ``u_snapshot.odd_memory_idle``                               8 of 10 failed
sequencer_replay_gate_open        ``u_sequencer.replay_gate_open``                             10 of 10 failed
accumulator_control_gate_open     ``u_accumulator.control_gate_idle``                          10 of 10 failed
queue_control_gate_open           ``u_queue.control_gate_open``                                10 of 10 failed
queue_gate_without_insert         ``u_queue.control_gate_closed``                              10 of 10 failed
tree_leaves_unheld                ``segment_array[7].u_segment.u_tree_i.leaves_rest``          10 of 10 failed
================================= ============================================================ ==============

Every failing run stopped at the named assertion, for example::

    caught by bench:run/test=workload: %Error: snapshot_buffer.sv:272: Assertion failed in
    gilia_acq_tb.dut.u_snapshot.odd_memory_idle: 'assert' failed.

The snapshot fault passes the ``packet_reset`` and ``idle`` runs, where every
spurious read returns the word already at the memory's output. The even
memory's assertion is not planted. A copy with the even memory's enable tied to
1 failed 8 of 10 bench runs at ``u_snapshot.even_memory_idle`` (``FAIL  bench
5 of 13 items passed, 24 s``).

A copy with ``odd_memory_idle`` deleted failed the check (``FAIL  faults  5 of
6 items passed, 200 s``, "no item of bench went from pass to fail" on
``snapshot_odd_memory_enabled``), so a lost or weakened assertion now fails
sign-off.

Times
-----

The check builds the bench once for each fault and once clean, at most four at
a time. With only the synthesis in the build folder it took 184 s. With a copy
of release-3's full build folder (2.3 GB), as at a release, it took 241 s,
since every fault copies the project and its build. The bench alone passed 13
of 13 items in 26 s on the RTL before the change, and in 25 s after it::

    signoff run signoff/gilia_acq.toml --only design,bench -j 4 --out <scratch>

    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        13 of 13 items passed, 25 s

Mutants
-------

The mutants check drew the same 50 mutants as release-3, with the same verdicts
(509 s at ``-j 4``)::

    signoff run signoff/gilia_acq.toml --only mutants -j 4 --out <scratch>

    PASS  mutants      2 of 2 items passed, 509 s

=============================== ================= ===================
Figure                          release-3         fault-probe-1
=============================== ================= ===================
Main draw caught                26 of 30          26 of 30
Control draw caught             18 of 20          18 of 20
Main draw survivors             11, 13, 19, 20    11, 13, 19, 20
Control draw survivors          104, 109          104, 109
Faults planted                  none              6, all caught
Assertions on survivors 11, 109 none              both fail the bench
=============================== ================= ===================

Survivors 11 and 109 remain, because the command's mutant runs leave the
assertions out. Survivor 104 ties the report queue's control gate enable to 1,
with the same effect as ``queue_control_gate_open``. No new survivor appeared.

The four-state reset check (``scripts/xprop_check.sh``) and the own proofs
(``tests/proofs/run_proofs.sh``, 69 s) passed on the new RTL. The proofs' slow
bad input, gate-level simulation and a whole sign-off run were not run.
Synthesis is unchanged byte for byte, so no later stage of the flow was rebuilt.
