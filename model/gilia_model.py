#!/usr/bin/env python3
"""Gilia-ACQ reference model"""

import math
import sys
from collections import deque

import numpy as np

# Latencies that the specification leaves to the RTL, in clock edges. Only the sums with REPLAY_TO_JUDGE can be
# seen at the pins (23 in both cases for the RTL), so the split between them is a choice.
# START flit edge at the pins to the replay edge of the first sample (reuse)
REUSE_START_TO_REPLAY = 6
# Pin edge of the last captured sample to the replay edge of the first sample
CAPTURE_END_TO_REPLAY = 6
# Replay edge of a sample to the detector edge of the window that it completes
REPLAY_TO_JUDGE = 17

# Sizes
CODE_CHIPS = 1023
LANE_SAMPLES = 4092
SNAPSHOT_SAMPLES = 2 * LANE_SAMPLES
COMPLETE_WINDOWS = LANE_SAMPLES - CODE_CHIPS + 1
LAST_COUNTED_WINDOW = 3 * CODE_CHIPS - 1
SEGMENTS = 8
SEGMENT_TAPS = 128
BINS = 16
ENTRIES = 8
QUEUE_WORDS = 16
SUM_LIMIT = 4095
DROP_LIMIT = (1 << 14) - 1
ERROR_COUNT_LIMIT = 255

# Report kinds
CROSSING, MARKER, MAX_POSITION, MAX_ENTRY, PASS_END, ERROR = range(6)
KIND_NAMES = ["CROSSING", "MARKER", "MAX_POSITION", "MAX_ENTRY", "PASS_END", "ERROR"]

# Error causes, bit 20 + c of an ERROR word
FRAMING, LENGTH, BUSY, NOT_READY, NO_SNAPSHOT, QUEUE, COMMAND = (1 << c for c in range(7))
CAUSE_NAMES = ["framing", "length", "busy", "not ready", "snapshot", "queue", "command"]

# Commands and payload lengths
LOAD_CODE, LOAD_ENTRY, LOAD_THRESHOLD, START, ABORT = 1, 2, 3, 4, 5
PAYLOAD = {LOAD_CODE: 69, LOAD_ENTRY: 3, LOAD_THRESHOLD: 1, START: 0, ABORT: 0}


def _round_half_up(value):
    return int(math.floor(value + 0.5))


COS_TABLE = np.array([_round_half_up(15 * math.cos(2 * math.pi * i / 32)) for i in range(32)], dtype=np.int64)
SIN_TABLE = np.array([_round_half_up(15 * math.sin(2 * math.pi * i / 32)) for i in range(32)], dtype=np.int64)
TWIDDLE_RE = np.array([_round_half_up(256 * math.cos(2 * math.pi * m / 16)) for m in range(16)], dtype=np.int64)
TWIDDLE_IM = np.array([_round_half_up(-256 * math.sin(2 * math.pi * m / 16)) for m in range(16)], dtype=np.int64)


# Datapath, one offset at a time

def split_sample(data):
    data = np.asarray(data, dtype=np.int64)
    in_phase = ((data >> 4) & 15 ^ 8) - 8
    quadrature = ((data & 15) ^ 8) - 8
    return in_phase, quadrature


def wipeoff_signs(lane, nco_word):
    """Sign bits (1 = negative) of the rotated I and Q of each replayed sample."""
    n = np.arange(len(lane), dtype=np.uint64)
    phase = (n * np.uint64(nco_word)) & np.uint64(0xFFFFFFFF)
    index = (phase >> np.uint64(27)).astype(np.int64)
    in_phase, quadrature = split_sample(lane)
    cos, sin = COS_TABLE[index], SIN_TABLE[index]
    rotated_i = in_phase * cos + quadrature * sin
    rotated_q = quadrature * cos - in_phase * sin
    return (rotated_i < 0).astype(np.int64), (rotated_q < 0).astype(np.int64)


def segment_chip_range(segment):
    """Chips k (inclusive range) that sit in the taps of one segment."""
    high = CODE_CHIPS - 1 - SEGMENT_TAPS * segment
    return max(0, high - SEGMENT_TAPS + 1), high


def segment_sums(signs, code):
    """Partial sums [window n0, segment] for the complete windows n0 = 0..3069."""
    # Window n0 compares lane sample n0 + k with chip k.
    samples = 1 - 2 * np.asarray(signs, dtype=np.int64)
    chips = 1 - 2 * np.asarray(code, dtype=np.int64)
    sums = np.empty((COMPLETE_WINDOWS, SEGMENTS), dtype=np.int64)
    for segment in range(SEGMENTS):
        low, high = segment_chip_range(segment)
        sums[:, segment] = np.correlate(samples[low:], chips[low:high + 1], "valid")[:COMPLETE_WINDOWS]
    return sums


def bin_magnitudes(i_sums, q_sums):
    """Magnitudes [window, bin] of the 16-point FFT across the segments."""
    # FFT input n is segment 7 - n, the oldest first
    x_re = i_sums[:, ::-1]
    x_im = q_sums[:, ::-1]
    index = np.outer(np.arange(SEGMENTS), np.arange(BINS)) % BINS
    t_re, t_im = TWIDDLE_RE[index], TWIDDLE_IM[index]
    re = (x_re @ t_re - x_im @ t_im) // 256
    im = (x_re @ t_im + x_im @ t_re) // 256
    a, b = np.abs(re), np.abs(im)
    return (np.maximum(a, b) + (np.minimum(a, b) >> 1)) >> 2


def offset_final_sums(lane, nco_word, code):
    """Final sums [phase, bin] of one offset after three rounds."""
    sign_i, sign_q = wipeoff_signs(lane, nco_word)
    magnitudes = bin_magnitudes(segment_sums(sign_i, code), segment_sums(sign_q, code))
    rounds = [magnitudes[r * CODE_CHIPS:(r + 1) * CODE_CHIPS] for r in range(3)]
    return np.minimum(np.minimum(rounds[0] + rounds[1], SUM_LIMIT) + rounds[2], SUM_LIMIT)


def judge_offset(final):
    """Per phase, the largest bin (lowest on a tie) and its sum."""
    best = np.argmax(final, axis=1)
    return best, final[np.arange(CODE_CHIPS), best]


def direct_window(lane, nco_word, code, n0):
    """One window evaluated literally from the rules, for self-tests."""
    n = n0 + CODE_CHIPS - 1
    partial = []
    for component in range(2):
        sums = []
        for segment in range(SEGMENTS):
            total = 0
            for tap in range(SEGMENT_TAPS * segment, SEGMENT_TAPS * (segment + 1)):
                if tap > CODE_CHIPS - 1:
                    continue
                m = n - tap
                phase = (m * nco_word) % (1 << 32)
                index = phase >> 27
                data = int(lane[m])
                i = ((data >> 4) & 15) - (16 if data & 0x80 else 0)
                q = (data & 15) - (16 if data & 0x8 else 0)
                rotated = (i * int(COS_TABLE[index]) + q * int(SIN_TABLE[index]),
                           q * int(COS_TABLE[index]) - i * int(SIN_TABLE[index]))
                sign = 1 if (rotated[component] >> 4) < 0 else 0
                chip = int(code[CODE_CHIPS - 1 - tap])
                total += 1 if sign == chip else -1
            sums.append(total)
        partial.append(sums)
    magnitudes = []
    for k in range(BINS):
        re = im = 0
        for x in range(SEGMENTS):
            xr, xi = partial[0][7 - x], partial[1][7 - x]
            tr, ti = int(TWIDDLE_RE[(x * k) % 16]), int(TWIDDLE_IM[(x * k) % 16])
            re += xr * tr - xi * ti
            im += xr * ti + xi * tr
        re, im = abs(re // 256), abs(im // 256)
        magnitudes.append((max(re, im) + (min(re, im) >> 1)) >> 2)
    return magnitudes


# Report words

def report_word(instance_id, kind, body):
    return ((instance_id & 3) << 30) | (kind << 27) | (body & 0x7FFFFFF)


def position_body(offset, phase, bin_index, total):
    return (offset << 26) | (phase << 16) | (bin_index << 12) | total


def describe(word):
    kind = (word >> 27) & 7
    name = KIND_NAMES[kind] if kind < len(KIND_NAMES) else f"kind{kind}"
    text = f"{word:08x} id {word >> 30} {name}"
    if kind in (CROSSING, MAX_POSITION):
        text += f" offset {(word >> 26) & 1} phase {(word >> 16) & 1023} bin {(word >> 12) & 15} sum {word & 4095}"
    elif kind in (MARKER, MAX_ENTRY):
        text += f" entry {(word >> 24) & 7}" + (" none" if kind == MAX_ENTRY and word >> 23 & 1 else "")
    elif kind == PASS_END:
        text += (" aborted" if word >> 26 & 1 else "") + f" dropped {word & 0x3FFF}"
    elif kind == ERROR:
        causes = [CAUSE_NAMES[c] for c in range(7) if word >> (20 + c) & 1]
        text += f" {'+'.join(causes)} count {word & 255}"
    return text


# Control

OUTSIDE, OPEN, DISCARD, SKIP = range(4)


class Pass:
    """One accepted start, from its capture or replay to its pass-end word."""

    def __init__(self, entries, reuse, start_edge, refused):
        self.entries = entries
        self.reuse = reuse
        self.start_edge = start_edge
        self.refused = refused
        self.threshold = 0
        self.capturing = not reuse and not refused
        self.captured = []
        self.capture_end = None
        self.replay_start = None
        self.last_judge = None
        self.results = None
        self.marked = 0
        self.best = None
        self.dropped = 0
        self.abort_edge = None
        self.end_edge = None
        self.reset_edge = None


class Model:
    """One instance, clocked edge by edge from its pins."""

    def __init__(self, instance_id):
        self.instance_id = instance_id
        self.code = np.zeros(CODE_CHIPS, dtype=np.int64)
        self.nco = [0] * ENTRIES
        self.threshold = 0
        self.snapshot = np.zeros(SNAPSHOT_SAMPLES, dtype=np.int64)
        self.passes = []
        self.own = []
        self.reset()

    def reset(self):
        self.sample_west = None
        self.flit_west = None
        self.flit_decode = None
        self.report_west = False
        self.mode = OUTSIDE
        self.command = 0
        self.argument = 0
        self.size = 0
        self.count = 0
        self.accepted = False
        self.code_loaded = False
        self.threshold_loaded = False
        self.entry_loaded = [False] * ENTRIES
        self.enable = [False] * ENTRIES
        self.snapshot_valid = False
        self.busy = False
        self.active = None
        self.queue = deque()
        self.pending = None

    def word(self, kind, body):
        return report_word(self.instance_id, kind, body)

    # Decoder

    def error(self, cause):
        # The decoder's errors of one flit count one together, whatever their causes, and a refused START counts
        # one more of its own.
        self.new_causes |= cause
        self.decoder_error = True

    def searched_entries(self):
        return [e for e in range(ENTRIES) if self.entry_loaded[e] and self.enable[e]]

    def header(self, flit, last, edge, busy, queue_count):
        if self.mode == OPEN:
            self.error(LENGTH)
        target, broadcast = (flit >> 13) & 3, (flit >> 12) & 1
        command, argument = (flit >> 8) & 15, flit & 0xFF
        # Skipped packets lose their payload up to the next header without a framing error.
        if not broadcast and target != self.instance_id:
            self.mode = SKIP
            return
        if command not in PAYLOAD:
            self.error(COMMAND)
            self.mode = SKIP
            return
        # The length of every addressed packet with a known command is checked, accepted or not. A START or ABORT
        # acts at its header only when the header carries last, and then even if the packet turns out too long.
        self.command, self.argument, self.size, self.count = command, argument, PAYLOAD[command], 0
        if command in (LOAD_CODE, LOAD_ENTRY, LOAD_THRESHOLD):
            self.accepted = not busy
            if not self.accepted:
                self.error(BUSY)
            elif command == LOAD_CODE:
                self.code_loaded = False
            elif command == LOAD_THRESHOLD:
                self.threshold_loaded = False
            else:
                self.entry_loaded[argument & 7] = False
        elif command == START and last:
            self.start(argument & 1, edge, busy, queue_count)
        elif command == ABORT and last:
            self.abort(edge, busy)
        if self.size == 0:
            if not last:
                self.error(LENGTH)
            self.mode = OUTSIDE if last else DISCARD
        elif last:
            self.error(LENGTH)
            self.mode = OUTSIDE
        else:
            self.mode = OPEN

    def payload(self, flit, last):
        if self.mode == OUTSIDE:
            self.error(FRAMING)
            self.mode = DISCARD
            return
        if self.mode != OPEN:
            return
        if self.accepted:
            self.write(self.count, flit)
        if self.count == self.size - 1:
            if last:
                if self.accepted:
                    self.complete()
                self.mode = OUTSIDE
            else:
                self.error(LENGTH)
                self.mode = DISCARD
        elif last:
            self.error(LENGTH)
            self.mode = OUTSIDE
        self.count += 1

    def write(self, index, flit):
        if self.command == LOAD_CODE:
            for bit in range(15):
                chip = 15 * index + bit
                if chip < CODE_CHIPS:
                    self.code[chip] = (flit >> bit) & 1
        elif self.command == LOAD_ENTRY:
            entry = self.argument & 7
            if index == 0:
                self.nco[entry] = (self.nco[entry] & ~0x7FFF) | (flit & 0x7FFF)
            elif index == 1:
                self.nco[entry] = (self.nco[entry] & ~(0x7FFF << 15)) | ((flit & 0x7FFF) << 15)
            else:
                self.nco[entry] = (self.nco[entry] & 0x3FFFFFFF) | ((flit & 3) << 30)
                self.enable[entry] = bool(flit >> 2 & 1)
        else:
            self.threshold = flit & 0xFFF

    def complete(self):
        if self.command == LOAD_CODE:
            self.code_loaded = True
        elif self.command == LOAD_THRESHOLD:
            self.threshold_loaded = True
        else:
            self.entry_loaded[self.argument & 7] = True

    def start(self, reuse, edge, busy, queue_count):
        entries = self.searched_entries()
        causes = 0
        if busy:
            causes |= BUSY
        if not (self.code_loaded and self.threshold_loaded and entries):
            causes |= NOT_READY
        if reuse and not self.snapshot_valid:
            causes |= NO_SNAPSHOT
        # Free words are counted before this edge's removal, as for the drop rule.
        if QUEUE_WORDS - queue_count < 3 + len(entries):
            causes |= QUEUE
        record = Pass(entries, bool(reuse), edge, causes)
        self.passes.append(record)
        if causes:
            self.new_causes |= causes
            self.start_error = True
            return
        self.busy = True
        self.active = record
        if reuse:
            # The flit was taken at the pins two edges before it is decoded.
            self.begin_search(edge - 2 + REUSE_START_TO_REPLAY)
        else:
            self.snapshot_valid = False

    def abort(self, edge, busy):
        # An abort decoded at the last window's judge edge still counts, and wins over that window.
        record = self.active
        if not busy or record is None or record.abort_edge is not None:
            return
        if record.last_judge is not None and edge > record.last_judge:
            return
        record.abort_edge = edge
        record.capturing = False
        record.end_edge = edge

    # Sequencer and datapath

    def begin_search(self, replay_start):
        record = self.active
        record.replay_start = replay_start
        record.last_judge = replay_start + REPLAY_TO_JUDGE + 2 * len(record.entries) * LANE_SAMPLES - 2
        record.end_edge = record.last_judge
        record.threshold = self.threshold
        record.results = []
        for entry in record.entries:
            for offset in range(2):
                lane = self.snapshot[offset::2]
                final = offset_final_sums(lane, self.nco[entry], self.code)
                best, total = judge_offset(final)
                record.results.append((entry, offset, best, total))

    def capture(self, edge):
        record = self.active
        record.captured.append(self.sample_west)
        if len(record.captured) == SNAPSHOT_SAMPLES:
            record.capturing = False
            record.capture_end = edge - 1
            self.snapshot = np.array(record.captured, dtype=np.int64)
            self.snapshot_valid = True
            self.begin_search(edge - 1 + CAPTURE_END_TO_REPLAY)

    def detector(self, edge, queue_count):
        """Words that the detector queues at this edge."""
        record = self.active
        words = []
        if record.end_edge is not None and edge > record.end_edge:
            step = edge - record.end_edge
            if step == 1:
                if record.best is None:
                    words.append(self.word(MAX_POSITION, 0))
                else:
                    total, entry, offset, phase, bin_index = record.best
                    words.append(self.word(MAX_POSITION, position_body(offset, phase, bin_index, total)))
            elif step == 2:
                entry = 0 if record.best is None else record.best[1]
                words.append(self.word(MAX_ENTRY, (entry << 24) | ((record.best is None) << 23)))
            elif step == 3:
                aborted = record.abort_edge is not None
                words.append(self.word(PASS_END, (aborted << 26) | min(record.dropped, DROP_LIMIT)))
                # A START decoded at this edge still sees busy.
                self.busy = False
                self.active = None
            return words
        if record.replay_start is None or record.abort_edge is not None:
            return words
        g = edge - record.replay_start - REPLAY_TO_JUDGE
        if g < 0 or g >= 2 * len(record.entries) * LANE_SAMPLES:
            return words
        index, n = divmod(g, LANE_SAMPLES)
        n0 = n - (CODE_CHIPS - 1)
        if n0 < 0 or n0 > LAST_COUNTED_WINDOW:
            return words
        entry, offset, best, total = record.results[index]
        if offset == 0 and n0 == 0:
            words.append(self.word(MARKER, entry << 24))
            record.marked += 1
        if n0 >= 2 * CODE_CHIPS:
            phase = n0 - 2 * CODE_CHIPS
            bin_index, value = int(best[phase]), int(total[phase])
            # The first judged window sets the maximum whatever its sum.
            if record.best is None or value > record.best[0]:
                record.best = (value, entry, offset, phase, bin_index)
            if value > record.threshold:
                reserve = len(record.entries) - record.marked + 3
                if QUEUE_WORDS - queue_count <= reserve:
                    record.dropped += 1
                else:
                    words.append(self.word(CROSSING, position_body(offset, phase, bin_index, value)))
        return words

    # One clock edge

    def edge(self, t, rst_n_delayed, sample_valid, sample_data, flit_valid, flit_last, flit, report_valid):
        # Apply the internal reset
        if not rst_n_delayed:
            if self.active is not None:
                self.active.reset_edge = t
            self.reset()
            return None

        busy, queue_count = self.busy, len(self.queue)
        capturing = self.active is not None and self.active.capturing
        self.new_causes, self.decoder_error, self.start_error = 0, False, False

        # Decode the flit taken two edges ago
        if self.flit_decode is not None:
            value, last = self.flit_decode
            if value & 0x8000:
                self.header(value, last, t, busy, queue_count)
            else:
                self.payload(value, last)

        # Capture from the west register, unless an abort has just stopped it
        if capturing and self.active is not None and self.active.capturing and self.sample_west is not None:
            self.capture(t)

        # Detector
        pushed = self.detector(t, queue_count) if self.active is not None else []

        # Insert own words, also at the edge after rst_n first falls, because the internal reset acts one edge later.
        out = None
        if self.report_west:
            out = "upstream"
        elif self.pending is not None:
            causes, count = self.pending
            out = self.word(ERROR, (causes << 20) | count)
            self.pending = None
        elif self.queue:
            out = self.queue.popleft()
        if out is not None and out != "upstream":
            self.own.append((t, out))

        # Merge new errors
        new_errors = int(self.decoder_error) + int(self.start_error)
        if new_errors:
            causes, count = self.pending if self.pending is not None else (0, 0)
            self.pending = (causes | self.new_causes, min(ERROR_COUNT_LIMIT, count + new_errors))

        for word in pushed:
            if len(self.queue) >= QUEUE_WORDS:
                raise AssertionError(f"report queue overflow at edge {t}")
            self.queue.append(word)

        # Shift the west registers
        self.flit_decode = self.flit_west
        self.flit_west = (flit, flit_last) if flit_valid else None
        self.sample_west = sample_data if sample_valid else None
        self.report_west = bool(report_valid)
        return out


def run(trace, instance_id):
    """Clock a model through a pin trace and return it.

    trace holds equal-length arrays: rst_n, sample_valid, sample_data, config_valid, config_last, config_flit and
    report_valid, one element per clock edge. Before edge 0, rst_n counts as low.
    """
    model = Model(instance_id)
    rst_n = np.asarray(trace["rst_n"], dtype=np.int64)
    columns = [np.asarray(trace[name], dtype=np.int64).tolist() for name in
               ("sample_valid", "sample_data", "config_valid", "config_last", "config_flit", "report_valid")]
    delayed = [0, 0] + rst_n.tolist()
    for t in range(len(rst_n)):
        model.edge(t, delayed[t], *(column[t] for column in columns))
    return model


# Self-test of the vectorised datapath against the literal rules

def self_test():
    generator = np.random.default_rng(7)
    lane = generator.integers(0, 256, LANE_SAMPLES)
    code = generator.integers(0, 2, CODE_CHIPS)
    failures = 0
    for nco_word in (0, 1 << 30, 0x0D5A3F21, 0xF2A5C0DF):
        sign_i, sign_q = wipeoff_signs(lane, nco_word)
        magnitudes = bin_magnitudes(segment_sums(sign_i, code), segment_sums(sign_q, code))
        for n0 in (0, 1, 511, 1022, 2046, 3068, 3069):
            expected = direct_window(lane, nco_word, code, n0)
            if list(magnitudes[n0]) != expected:
                print(f"self-test: window {n0} NCO {nco_word:08x} differs: {list(magnitudes[n0])} against {expected}")
                failures += 1
        print(f"self-test: NCO {nco_word:08x} checked")
    print("self-test:", "FAIL" if failures else "PASS")
    return failures == 0


if __name__ == "__main__":
    sys.exit(0 if self_test() else 1)
