bench-1: RTL bench and mutants
==============================

``signoff run signoff/gilia_acq.toml --only lock,design,bench`` on the first
full RTL, and then ``--only mutants,coverage`` on the same RTL.

The first bench run found one RTL fault before the first commit. Round 0 of the
noncoherent accumulator did not write, so rounds 1 and 2 read old sums. Every
run that judged a window failed on its first crossing. The accumulator now
writes in rounds 0 and 1 and adds zero in round 0.

After the fix::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        11 of 11 items passed, 28 s
    figures: bench_offset_cycles=4093.6 bench_pipeline_latency=26

    PASS  coverage     3 of 3 items passed, 52 s
    FAIL  mutants      1 of 2 items passed, 510 s
            fail all: 83.333 % (at least 85), 25 of 30 caught

The control draw passed. Of the 30 drawn over all modules, five survive:

=========================================================  =======================================
Survivor                                                   Why no bench input separates it
=========================================================  =======================================
Saturation condition of the accumulator stuck at 0         three magnitudes stay below 1,449
Constant bit 7 of the saturation compare inverted          the same bound
Segment 7 delay-line gate enable stuck at 1                the line only shifts with a valid sample
                                                           inside an offset, and every offset refills it
Segment 7 code-bus write strobe stuck at 1                 the bus holds the last written group and
                                                           chips, so rewriting them changes nothing
Odd snapshot memory enable stuck at 1                      it adds idle reads only, and the read
                                                           register samples the memory only after its
                                                           own read
=========================================================  =======================================

The item stands in ``signoff/pending`` with this reason. The control draw
passes with 17 of 20, but its three survivors are gaps in the bench that no
run has answered yet: the decoder's reset of its registered length-error event
(a reset that lands in the cycle after a wrong-length flit), the write enable of
an NCO word's upper part stuck on, and the replay gate enable stuck on. Not run here: gate-level
simulation, equivalence and every layout check.
