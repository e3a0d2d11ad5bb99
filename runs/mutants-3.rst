mutants-3: survivors, proof limits and own proofs
==================================================

``signoff run signoff/gilia_acq.toml --only mutants -j 4`` on the frozen RTL and
the eight bench runs, with ``patience = 4`` (run1, 464 s for the check, 7 min
45 s in all). A second run gave the same draw and verdicts, and a third run with
``patience = 12`` and ``-j 3`` gave them too (609 s)::

    OPEN  mutants      1 of 2 items passed, 464 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
            note: survivor 10 (all): rtl/sram_sp_512x64.sv:18: u_snapshot.u_odd.memory_enable stuck at 1 at pin A_MEN of u_snapshot.u_odd.u_macro
            note: survivor 14 (all): rtl/clock_gate.sv:11: u_matched_filter.segment_array[7].u_segment.shift_q stuck at 1 at pin GATE of u_matched_filter.segment_array[7].u_segment.u_line_gate.u_cell
            note: survivor 19 (all): rtl/noncoherent_accumulator.sv:101: 'total[bin] > 13'd4095' stuck at 0 as the condition of '(total[bin] > 13'd4095) ? 12'd4095 : 12'(total[bin])', in the logic of u_accumulator.sum_word
            note: survivor 20 (all): rtl/noncoherent_accumulator.sv:101: bit 7 of a constant inverted in 'total[bin] > 13'd4095', in the logic of u_accumulator.sum_word (Yosys's $gt, pin B, bit 7 of 12)
            note: survivor 26 (all): rtl/mf_segment.sv:51: u_matched_filter.segment_array[7].u_segment.code_write_q stuck at 1
            note: survivor 107 (control): rtl/pass_sequencer.sv:176: u_sequencer.replay_gate_enable stuck at 1

The control draw passes with 19 of 20. The survivor that earlier records called
the code-bus write strobe is the registered strobe ``code_write_q`` of segment
7, which enables that segment's code group gates.

Verdicts
--------

For each survivor the command runs an equivalence proof of the whole design
(``yosys-abc ... &lcorr; &scl; &scorr; &put; dprove`` under ``prlimit
--cpu=20``) and then its analysis of idle memory pins and clock gates
(``pdr`` on a second model under ``prlimit --cpu=14``). For all six survivors
both logs (``mutants/proofs/proofN.log`` and ``spreadN.log``) are empty: each
was killed at its CPU limit. None was disproved, and none was left out, so
every survivor is undecided. The report does not say so beyond the
``survived`` verdict in ``mutants.csv``.

The CPU limits are the same at ``patience = 12`` as at 4 (the ``.cmd`` files
beside the logs), so patience, which multiplies the tools' wall-clock
time-outs, gives these proofs no more time. ``patience`` stays at 4, and CI's
time does not change. The same models, copied during the second run and run
by hand with 900 s of CPU each, show how far the proofs are from the limits:

======  ==============================================  ===================================
Mutant  Equivalence proof                               Idle-pin and clock-gate analysis
======  ==============================================  ===================================
10      "Output 0 ... was asserted in frame 0", 514 s   no result after 900 s
14      "Output 0 ... was asserted in frame 0", 524 s   no result after 900 s
19      no result after 900 s                           "asserted in frame 1139", 20 s
20      no result after 900 s                           "asserted in frame 1131", 34 s
26      "Output 0 ... was asserted in frame 0", 513 s   no result after 900 s
107     "Output 0 ... was asserted in frame 0", 477 s   "asserted in frame 89", 8 s
======  ==============================================  ===================================

A difference in frame 0 is one at a pin of a cut-out macro or clock gate,
which the second analysis is there to judge. Mutant 107 is in the control
draw, which passes; its analysis took 8 s here, yet its log is empty in all
three runs.

The counterexamples for 19 and 20 are 1,139 and 1,131 cycles long. A legal
input sequence needs more than 10,000 cycles (8,184 captured samples, then
2,046 replayed ones) before the accumulator first reads a sum, so they rest on the cut-out accumulator
macros' read data, which the analysis leaves free.

Why no test was added
---------------------

No legal input separates any survivor, so the bench and the cases are
unchanged.

* 19 and 20: a magnitude is at most (1,288 + 644) / 4 = 483, so three of them
  stay at or below 1,449, and neither 4,095 nor 3,967 (bit 7 inverted) is
  reached. Round 0 writes every phase of an offset before round 1 reads it,
  and an abort or reset ends the offset.
* 14: the replay is continuous from an offset's first sample to the end of the
  pass, and the first counted window follows 1,022 samples, so the 127 taps of
  segment 7 are refilled before any window is summed. The extra shifts of
  idle cycles never reach a sum, and segment 7's oldest signs have no load.
* 26: the bus registers change only with a write, which the original also
  performs one cycle later. The one exception is a reset in the cycle of a
  code write, which the mutant completes. That write falls in a code load cut
  by reset, whose loaded flag the reset clears, and a START needs a complete
  reload, which rewrites every group.
* 10: the odd memory only gains idle reads. Its read register samples the
  memory in the cycle after its own read, at the same address in both
  designs.

Own proofs
----------

``tests/proofs/run_proofs.sh`` makes the mutated copies of
``rtl/mf_segment.sv`` with ``sed``, checks that each differs from the RTL in one
line besides the module name, and runs SymbiYosys with ``multiclock on``, the
kit clock gate as a latch model and every flip-flop starting at zero. Each run
has ``timeout 900`` around it and sby's own ``timeout 600``. A time-out, an
error or an undecided proof fails the script. The last run of the whole
script took 68 s (58 s the run before) and ended with ``PROOFS PASS``::

    proofs: code_write_flush gave PASS in 1 s
    proofs: code_write mutant gave PASS in 13 s
    proofs: code_write bad_input gave FAIL in 10 s
    ... Assert failed in code_write_miter: code_write_miter.sv:76.5-76.45 (_witness_.check_1325)
    proofs: line_gate mutant gave PASS in 8 s
    proofs: line_gate bad_input gave FAIL in 35 s
    ... Assert failed in line_gate_miter: line_gate_miter.sv:110.5-110.74 (_witness_.check_1394)
    proofs: finished in 68 s
    PROOFS PASS

``code_write_flush`` runs the packet decoder under a model of the sequencer's
busy flag, in which only a START makes the block busy and an abort flushes
only while busy. It proves with ``abc pdr`` that a code write never meets a
flush.

``code_write`` proves that segment 7 and mutant 26 give the same sums and
shift outputs in every cycle. It assumes that no code write meets a flush or a
reset. The flush half is what ``code_write_flush`` proves. The reset half is
argued in "Why no test was added", not proved, and it is needed. Without it
the lemma below fails at step 1 and the sums differ at step 9, because a
write cut by reset leaves new bus data that only the mutant stores.

The PDR run of the same miter had no verdict in 20 minutes. Two lemmas, both
asserted and proved, make the equality inductive. Every register of the two
copies is equal, and while no write is pending the code group that the bus
registers address already holds the bus chips. The mutant rewrites that group
on every clock, so the second lemma is what keeps the codes equal. Without it
induction fails on the code equality. With both, k-induction with ``smtbmc
yices`` at depth 4 passes. The bad input, the same enable stuck at 0, first
breaks the code equality at step 3 and then the sums at step 7, which the
script requires.

``line_gate`` proves that segment 7 and mutant 14 give the same sums. It
assumes that a window is valid only with a sample that follows at least 128
samples on consecutive clocks since the last reset or flush, which follows
from the replay timing in "Why no test was added". The miter marks those
samples. The lemmas say that mark 0 equals ``shift_q``, the marks fill from
mark 0 upwards, tap k of both lines is equal while mark k + 1 is set, a window
in flight has every mark set, and a counted window sees equal taps. The
controls, codes and counts of both copies are equal as well. k-induction at
depth 4 passes. The bad input, the line gate enable stuck at 0, breaks the tap
lemma at step 3. Its sums differ only after 128 samples, far beyond the 20
steps of that run. The miter without lemmas showed that difference earlier
in ``abc bmc3`` ("Output 0 ... was asserted in frame 263", 487 s), and the
script does not repeat it.

Both proofs remove the segments' own reset check (``reset_values``) with
``chformal -remove``. It looks back to the clock edge before the induction
window, which a free clock can place outside it, and the equality of the
outputs does not rest on it. Removing an assertion only takes away what
induction may assume. No logic is cut or black-boxed.

What remains argued rather than proved is the reset half of the code write
assumption, the window assumption of ``line_gate`` and the busy model of
``code_write_flush``. All three proofs also start from all-zero registers.
The codes and taps have no reset, so a power-up state is covered only by the
argument that a START needs a complete code load and a full line.

Before and after
----------------

=====================  ==============  ==============
Draw                   Before          After
=====================  ==============  ==============
main (26 needed)       25 of 30        25 of 30
control (14 needed)    19 of 20        19 of 20
=====================  ==============  ==============

The command's verdicts do not change, since its own proofs are still cut at
the same CPU limits. Mutants 14 and 26 now have own proofs that stand in for
them. The item stays in ``signoff/pending`` as a fault of the command. Mutant
10 has no own proof, and 19 and 20 rest on the argument above. The bench,
coverage and every other check were not run, since neither the bench nor the
cases changed.
