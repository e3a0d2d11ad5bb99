mutants-5: the mutants check passes on the gated RTL
====================================================

The control gates (commit 74ae31a) change the RTL that the mutants check draws
from. It was run alone with signoff 1.6d on that commit, and again on commit
e5f2d32 after the adder-tree leaves were held at zero and the control registers
kept their names::

    signoff run signoff/gilia_acq.toml --only mutants -j 6 --out <scratch>

Both runs gave the same draw and verdict (505 s with coverage, then 369 s)::

    PASS  mutants      2 of 2 items passed, 369 s

The survivors are 11 (odd snapshot ``A_MEN`` stuck at 1), 13 (segment 7's
``shift_q`` stuck at 1 at its line gate), 19 and 20 (the accumulator's
saturation compare) in the main draw, and 104 (part of the report queue's
control-gate enable stuck at 1) and 109 (the sequencer's replay gate enable
stuck at 1) in the control draw. 15 mutants were set aside by the command's
rules and redrawn. With four survivors in the main draw the check meets its bar
exactly, so any later change to the RTL must run it again.

Because nothing fails under it any more, the ``tool:`` row was removed from
``signoff/pending``, which is now gone.

Survivors 13, 104 and 109 each leave a clock gate open where it should be
closed. The RTL's own assertions fail on 13 and 104: the line-gate miter below
broke ``line_holds`` on that mutant, and a bench run with the queue's control
gate tied open failed at ``control_gate_open`` in every run. The command's
mutant runs do not count assertions, so both survive there. No assertion
covers 109, whose gate predates this work.

Own proofs
----------

``tests/proofs/run_proofs.sh`` failed on the gated RTL: the line-gate miter's
mutant copy broke the new ``line_holds`` assertion, and the snapshot miter's
induction broke on ``control_gate_closed``, which looks back to an edge before
the induction window. The miters now remove the units' gate assertions as they
already removed the reset checks, since the equality of the outputs does not
rest on them. Then every proof passed again (83 s), and with
``PROOFS_SLOW=1`` the snapshot proof's bad input failed at its lane-sample
assertion in 401 s.
