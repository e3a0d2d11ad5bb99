Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and again later from the plan alone. Each row gives
the failing case that was shown, its severity, the change to the plan (or the
reason for none), and the test or run that covers it. Bench runs are named by
their ``+test`` argument.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - The sequencer starts the next entry, and its marker, while the last
       windows of the previous entry are still in the trees, FFT and
       accumulator. Their crossings then follow the wrong marker, the pass end
       overtakes the last crossings, and a threshold load in the drain changes
       comparisons in flight.
     - high
     - Tags (entry, offset, first and last window) travel with every window.
       The detector sends markers, the maximum and the pass end. The block is
       busy until the pass end is queued, and an abort clears the valids in
       flight.
     - ``drain``, ``config``
   * - R2
     - A packet is cut by reset. Its next payload flit is then read as a header
       and may load a threshold in this and every downstream instance.
     - high
     - Only headers have bit 15 set. Payload found where a header is expected
       is discarded up to the next header, with one framing error.
     - ``packet_reset``
   * - R3
     - A reset register inside a clock-gated group keeps its value through a
       synchronous reset while the gate is closed, so the next capture is
       shifted.
     - high
     - Groups with reset registers have the internal reset in their gate
       enable.
     - ``reset``, with reset in mid-capture and a full pass after it;
       RTL assertions on the reset values
   * - R4
     - A chain bit goes from one instance's east register straight into the
       neighbour's west register. At the fast corner hold fails by about
       0.2 ns unless the output delay has a negative minimum.
     - high
     - Minimum input delay 0 and minimum output delay -0.2 ns. The integration
       notes allow 0.2 ns between the instances' clock arrivals.
     - sign-off timing in ``func`` at the fast corner; flat fast-corner timing
       of two abutted instances
   * - R5
     - The farthest sinks in channel C1 are about 2.9 mm of route from the
       south clock pin, so a stock tree reaches about 2.7 ns of insertion with
       derates.
     - high
     - A scripted spine of large buffers on upper layers, with the tree builder
       below its taps.
     - the project's insertion and skew measurement after the tree and after
       routing
   * - R6
     - Five report kinds need three kind bits, and a crossing with its entry
       needs more than 32 bits.
     - medium
     - Every word carries the instance and a kind. Crossings take their entry
       from the preceding marker, and the maximum takes two words.
     - ``drain``: a maximum in entry 7, offset 1, phase 1,022
   * - R7
     - With threshold 0 and a busy report chain the queue fills with crossings,
       and the maximum and pass end meet a full queue.
     - medium
     - The queue reserves room for every word that must not be lost and drops
       crossings first. The pass end counts the dropped crossings.
     - ``queue``
   * - R8
     - The throughput figure with one entry is 4,092 plus the whole latency,
       over the limit, while eight entries meet it.
     - medium
     - ``offset_cycles`` is measured over a full eight-entry pass with
       ``report_in`` idle, and the latency is printed separately.
     - ``workload`` (figures ``offset_cycles`` and ``pipeline_latency``)
   * - R9
     - Tap, chip and segment order were open, so a time-reversed code or
       mirrored bins could pass against a model copied from the RTL.
     - medium
     - Chip 0 is sent first, the newest sample enters tap 0, FFT input 0 is the
       oldest segment, and the expected phase and bin are stated.
     - ``order``: signal built by the generator at a known phase with +3 kHz,
       expecting that phase and bin 2
   * - R10
     - The wipe-off table could not hold 16, and the rotation sign and the sign
       of zero were open.
     - medium
     - C and S are round(15 cos) and round(15 sin), the rotation is by
       exp(-j phase), and zero counts as positive.
     - ``wipeoff``: zero samples at phase 0 and a quarter turn, entries at
       +10 kHz and -10 kHz
   * - R11
     - About 490 memory input pins need hold delay at the slow corner, a third
       of the hold-buffer budget, and more if the macro clocks arrive late.
     - medium
     - The SRAM clock pins arrive about 0.3 ns ahead of the register mean, and
       the hold budget keeps room for the memory inputs.
     - the project's hold-buffer script after hold repair at both corners
   * - R12
     - A start after reset with nothing loaded runs on unreset registers, and a
       wrong-length load cannot be discarded without staging registers.
     - medium
     - Loaded flags and entry enables reset. Loads write through, a bad load
       clears its flag, and a start is refused until every item is loaded.
     - four-state simulation after reset; ``config``
   * - R13
     - During scan shift the memories see random enables and are read and
       written every cycle.
     - low
     - The memory wrappers hold the enables off while ``scan_en`` is high.
     - scan shift simulation through every chain, with the memory enables
       observed
   * - R14
     - Channel C1 at 120 um leaves only 40 um of rows inside the halos, and the
       cell area estimate is low.
     - low
     - C1 is about 200 um and the die is sized from the first synthesis.
     - placement density map of C1; floorplan utilization figure
   * - R15
     - The internal reset lags ``rst_n`` by two cycles, so the chain outputs
       are not invalid in every cycle of reset.
     - low
     - The specification names the closed cycles from ``rst_n``.
     - ``reset``, every port in every cycle around both edges
   * - R16
     - With one code register, each code would need its own capture.
     - low
     - A start may reuse the stored snapshot.
     - ``order``: two codes searched on one capture

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - S1
     - A start with every item loaded but no entry enabled never ends, and an
       entry whose reload was cut short is still searched at a half-written NCO
       word.
     - high
     - Only entries that are both loaded and enabled are searched, and a start
       with none is refused (not ready).
     - ``config``
   * - S2
     - A start with reuse after an aborted capture, or after reset, searches a
       partial or random snapshot.
     - high
     - A snapshot-valid flag, cleared by reset and by a new capture, set when
       both lanes' last words are written. Reuse without it is refused.
     - ``config``
   * - S3
     - Refused packets during a long busy stretch of the report chain create
       more error reports than any queue can hold, so either errors or the
       pass end are lost.
     - high
     - Errors merge into one pending error word with cause bits and a count,
       beside the queue, and a start needs room for its pass's reserve.
     - ``queue`` (error storm)
   * - S4
     - An abort that meets the natural end of a pass could give a second
       pass-end report, and an abort between the two maximum words is open.
     - medium
     - Each accepted start gives exactly one pass end. An abort is ignored when
       idle or when decoded after the edge that judges the last window.
     - ``config``
   * - S5
     - A serial clock spine reaches the main band about 1 ns before channel C1,
       so skew is about 1 ns against the 0.6 ns limit.
     - high
     - Every spine tap gets a target arrival, the farthest register tap's
       time, and delay cells at the near taps meet it; the SRAM taps aim
       earlier. The groups below the taps are balanced to one arrival.
     - the project's insertion and skew measurement (``make check-clock``);
       runs cts-1 and route-1
   * - S6
     - A bench probe after RTL freeze found two decoder cases that the plan
       left open and in which the model and the RTL disagreed. A START or
       ABORT whose header lacks ``last`` started or stopped a pass in the
       model. A load header that cuts an open packet while the block is busy
       counted two errors in the model and one in the RTL.
     - medium
     - The plan now states the RTL's behaviour. A START or ABORT without
       ``last`` gives only a length error. The error count adds one for each
       cycle in which the decoder finds new errors and one for a refused
       START. The model follows the plan.
     - ``config``: a START without ``last`` while idle and an ABORT without
       ``last`` in a search for the first case, loads cut by a load header
       and by a START header in a search for the second

Closure review
--------------

These findings came from reading the second full pass (final-2, signoff-2)
and its records.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - C1
     - The middle and south accumulator rows abut top edge to top edge. With
       the macros' layouts in the GDS, the kit's deck marks 2,070 M2.b and
       8 NW.b1 faults along the abutment, which sign-off's black boxes hide.
     - high
     - The rows stand 3.78 um apart (NW.b1's 1.80 um rounded up to a row),
       taken from the main band. Every other macro edge faces a channel or
       stands 7.56 um or more inside the die edge.
     - runs route-3, signoff-3 and release-1, and the kit's deck along the
       SRAMs (``make check-macro-edges``)
   * - C2
     - The mutants check catches 25 of 30, one short of the bar.
     - medium
     - The command leaves the five survivors undecided at fixed CPU limits.
       No legal input separates them, so no test was added. Own k-induction
       proofs show survivors 14 and 26 equivalent, and the pending row starts
       with ``tool:``. On the RTL with the control gates the command draws a
       new set and passes it, so the row was removed. The own proofs still
       run for the line-gate, code-write and snapshot-enable mutants.
     - runs mutants-3 and release-3, ``tests/proofs/run_proofs.sh``
   * - C3
     - The timing views carry only the latest clock-to-output delay, 16 to
       59 ps later than the block's earliest, which a neighbour's hold check
       reads.
     - medium
     - Each corner has a late and an early view, both with the shift mode's
       ``scan_en`` arcs, and the model check compares both.
     - ``make check-models`` and its bad inputs in ``make check-faults``
   * - C4
     - Neither SDC sets a transition limit, and the worst setup path runs
       through single-drive buffers at up to 1.41 ns.
     - medium
     - Both modes limit transitions to 1.0 ns on data and 0.5 ns on the
       clock network, and sign-off holds the data limit.
     - runs route-3, final-3, signoff-3 and release-1 (``electrical``)
   * - C5
     - The ECO's incremental routes leave spine nets open with no router
       violation, so the last repair stage has work to do.
     - medium
     - A reproduction shows the router reworking untouched spine nets, more
       often with their non-default rule. The ECO takes the rule off, and the
       repair stage stays.
     - run spine-cut-1, runs final-3 and release-1 (``parasitics``)

Power review
------------

These findings came from the power breakdown of release 1.0.1 (power-1). Each
cites the line of that run that shows it.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - P1
     - In ``idle`` the block draws 5.3 mW with no pass, 3.8 mW of it in the
       clock network, because 124 registers (the valids, state, pointers and
       counters of every unit, and the reset stage) take every clock edge.
     - medium
     - Each unit's control registers sit behind one gate, opened when their
       next state differs or reset is asserted. The report queue's gate opens
       on a start, a possible word, a read or an error, which keeps the
       threshold compare off its enable path. The reset stage's gate opens
       while ``rst_n`` or a copy differs from the pin register. Assertions on
       each gated clock check both directions.
     - every bench run on the RTL, runs power-2 and release-3
   * - P2
     - The adder trees switch 7.8 mW in every fill cycle for counts that are
       never loaded, because the delay line shifts while the count gates are
       closed.
     - low
     - The leaves are held at zero while the count gate is closed, and
       assertion ``leaves_rest`` checks it.
     - every bench run on the RTL, run release-3
   * - P3
     - The clock network takes 17.8 mW and the registers' clock pins 14.2 mW
       of the 89.2 mW workload. The tree holds 2,186 ``buf_8`` clock
       buffers, 207 delay cells and 724 dummy loads, and delay cells vary more
       than the flat derate assumes.
     - medium
     - The script builds the tree below the taps itself, with the smallest
       buffer for each part of eight loads and ``buf_1`` chains for balance.
       No delay gate or dummy load is used in a clock path.
     - runs power-2 and release-3 (``clocks``, ``slack``, ``make check-clock``,
       ``make check-hold``)
   * - P4
     - The SRAM clock pins toggle in every idle and capture cycle
       (0.606 mW of the SRAM class).
     - low
     - None. A gate in front of each macro clock would move the SRAMs' 0.3 ns
       clock lead behind a gate delay for a gain of about 0.4 mW over a real
       pass.
     - run power-1
   * - P5
     - The delay line's taps (13.5 mW) and the SRAMs (30.0 mW) are the largest
       lines left.
     - low
     - None. The taps shift once per replayed sample as the filter needs, and
       the SRAMs are read only in rounds 1 and 2 and written only in rounds 0
       and 1, so no access is spare.
     - run power-1

Release 1.1 review
------------------

These findings came from a review of release 1.1 (release-3) and its records.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - F1
     - Skew is 0.598 ns against 0.6 ns, from accumulator SRAM 4's clock pin
       (0.3 ns ahead by design) to the snapshot's ``held_word`` registers. A
       fix in metal adds wire to a leaf, so 2 ps is not enough.
     - medium
     - The tree is balanced on the placement estimate, and a few leaves below
       clock gates come out of routing up to 0.2 ns later (run skew-probe-1,
       whose rule of ``buf_16`` on every long tree net was taken back). The
       ECO stage now upsizes the clock buffers above registers more than
       0.15 ns past the register mean, on the extracted tree, before it sets
       the SRAM taps.
     - run trial-3 (``make check-clock``, sign-off ``clocks``)
   * - F2
     - Mutant survivors 11 (the odd snapshot memory's ``A_MEN`` stuck at 1)
       and 109 (the sequencer's replay gate enable stuck at 1) change only
       power, so no bench run fails on them. No assertion covered either, and
       a gate assertion seen failing once shows nothing if it is later
       weakened or lost.
     - medium
     - Assertions ``odd_memory_idle`` (with ``even_memory_idle``) in the
       snapshot buffer and ``replay_gate_open`` in the sequencer fail the
       bench on each. Both stay survivors of the mutants check, because the
       command's mutant runs leave the assertions out. Each is planted as a
       ``[[fault]]`` of the sign-off configuration, with the four stuck gates
       of gate-probe-1, so the ``faults`` check shows at every sign-off that
       the bench fails on it.
     - the ``faults`` check in every sign-off run, the release included;
       run fault-probe-1
   * - F3
     - Release-3 was built across three commits, the clone pulled twice while
       stages waited.
     - low
     - A candidate build (trial-3) is fixed until it passes sign-off, its
       moved figures are recorded with ``--record --only`` and its views
       committed, and the release is built from that commit in a fresh clone
       with an empty build folder, in one pass.
     - run trial-3; the release run
   * - E1
     - A spare flop has no clock that works at a fix. On an ungated leaf it
       takes the clock every cycle and breaks the idle target, and left
       unclocked, the fix must add a ninth load to a leaf built with eight, on
       a wire that was never balanced.
     - high
     - Each module's flop sits behind the module's own clock gate, which the
       tree drives and balances like every other gate. The gate's enable is
       tied low and its test enable is ``scan_en``, so the flop shifts on the
       chains and takes no clock in idle, and a fix only moves a tie.
     - the ``idle`` run with spare flops counted (``make power``,
       ``make check-power-spares``); run eco-probe-1 (skew, insertion and the
       largest clock fanout after a spare flop is wired)
   * - E2
     - A probe of two inverters in series keeps the function, so it passes the
       frozen check with ``logic`` kept and ``equiv`` against the old
       synthesis. A real fix changes function and fails both.
     - high
     - The probe is a small functional change from an RTL patch that needs a
       spare flop and two spare gates. Its frozen check keeps base layers,
       placement, pins and outline but not logic, and ``equiv`` compares with
       the patched RTL's synthesis.
     - run eco-probe-1, with the frozen check failing on a copy with one cell
       moved
   * - E3
     - The power script stops on any register or gate whose name it cannot
       place, and its idle check reads clock-gate pulses, so a spare flop on
       an ungated leaf could never fail it.
     - high
     - Spares get a unit of their own, and every power run counts the clock
       edges at each spare flop's clock pin and fails on any.
     - ``make check-power-spares``, failing on a copy with a spare flop on an
       ungated leaf; ``make power`` on trial-3 (run power-3)
   * - E4
     - An RTL assertion shown to fire once cannot close survivors 11 and 109,
       since the command's mutant runs leave the assertions out, and nothing
       fails later if an assertion is weakened or lost.
     - medium
     - Each fault is planted as a ``[[fault]]`` whose bench must fail, with
       gate-probe-1's stuck gates, and 11 and 109 stay listed as survivors
       (F2).
     - the ``faults`` check in every sign-off run, the release included;
       run fault-probe-1
   * - E5
     - A release run in one pass compares its figures with ``runs/signoff.csv``
       within 2% and the views exactly, and cannot record. Spares and the tree
       change move area, power and clock arcs, so a release built before
       recording stops.
     - medium
     - The candidate's moved figures are recorded with ``--record --only`` and
       its views committed before the release builds that commit (F3).
     - run trial-3
