Gilia-ACQ specification
=======================

Gilia-ACQ is the code-phase and Doppler acquisition engine of a TT&C ground-station
baseband receiver. It captures four code periods of complex baseband, then, for
each entry of a pass list, removes a coarse Doppler offset, correlates the
samples against one 1,023-chip code at every code phase with a segmented matched
filter, resolves the residual Doppler with a 16-point FFT across the eight
segments and accumulates three code periods noncoherently. Threshold crossings
and the pass maximum leave on the report chain. The method is the partial
matched filter with FFT of "Fast Recapture and Positioning Algorithm Based on
PMF-FFT Structure" (section 31.1); its receiver-level recapture method is out of
scope.

The block is one clock domain at 100 MHz in IHP SG13G2, implemented flat, and
the receiver chip places four instances in a row on one sample stream. This
document is the specification: every bit and cycle that you can see at the ports
is defined here, and the reference model (``model/gilia_model.py``) follows it.
The port-level contract, with the outcome of every collision, is in
:doc:`interface`.

Signal and units
----------------

The signals are 1,023-chip codes at 3.069 Mcps. The DDC delivers 4-bit
two's-complement I and Q at two samples per chip (6.138 Msps), so one code
period is 2,046 samples and one chip-rate lane (every second sample) holds 1,023
samples per code period.

============================  ==============================  ===========================================
Unit                          Modules                         Function
============================  ==============================  ===========================================
Chains                        ``chain_stage`` x3              Two-cycle pass-through of samples, packets
                                                              and reports; report insertion
Packet decoder                ``packet_decoder``              Framing, addressing, loads, commands, errors
Pass sequencer                ``pass_sequencer``              Capture, replay order, window tags, abort
Snapshot buffer               ``snapshot_buffer``,            Capture of 8,184 samples, replay by lane
                              ``sram_sp_512x64`` x2
Carrier wipe-off              ``carrier_wipeoff``             32-bit NCO, 32-entry table, sign reduction
Matched-filter array          ``matched_filter``,             1,024-position delay line, 1,023-chip code,
                              ``mf_segment`` x8,              eight 128-tap segments, one phase per clock
                              ``adder_tree`` x16
Doppler FFT                   ``doppler_fft``                 16 bins across the segments and magnitude
Noncoherent accumulator       ``noncoherent_accumulator``,    Three code periods per phase and bin
                              ``sram_dp_1024x32`` x6
Detector                      ``detector``                    Crossings, pass maximum, markers, pass end
Report queue                  ``report_queue``                16-word queue with reserve, error merging
Wrappers                      ``clock_gate``,                 Kit cells and macros appear only here
                              ``sram_sp_512x64``,
                              ``sram_dp_1024x32``
============================  ==============================  ===========================================

Normal operation
----------------

A host configures an instance with packets on the configuration chain: the
code, the threshold and up to eight pass-list entries, each with a 32-bit NCO
word and an enable. A start packet then makes the instance capture the next
8,184 valid samples from the sample chain and search them. The pass runs over
every entry that is both loaded and enabled, in ascending entry order. Each
entry is searched at two half-chip offsets: offset 0 replays the even samples
and offset 1 the odd samples. For each offset the instance evaluates all 1,023
code phases, each three times, one phase per clock, and reports every phase
whose largest final sum exceeds the threshold. At the end of the pass it reports
the pass maximum and a pass-end word. A start with reuse searches the stored
snapshot again, for example with another code, without a new capture.

A pass of E searched entries takes 2E x 4,092 search cycles plus the pipeline
latency L. With eight entries, the figure ``offset_cycles`` (search cycles
divided by 16) is 4,092 + L/16.

Chains
------

Each chain enters at the west edge and leaves at the east edge through exactly
two registers: a west register at the input pins and an east register at the
output pins. Every bit of a valid transfer therefore crosses in two cycles.

* Samples: ``sample_out_valid`` repeats ``sample_in_valid`` two cycles later,
  and ``sample_out_data`` repeats ``sample_in_data`` with it.
  ``sample_in_data[7:4]`` is I and ``[3:0]`` is Q.
* Packets: every flit is forwarded unchanged, including flits addressed to this
  instance.
* Reports: a report in the west register is always forwarded. When the west
  register holds no report, the east register takes the instance's own next
  report, if there is one. Upstream reports are never delayed, dropped or
  reordered, and the instance's own reports keep their order.

Clocking and reset
------------------

``clk`` is the only clock (10 ns in mode ``func``, 40 ns during scan shift in
mode ``shift``). ``rst_n`` is synchronous and active low. It is registered at
its pin and then redistributed through one more stage of replicated registers,
so the internal reset follows ``rst_n`` two cycles late, at both edges.

The internal reset clears valids, state machines, counters, loaded flags, entry
enables, the snapshot-valid flag, queue pointers and the pending error. It does
not clear the datapath registers, the code register, the NCO words or the
threshold. Every clock-gated group that holds a register with a reset has the
internal reset in its gate enable, so that the reset acts while the group is
otherwise idle.

Only the chains and the packet decoder run on the free-running clock, because
they carry the neighbours' traffic. Datapath groups load through gates enabled
by their valids. The valids, state and counters of each other unit form one
control group behind a gate of its own, which opens in a cycle where the
group's next state differs from its present state or the internal reset is
asserted. The report queue's control gate opens instead for a start, a read,
an error or a cycle in which the detector holds a window or an end word
(``word_possible``), which keeps the threshold compare off its enable path. The
reset stage's gate opens while ``rst_n`` or a copy differs from the pin
register, so the internal reset still follows ``rst_n`` two cycles late. Each
control gate carries two assertions, checked in every bench run on the RTL: its
gated clock pulses only in a cycle that needs it, and no needed update is lost.
With no pass and no traffic, every gate but those of the chains and the decoder
stays closed.

Number the rising edges of ``clk`` and let ``rst_n`` be sampled low at the
consecutive edges E0 to E1. Then:

* An input transfer on any chain at edges E0+1 to E1+2 is not accepted: it is
  neither forwarded nor acted upon. A transfer at E0 or earlier is handled
  normally, and so is one at E1+3 or later.
* Every chain output is invalid in the cycles after edges E0+2 to E1+3. The
  output in the cycle after E0+1 still carries the transfer accepted at E0.
* A packet that was open at E0+1 is lost. The decoder leaves reset outside any
  packet: it discards payload flits up to the next header and sends one framing
  error for them.
* Reports that were queued, and a pending error, are lost. A pass in progress
  ends without a pass-end report.
* After reset, no item is loaded and no snapshot is valid, so the host must
  load the code, the threshold and the entries, and capture, before a search.

Packets
-------

A packet is a header flit followed by its payload flits on
``config_in_flit[15:0]``, with ``config_in_valid`` high on every flit and
``config_in_last`` high on the last flit. Bit 15 is set in a header and clear in
every payload flit, so a decoder can always find the next header. Flits of one
packet need not be in consecutive cycles.

Header:

=========  ==========================================================
Bits       Field
=========  ==========================================================
15         1 (header)
14:13      target instance
12         broadcast: every instance takes the packet
11:8       command
7:0        argument
=========  ==========================================================

A packet is addressed to this instance when the broadcast bit is set or the
target equals ``instance_id``. Any other packet is skipped silently.

=======  ===============  =======  ===========================================
Command  Name             Payload  Argument and payload
=======  ===============  =======  ===========================================
1        LOAD_CODE        69       Flit f, bit i (0..14) is chip 15f+i; bits
                                   3..14 of flit 68 are ignored
2        LOAD_ENTRY       3        Argument [2:0] is the entry. Flit 0 [14:0]
                                   is NCO word [14:0], flit 1 [14:0] is word
                                   [29:15], flit 2 [1:0] is word [31:30] and
                                   flit 2 [2] the enable
3        LOAD_THRESHOLD   1        Flit 0 [11:0] is the threshold
4        START            0        Argument [0] set: reuse the stored snapshot
5        ABORT            0        None
=======  ===============  =======  ===========================================

Chip 0 is the first chip of the code in time. Unused payload and argument bits
should be zero and are ignored.

Framing and length
^^^^^^^^^^^^^^^^^^

The decoder checks the length of every addressed packet against the table. Let
P be the payload length of the command.

* A flit with ``last`` set before payload flit P-1 (for P = 0, no such case) ends
  the packet short: length error.
* Payload flit P-1 (the header, for P = 0) without ``last`` set: length error,
  and the following payload flits are discarded up to the next header. A START
  or ABORT whose header lacks ``last`` is not acted on and neither starts nor
  stops a pass.
* A header while a packet is open ends that packet short: length error, and the
  new header is decoded normally.
* A payload flit outside any packet (after reset, or after a complete packet):
  framing error, and the payload flits up to the next header are discarded
  without further errors.
* An unknown command: command error, and the packet is skipped.

A skipped packet, one for another instance or with an unknown command, runs to
the next header, so payload flits after its last flit draw no error.

Loads
^^^^^

A load is accepted at its header unless the instance is busy (see `Pass
control`_). An accepted load clears that item's loaded flag at the header and
writes each payload flit through to its registers as it arrives. The loaded flag
is set when the packet completes with the right length. A load that is cut short,
too long or cut by reset leaves the flag clear, and the registers hold whatever
was written. A refused load writes nothing and gives one busy error, and its
length is checked like that of any other packet.

An entry is searched when it is both loaded and enabled. The threshold is 12
bits, and a bin crosses when its final sum is strictly greater.

Pass control
------------

The sequencer is idle, capturing or searching. It is busy from the start that
it accepts until the cycle in which the pass-end report enters the report queue.
That includes the drain, in which the last windows of the pass are still in the
pipeline after the replay has ended.

A START is checked when its flit is decoded. It is refused with one error
report, whose cause bits name every failed condition, when:

* the instance is busy (busy);
* the code or the threshold is not loaded, or no entry is both loaded and
  enabled (not ready);
* reuse is requested and no complete snapshot is stored (no snapshot);
* the report queue has fewer free words, counted before that cycle's removal,
  than the pass's reserve, which is three plus the number of entries to be
  searched (queue).

An accepted start without reuse clears the snapshot-valid flag and begins a
capture; the flag is set when the capture completes. An accepted start with
reuse begins the search at once. Each accepted start gives exactly one pass-end
report.

An ABORT decoded at edge d, two edges after the pins take its flit, discards
the windows judged at d and later, and is accepted if the instance is busy and
the last window of the pass would be judged at d or later. It stops the capture
or the replay, clears every valid in the pipeline, and makes the detector send
the end of the pass: both pass-maximum words, over the windows judged before d,
and a pass-end word with the aborted bit set. An abort during a capture leaves
no valid snapshot. An ABORT at any other time, including while the end of the
pass is being sent, is ignored without a report.

Snapshot
--------

The capture takes the next 8,184 valid samples, s_0 to s_8183, from the west
register of the sample chain, beginning with the first valid sample at
``sample_in`` two or more cycles after the edge that takes the start's flit at
``config_in``. Gaps in ``sample_in_valid`` simply wait.

Even samples form lane 0 and odd samples lane 1: lane sample m of lane 0 is
s_2m and of lane 1 is s_2m+1, for m = 0 to 4,091. Each lane is written into its
own ``sram_sp_512x64``: lane sample m goes to word m div 8, bits
[8(m mod 8)+7 : 8(m mod 8)], in the same I/Q layout as the pins. Word 511 holds
lane samples 4,088 to 4,091 in bits [31:0], and its bits [63:32] are never
replayed. The snapshot is valid once both lanes' last words are written. A
flit that the pins take at or before the edge at which they take the last
captured sample still meets the capture. An ABORT then leaves no snapshot, and a
refused START with reuse also names the snapshot cause. A flit taken one edge
later meets the search.

Search order and windows
------------------------

The search visits the searched entries in ascending order, and for each entry
offset 0 (lane 0) and then offset 1 (lane 1). Each offset replays its lane's
4,092 samples, one per clock, with no gap between offsets or entries.

Replayed sample n (0 to 4,091) of an offset passes through the wipe-off and is
shifted into tap 0 of the delay line. From n = 1,022 onwards the delay line
holds a complete window: tap t holds sample n - t, and the oldest sample
n0 = n - 1,022 sits at tap 1,022. Of the 3,070 complete windows
(n0 = 0 to 3,069), the 3,069 with n0 = 0 to 3,068 count. Window n0 belongs to
round n0 div 1,023 and code phase n0 mod 1,023, so every phase is evaluated
exactly once in each of rounds 0, 1 and 2. The window n0 = 3,069 is not
evaluated.

Code phase follows the usual delay convention. A signal at code phase p carries
chip c((m - p) mod 1,023) in lane sample m, so chip 0 arrives at lane sample p.
Because chip k of the code register sits at tap 1,022 - k, the window with
oldest sample n0 peaks for p = n0 mod 1,023, which is the phase it reports.

Carrier wipe-off
----------------

A 32-bit phase accumulator is cleared at the start of each offset and stepped
by the entry's NCO word W once per replayed sample, so sample n uses phase
phi = n W mod 2^32. Its top five bits i = phi[31:27] address the table

* C[i] = round(15 cos(2 pi i / 32)),
* S[i] = round(15 sin(2 pi i / 32)),

rounded to nearest (no ties occur). The sample is rotated by exp(-j phi):
I' = I C + Q S and Q' = Q C - I S, exactly, as 9-bit signed values. The
rotated products are truncated by an arithmetic shift right of four bits and
only their signs are kept. Truncation toward minus infinity keeps the sign of
the exact sum, so a sign bit is 1 when I' (or Q') is negative and 0 when it is
zero or positive. A zero result counts as positive.

A positive NCO word removes a positive Doppler offset: a signal at
+f_d is brought to f_d - W f_lane / 2^32, where f_lane = 3.069 MHz is the lane
rate. Negative offsets use the two's complement word.

Matched filter
--------------

The delay line holds 1,024 I signs and 1,024 Q signs, newest at tap 0. The code
register holds 1,023 chips, chip k at tap 1,022 - k. Tap 1,023 has no chip and
adds nothing, so its two sign registers, which nothing would read, are not built. A chip bit of 0 means +1 and 1 means -1. A tap contributes +1
when the sample's sign bit equals the chip bit and -1 otherwise.

Segment s holds taps 128s to 128s+127 (segment 7 has 127 active taps). Its I
tree and its Q tree each give a 9-bit signed partial sum in -128..128. All 16
trees together sum 1,024 columns per clock (``COLUMNS`` = 1,024), so one phase
with all 16 bins is evaluated per clock. The value 512, which would take two
clocks per phase, is not built.

Doppler FFT and magnitude
-------------------------

FFT input n (0 to 7) runs from the oldest segment to the newest:
x[n] = I_sum(7 - n) + j Q_sum(7 - n). The twiddles are
T[m] = round(256 cos(2 pi m/16)) + j round(-256 sin(2 pi m/16)), 10-bit signed
per component, so 1.0 is 256 and the other magnitudes are 237, 181 and 98. For
k = 0 to 15, separately for the real and imaginary parts,

  X[k] = floor( sum over n of x[n] T[(n k) mod 16] / 256 ).

Products and sums are exact, and the floor is the only rounding. Each component
lies in -1,289..1,288 and is held in 12 bits.

The magnitude of a bin is (max(\|re\|, \|im\|) + (min(\|re\|, \|im\|) >> 1)) >> 2,
at most 483.

A signal at phase p with residual Doppler +f peaks at phase p and bin
round(f / 1.4985 kHz) mod 16, where 1.4985 kHz = 3.069 MHz / (16 x 128). A
residual of +3 kHz lands in bin 2.

Noncoherent accumulation
------------------------

Each phase has 16 sums of 12 bits, one 192-bit word at address p across the six
``sram_dp_1024x32`` macros: bin b sits in bits [12b+11:12b] and macro i holds
bits [32i+31:32i]. Round 0 writes the magnitudes without reading. Round 1 reads,
adds with saturation at 4,095 and writes back. Round 2 reads, adds with
saturation and passes the 16 final sums to the detector without writing.

A final sum is at most 3 x 483 = 1,449, so the saturation can never be reached.
It is built as specified, and its coverage exclusion cites this bound.

A phase address recurs only every 1,023 windows, so the two ports never read and
write one address in the same cycle. The testbench asserts this.

Detector
--------

Every window carries its tags (entry, offset, round, phase, first window of the
entry, last window of the pass) through the pipeline. At the detector:

* The first window of an entry (offset 0, n0 = 0) queues that entry's marker.
* A round-2 window is judged. Its crossing bin is the bin with the largest final
  sum among those above the threshold, the lowest such bin on a tie. If there is
  one, a crossing report is offered to the queue. So there is at most one
  crossing per phase, offset and entry.
* The pass maximum is the largest final sum over every round-2 window of the
  pass. A later window replaces it only when its sum is strictly greater, and
  within a window the lowest bin wins a tie, so the earliest maximum is kept.
* When the last window of the pass has been judged, the detector queues the two
  pass-maximum words and the pass-end word on the following three cycles.

Reports
-------

Every report word carries ``instance_id`` in bits [31:30] and a kind in bits
[29:27].

====  ============  ==================================================================
Kind  Name          Bits [26:0]
====  ============  ==================================================================
0     CROSSING      [26] offset, [25:16] phase, [15:12] bin, [11:0] final sum
1     MARKER        [26:24] entry, [23:0] zero
2     MAX_POSITION  [26] offset, [25:16] phase, [15:12] bin, [11:0] final sum
3     MAX_ENTRY     [26:24] entry, [23] none (no window was judged), [22:0] zero
4     PASS_END      [26] aborted, [25:14] zero, [13:0] crossings dropped in this pass
5     ERROR         [26:20] causes, [19:8] zero, [7:0] errors merged (saturates at 255)
====  ============  ==================================================================

A crossing takes its entry from the marker before it. When no window was judged,
MAX_POSITION is zero and MAX_ENTRY has the none bit set and entry zero.

Error causes, bit [20 + c]:

===  =========  =====================================================
c    Cause      Meaning
===  =========  =====================================================
0    framing    payload flit outside any packet
1    length     packet shorter or longer than its command
2    busy       load or start while busy
3    not ready  start without code, threshold or an enabled entry
4    snapshot   reuse without a complete snapshot
5    queue      start without room for the pass's reserve
6    command    unknown command
===  =========  =====================================================

Report queue
------------

The queue holds 16 words. A pending-error register stands beside it. Errors
never enter the queue, so an error storm cannot take the room that the pass
needs. Each new error ORs its cause into the pending error. The count adds one
for each cycle in which the decoder finds new errors, however many, and one more
for a refused START. A refused START alone counts one. A load header that cuts
an open packet while the instance is busy therefore counts one, with the length
and busy causes, and a START header that cuts a packet and is refused counts
two. When the pending error is sent, it is cleared, and an error in that same
cycle starts a new pending error.

In a cycle where the report chain's west register holds no report, the east
register takes the pending error if there is one, else the head of the queue.

Markers, the pass-maximum words and the pass-end word are never lost. The
reserve is the number of those words that the current pass has still to queue:
one marker for each searched entry not yet marked, plus three. A crossing is
dropped when the free words in the queue, counted before that cycle's removal,
are not more than the reserve. A start is accepted only when the free words
cover the new pass's reserve, so the reserve can always be met. The pass-end
word counts the crossings dropped in its pass.

Latencies
---------

The block has no stall anywhere, so every latency is fixed. The table counts
rising edges from the edge at which an input is taken at the pins. These are
the values of the RTL and of the reference model, and the testbench checks all
of them through the reports' order and the queue's drops.

===================================================================  ==============
From the edge at which the pins take                                 Edges
===================================================================  ==============
a chain input, to the edge that drives it at the east pins           1
a flit, to its effect (flags, registers, state, errors)              2
a flit that raises an error, to the earliest insertion of the error  3
a START, to the first sample that can be captured                    2
a START with reuse, to the judging of the window completed by        23 + 4,092k + n
replayed sample n of search slot k
the last captured sample, to the judging of that same window         23 + 4,092k + n
an accepted ABORT, to MAX_POSITION, MAX_ENTRY, PASS_END entering     3, 4, 5
the queue
===================================================================  ==============

Search slot k counts the offsets of the pass in order (slot 2e is offset 0 of
the e-th searched entry, slot 2e+1 its offset 1). A marker or a crossing enters
the queue at the edge at which its window is judged, and the end of a pass
enters on the three edges after the last window is judged. A word that enters
the queue at edge q can leave at edge q+1 at the earliest.

The pipeline latency L, from the cycle after the last captured sample to the
pass-end word at ``report_out``, counting both of those cycles, less
16 x 4,092, is 26 cycles, so ``offset_cycles`` is 4,093.6 for eight entries
(workload run of the testbench).

Size
----

The requirements estimate about 31,000 cells. Synthesis of the frozen RTL at
``COLUMNS`` = 1,024 gives 42,065 cells with the eight SRAMs (run release-2,
``reports/1_synth.txt``), 36% more, inside the ceiling of 62,000. The matched
filter takes 18,605 of them, mostly the 16 adder trees that sum 1,024 columns in
one clock, and the FFT 14,582, because each of its 16 bins is an exact sum of
eight constant products with about 1,500 pipeline flops. The rest of the design
takes 8,870 cells in the same report's unit table. The first synthesis of an
earlier RTL (run synth-1) gave 42,086. ``COLUMNS`` stays 1,024, since the
requirements fix one code phase per clock as the design's rate, and 512 would
take two clocks per phase (``offset_cycles`` about 8,200 against at most 4,100).
Nothing is padded and no function is left out to reach the estimate.

Floorplan
---------

Utilization is defined as (synthesized standard-cell area + macro area) / core
area and starts at 56%. Synthesis gives 730,254 um2 of cells (run synth-1) and
the eight macros take 1,885,208 um2, so the core is 4,670,469 um2. At a height
of 1.3 times the width, the core is 1,895.52 um wide and 2,464.56 um tall, and
the die adds a margin of about 7.6 um on each side.

.. code-block:: text

   north  +----------------+------------+----------------+
          | acc 0  (N)     |            | acc 1  (N)     |  385.37
          +----------------+   centre   +----------------+
          |  channel C1: read capture, add and write, acc 0-3  |  200.34
          +----------------+  channel   +----------------+
          | acc 2  (FS)    |  524.54    | acc 3  (FS)    |  385.37
          +----------------+            +----------------+  3.78
          | acc 4  (N)     |            | acc 5  (N)     |  385.37
          +----------------+------------+----------------+
   west   |  main band: delay line, trees, FFT, wipe-off,    |  912.99  east
   pins   |  decoder, sequencer, chain registers             |  pins
          +----------------+  gap       +----------------+
          | snapshot even  |  326.56    | snapshot odd   |  191.34
   south  +----------------+------------+----------------+
            784.48                         784.48

The width is two accumulator macros (2 x 685.49 um) and the centre channel
(524.54 um). The height is the snapshot row (191.34 um), three accumulator rows
(3 x 385.37 um), the gap between rows 2 and 3 (3.78 um), channel C1 (200.34 um)
and the main band, which takes the rest (912.99 um). C1 holds 120 um of rows between two 40 um halos, more than the
55 um that four sixths of the accumulator's logic would need at 50% density,
because its cells sit at the macros' pins. The snapshot macros leave a gap of
326.56 um between them for the south pins.

Every macro is placed in orientation N or FS, so that all devices keep the
standard cells' poly direction. Rows 1 and 2 face each other across C1, rows 2
and 3 turn their top edges to each other, and row 3 faces the main band. The
snapshot macros face north. Each macro has a halo of 40 um, and soft blockages
keep logic out of the mouths of C1, the centre channel and the snapshot gap.

Rows 2 and 3 must not abut. The macro layout draws NWell and Metal4 on its top
boundary and Metal2 0.03 um inside it, so two top edges placed together break
NW.b1 and M2.b in the kit's deck, although sign-off, which treats the SRAMs as
black boxes, passes. The widest rule between those shapes is NW.b1, 1.80 um of
PWell between NWell regions of different nets. The gap is that figure rounded
up to one row (3.78 um), so that row 2 keeps its place on the rows and tracks,
and it is taken from the main band. The Metal5 and TopMetal1 straps cross it.

Every other macro edge faces a channel of at least 40 um or the die edge. The
core margin puts each macro 7.68 um inside the west or east die edge and
7.56 um inside the south or north one. An abutting neighbour's macros stand as
far inside its own edge, so the nearest shapes of two instances are 15.36 um
apart, and any shape of the chip on the die edge is 7.56 um away, both well
over NW.b1.

The 60 chain pins of each side are on Metal3 in the lower half of the main
band, 4.2 um apart from y = 323.82 um, and every east pin has exactly the offset
of its west counterpart. The 21 south pins (clock, reset, instance strap, scan)
are on Metal2 in the snapshot gap.

Clock tree
----------

The targets at the slow corner with derates are an insertion delay of at most
2.7 ns and a skew of at most 0.6 ns over every sink, SRAM clock pins included.
The farthest sinks, in C1 under the outer pins of accumulator rows 1 and 2, are
about 2.9 mm of route from the south pin, which a stock tree with a buffer
every 200 um reaches only at the limit. The trunk is therefore built by script
as a spine of large buffers on upper layers, about every 500 um, up the centre
of the main band and the centre channel, with a branch along C1. The near taps
get added delay so that every register tap arrives at the time of the farthest
one, and the SRAM taps arrive about 0.3 ns ahead of the register mean, within
the skew window, which helps the read paths and the macros' input hold.

Below the taps the tree is built by the same script. A net with more than 8
loads is halved across its longer side until each part holds 8 or fewer, with
a buffer in the middle of each part, so every load of a net sits at the same
depth. Each buffer is the smallest of ``buf_1`` to ``buf_16`` that drives its
estimated load with an edge of about 0.22 ns at the slow corner. Registers,
clock gates and SRAM pins on one net are split behind separate buffers, so each
kind can be delayed on its own. Balancing adds chains of ``buf_1`` cells (about
0.13 ns each) as high in the tree as the sinks below allow. No delay gate and
no dummy load is used in a clock path, because delay gates vary more across
corners than the flat derate assumes and cost power on every edge.

The tree is balanced on the placement estimate, and a few leaves come out of
routing later than that estimate said, mostly long nets below clock gates in
crowded rows (run skew-probe-1). The ECO stage therefore reads the extracted
tree, and upsizes each clock buffer between a register more than 0.15 ns past
the register mean and the spine, through gates and taps, one step at a time,
wherever that brings the late registers in without taking any register below
it more than 0.25 ns ahead of the mean. On release-3's routed database this
took the latest register from 0.239 to 0.135 ns past the mean with 41
buffers. The SRAM taps are then set 0.3 ns ahead of the new mean.

The insertion budget is 1.3 ns for the port and spine, 0.9 ns for gates and
leaves and 0.5 ns of margin.

Power grid
----------

Metal1 rails (0.44 um) feed the rows. Horizontal Metal5 straps, 1.6 um wide at a
37.8 um pitch, cover the whole core and cross the SRAMs' vertical Metal4 supply
pins, to which they connect. Vertical TopMetal1 straps, 3.0 um wide at a
75.6 um pitch, are the block's VDD and VSS pins. TopMetal2 is left to the chip,
whose straps feed the block where they cross the TopMetal1 straps. The static IR
drop is at most 3% of the supply on each rail.

Spare cells
-----------

The block carries spare cells so that a fault found after the base layers are
made can be fixed by changing metal and via layers alone. Such fixes are most
likely in control: the detector's compare and report words, the report queue's
insertion, the packet decoder's fields and the pass sequencer's states. Each is
a few gates and perhaps a register or two, so the spares come as small modules
of that mix, spread over every standard-cell region and denser where the
control units sit.

================= ======================== ===== =========
Cell              Use                      Count Area, um2
================= ======================== ===== =========
``sdfrbpq_1``     register with reset      1     63.50
``slgcp_1``       the register's own gate  1     30.84
``nand2_1``       NAND                     2     14.52
``nor2_1``        NOR                      2     14.52
``a21oi_1``       AND-OR-invert            1     9.07
``o21ai_1``       OR-AND-invert            1     9.07
``xor2_1``        XOR                      1     14.52
``mux2_1``        2:1 multiplexer          1     18.14
``inv_1``         inverter                 2     10.88
``inv_4``         strong inverter          1     10.89
``buf_1``         buffer                   1     7.26
``buf_4``         strong buffer            1     14.52
``tiehi``         reset and enable ties    1     7.26
``tielo``         input ties               4     29.04
Module                                     20    254.03
================= ======================== ===== =========

A fix that needs two registers takes two neighbouring modules. Every module
has its own tie cells, and no tie drives more than seven inputs, so a fix cuts
one branch of one module's tie net and leaves its neighbours alone. Outputs
stay open.

The register needs a clock that works at a fix. On an ungated leaf it would
take every clock edge and break the idle target, and left without a clock, the
fix would add a ninth load to a leaf that the tree script built with eight, on
a wire that was never balanced. The register therefore sits behind the
module's own clock gate, which the tree drives and balances like every other
small gate. The gate's enable is tied low, to be cut in metal at a fix, and its
test enable is ``scan_en``. The spare registers take no clock in functional
mode, shift on the scan chains like every other register and are clocked in
``shift`` mode. A fix that needs a register only moves ties.

The modules are added by ``flow/spares.tcl`` after global placement, at legal
places that are fixed from then on, so legalization moves the logic around
them. The script first places modules so that every register of the detector,
report queue, packet decoder and pass sequencer lies within 80 um of a module's
centre, then covers the rest of the placed cells within 178 um, first on a
lattice of 250 um squares and then wherever a cell is still out of reach. With
the module's own extent of about 15 um from its centre, this leaves room for
legalization within the targets: every control register has a whole module
within 100 um and every standard cell one within 200 um, both measured on the
final database by ``make check-spares``, which counts the control units'
flip-flops as their registers. A cell that global placement leaves over a
macro is counted at the nearest row, where legalization puts it. The module
count follows from the placement: 72 modules in run trial-3, 18,289 um2 or
1.77% of the other standard cells' area, inside the 1 to 2% aimed at.

No repair, resize or ECO stage may touch the spares. Every spare cell but the
clock gate, and every net at a spare's pins, is marked ``dont_touch``. The
clock gate stays free, because the tree script puts its balancing chains in
front of the gate's clock input, and the kit has no other size of it. Repair
cannot move a pin of a ``dont_touch`` cell onto a new net, so the chain and
``scan_en`` reach each spare register through three ordinary ``buf_1`` cells
beside the module (``scan_spare_NN_data``, ``_enable`` and ``_out``), which
repair may size and buffer around like any other scan cell. They are not
spares. The
spares' places are fixed, and the spare check compares every spare's cell and
place on the final database with the placed database. The project's hold-cell
figure does not count spares, and the README gives utilization with and
without them.

Timing budgets
--------------

============================  ==============================================
Path                          Budget
============================  ==============================================
Register to register          10 ns - 0.3 ns uncertainty, 5% derates on cells
                              and nets
SRAM read to capture          7.5 ns access (accumulator) or 6.4 ns
                              (snapshot), with derate, leaves about 1.5 ns:
                              no logic between the macro and its register
Chain inputs and outputs      3.5 ns outside the block each way, from the
                              mean clock arrival; minimum input delay 0 and
                              minimum output delay -0.2 ns
``rst_n``                     5.0 ns outside, registered at the pin
Scan ports in ``shift``       10 ns outside of the 40 ns period
Hold buffers                  under 8% of cell area
Transition on data nets       at most 1.0 ns, a tenth of the period, in both
                              modes
Transition on clock nets      at most 0.5 ns, in both modes
============================  ==============================================

The transition limits stand in both modes' SDC. The cells' own Liberty limit
is 2.5 ns, which lets long nets behind single-drive buffers reach 1.4 ns and
slow the paths through them.

Both ends of every chain are registered at the pins, so the block's own
clock-to-pin and pin-to-register times stay well inside the 3.5 ns that its
abutting neighbour assumes. For hold across the abutment, every chain output
changes at least 0.2 ns plus the hold uncertainty after the mean clock arrival
at the fast corner, so two abutted instances hold with up to 0.2 ns between
their mean clock arrivals.

Test
----

Full scan uses eight chains, balanced to within one flop, from ``scan_in[k]``
to ``scan_out[k]``. Scan flops replace every flop before the power grid, and
the chains are stitched by placement after global placement. ``scan_en`` selects
the scan input of every flop, opens every clock gate through its test enable and
holds the memory enables off, so that a shift neither reads nor writes an SRAM.
Shift runs at 25 MHz in mode ``shift``. In mode ``func``, ``scan_en`` is held low.
