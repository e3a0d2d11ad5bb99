mutants-4: mutants again with signoff 1.6d, and an own proof of survivor 10
===========================================================================

The mutants check was run again alone with signoff 1.6d on commit b50fb2c::

    signoff run signoff/gilia_acq.toml --only mutants -j 4 --out <scratch> -v

It gave the result of mutants-3 in 463 s: 25 of 30 caught in the main draw
(26 needed) and 19 of 20 in the control draw, with the same five survivors
(10, 14, 19, 20 and 26). Every survivor's proof log is empty again, and each
proof command still runs under ``prlimit --cpu=20``::

    OPEN  mutants      1 of 2 items passed, 463 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)

So the open row keeps its ``tool:`` reason.

Survivor 10
-----------

Survivor 10 ties ``A_MEN`` of the odd snapshot memory (``u_snapshot.u_odd``)
to 1. In ``snapshot_buffer`` a write always comes with the enable
(the odd memory's enable is ``write_strobe | (read_word & replay_lane)`` and its
write is ``write_strobe``), so the mutant only adds reads. The new own proof
``snapshot_enable`` compares the original and the mutated snapshot buffer in a
miter (``tests/proofs/snapshot_enable_miter.sv``) and asserts that every output
is equal in every cycle. It uses a proof-only model of the SRAM's functional
ports (``tests/proofs/RM_IHPSG13_1P_512x64_c2_bm_bist.v``), written from the
macro's operation table, with 4 of the 512 words.

Two input assumptions are written as ``assume``:

* ``scan_en`` is low, because scan shift is outside the functional comparison.
* An odd replay read never falls in the cycle of a snapshot write. With free
  inputs such a read takes a stale word in both designs, and a different one in
  the mutant, which has done idle reads since. The sequencer starts the replay
  one clock after the last write. This is argued from the sequencer's code, not
  proved.

The induction needs the registers of both buffers, both memories' contents and
the even read data to be equal, and the odd read data to be equal while the odd
hold register takes a word. These are asserted in the miter and proved with the
outputs. With them the proof closes at depth 1. The 4-word model is sound only
at that depth, because one step accesses each memory at one address, the same in
both designs. That reduction is argued in the model's comment, not checked by a
tool. The full 512-word array gave no result in 600 s (yices at depth 4, and
yices and z3 at depths 2 and 1).

================  =====================  ===========  ==========================
Task              Engine                 Result       Time
================  =====================  ===========  ==========================
mutant            smtbmc yices, depth 1  PASS         23 to 24 s
bad_input         smtbmc yices, step 39  FAIL, line   304 to 445 s
(``A_MEN`` at 0)                         93, lane
                                         sample
================  =====================  ===========  ==========================

The bad input reaches its first failure only 39 steps in, after 16 captured
samples, so its BMC checks step 39 alone (``skip 39``) without the lemmas. It
takes 5 to 8 minutes, so ``tests/proofs/run_proofs.sh`` runs it only with
``PROOFS_SLOW=1``, which ``make signoff`` sets, and prints that it was skipped
otherwise, as in CI. A run of the whole script with ``PROOFS_SLOW=1`` printed::

    proofs: snapshot_enable mutant gave PASS in 24 s
    proofs: snapshot_enable bad_input gave FAIL in 445 s
    ... Assert failed in snapshot_enable_miter: snapshot_enable_miter.sv:93.5-93.57 (_witness_.check_873)
    proofs: finished in 541 s
    PROOFS PASS

Left open
---------

The own proofs now stand in for survivors 10, 14 and 26, each under input
assumptions that are argued, not proved. Survivors 19 and 20 (the
accumulator's saturation) still rest on the argument of mutants-3. The release
run release-2 ran the own proofs of commit 687fd03, before this proof was
added.
