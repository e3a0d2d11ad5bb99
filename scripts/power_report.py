#!/usr/bin/env python3
"""Gilia-ACQ power breakdown"""

import argparse
import collections
import json
import pathlib
import re
import sys

import numpy as np

PHASES = ["reset", "idle", "configuration", "capture", "fill", "accumulation"]
AVERAGED = ["idle", "configuration", "capture", "fill", "accumulation"]
SCOPE = "gilia_acq_tb.dut"
CLOCK_GATE = "sg13g2_slgcp_1"
SPARE_PREFIX = "spare_"
IDLE_RUN = "idle"
IDLE_SETTLE_CYCLES = 16

# Phase registers of the netlist, by role
# Flattening keeps the register instance names, so the script looks their Q nets up.
PHASE_REGISTERS = [
    # Internal reset: the pin register and its twelve copies
    ("reset", "u_reset.reset_pin_reg"),
    *[("reset", f"u_reset.g_copy[{copy}].reset_copy_reg") for copy in range(12)],
    # Counted window valids along the pipeline, from the sequencer to the detector input
    ("window", "u_sequencer.replay_window_valid_reg"),
    ("window", "u_snapshot.stage1_window_valid_reg"),
    ("window", "u_snapshot.stage2_window_valid_reg"),
    ("window", "u_snapshot.lane_window_valid_reg"),
    ("window", "u_wipeoff.phase_window_valid_reg"),
    ("window", "u_wipeoff.table_window_valid_reg"),
    ("window", "u_wipeoff.window_valid_reg"),
    # The matched filter's window_in_valid is merged into this copy in every segment
    ("window", "u_matched_filter.segment_array[0].u_segment.window_q_reg"),
    ("window", "u_matched_filter.line_valid_reg"),
    ("window", "u_matched_filter.count_valid_reg"),
    ("window", "u_matched_filter.partial_valid_reg"),
    ("window", "u_fft.input_valid_reg"),
    ("window", "u_fft.fold_valid_reg"),
    ("window", "u_fft.product_valid_reg"),
    ("window", "u_fft.sum_valid_reg"),
    ("window", "u_fft.bin_valid_reg"),
    ("window", "u_accumulator.address_valid_reg"),
    ("window", "u_accumulator.read_valid_reg"),
    ("window", "u_accumulator.add_valid_reg"),
    ("window", "u_accumulator.final_valid_reg"),
    # Replayed sample valids, the sequencer's first
    ("replay", "u_sequencer.replay_valid_reg"),
    ("replay", "u_snapshot.stage1_valid_reg"),
    ("replay", "u_snapshot.stage2_valid_reg"),
    ("replay", "u_snapshot.lane_valid_reg"),
    ("replay", "u_wipeoff.phase_valid_reg"),
    ("replay", "u_wipeoff.table_valid_reg"),
    ("replay", "u_wipeoff.sample_valid_reg"),
    ("replay", "u_matched_filter.segment_array[0].u_segment.shift_q_reg"),
    # Sequencer state, IDLE 0, CAPTURE 1, SEARCH 2, DRAIN 3
    ("state0", "u_sequencer.state[0]_reg"),
    ("state1", "u_sequencer.state[1]_reg"),
    # Flit in the configuration chain's west register, which feeds the decoder
    ("flit", "u_config_chain.west_valid_reg"),
    # Frame state FRAME_OPEN: synthesis re-encoded the three states, the idle state as zero
    ("open", "u_decoder.frame_state[2]_reg"),
    # Decoder stage 2, one cycle behind each flit
    ("decoded", "u_decoder.decoded_load_header_reg"),
    ("decoded", "u_decoder.decoded_write_reg"),
    ("decoded", "u_decoder.decoded_complete_reg"),
    ("decoded", "u_decoder.start_request_reg"),
    ("decoded", "u_decoder.abort_request_reg"),
    ("decoded", "u_decoder.decoded_framing_error_reg"),
    ("decoded", "u_decoder.decoded_length_error_reg"),
    ("decoded", "u_decoder.decoded_command_error_reg"),
    # Payload write, to check the frame state's encoding
    ("written", "u_decoder.decoded_write_reg"),
]

# Units by instance-name prefix, first match wins
UNIT_PREFIXES = [
    ("u_snapshot.", "snapshot buffer"),
    ("u_wipeoff.", "carrier wipe-off"),
    ("u_matched_filter.segment_array[*].u_segment.u_tree_", "matched filter: adder trees"),
    ("u_matched_filter.segment_array[*].u_segment.tap_", "matched filter: delay line"),
    ("u_matched_filter.segment_array[*].u_segment.u_line_gate", "matched filter: delay line"),
    ("u_matched_filter.segment_array[*].u_segment.code_", "matched filter: code register"),
    ("u_matched_filter.segment_array[*].u_segment.u_code_bus_gate", "matched filter: code register"),
    ("u_matched_filter.", "matched filter: control and tags"),
    ("u_fft.bin_magnitude", "magnitude and accumulator"),
    ("u_fft.bin_valid", "magnitude and accumulator"),
    ("u_fft.bin_tag", "magnitude and accumulator"),
    ("u_fft.u_magnitude_gate", "magnitude and accumulator"),
    ("u_fft.", "FFT"),
    ("u_accumulator.", "magnitude and accumulator"),
    ("u_detector.", "detector and report queue"),
    ("u_queue.", "detector and report queue"),
    ("u_decoder.", "packet decoder and sequencer"),
    ("u_sequencer.", "packet decoder and sequencer"),
    ("u_sample_chain.", "chain stages"),
    ("u_config_chain.", "chain stages"),
    ("u_report_chain.", "chain stages"),
    ("u_reset.", "other"),
    ("spare_", "spare cells"),
]
UNITS = [
    "snapshot buffer", "carrier wipe-off", "matched filter: delay line", "matched filter: code register",
    "matched filter: adder trees", "matched filter: control and tags", "FFT", "magnitude and accumulator",
    "detector and report queue", "packet decoder and sequencer", "chain stages", "spare cells", "other",
]
CLASSES = ["clock network", "register clock", "register internal", "combinational", "SRAM macros", "leakage"]


def fail(message):
    print(f"POWER FAIL: {message}", flush=True)
    sys.exit(1)


def note(message):
    print(f"power: {message}", flush=True)


def plural(count, word):
    return f"{count} {word}" if count == 1 else f"{count} {word}s"


# Netlist

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?)|(\d+'[bhdo][0-9a-fA-FxXzZ_]+)|([().,;{}:\[\]])|(\d+)")


def tokens_of(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    for match in TOKEN.finditer(text):
        escaped, name, constant, mark, number = match.groups()
        if escaped is not None:
            yield escaped
        elif name is not None:
            yield name
        elif constant is not None:
            yield constant
        elif mark is not None:
            yield mark
        else:
            yield number


class Netlist:
    """One flat structural Verilog module"""

    def __init__(self, path):
        self.ports = {}
        self.instances = {}
        tokens = list(tokens_of(pathlib.Path(path).read_text()))
        position = 0
        depth_module = 0
        while position < len(tokens):
            token = tokens[position]
            if token == "module":
                depth_module += 1
                while tokens[position] != ";":
                    position += 1
                position += 1
            elif token == "endmodule":
                position += 1
            elif token in ("input", "output", "inout", "wire"):
                kind = token
                position += 1
                width = None
                if tokens[position] == "[":
                    most, least = int(tokens[position + 1]), int(tokens[position + 3])
                    width = (most, least)
                    position += 5
                names = []
                while tokens[position] != ";":
                    if tokens[position] != ",":
                        names.append(tokens[position])
                    position += 1
                position += 1
                if kind != "wire":
                    for name in names:
                        if width is None:
                            self.ports[name] = kind
                        else:
                            step = -1 if width[0] >= width[1] else 1
                            for bit in range(width[0], width[1] + step, step):
                                self.ports[f"{name}[{bit}]"] = kind
            elif token == "assign":
                fail(f"{path} has an assign statement, which this script does not read")
            else:
                master, name = token, tokens[position + 1]
                if tokens[position + 2] != "(":
                    fail(f"unparsed statement at {master} {name} in {path}")
                position += 3
                pins = {}
                while tokens[position] != ")":
                    if tokens[position] == ",":
                        position += 1
                        continue
                    if tokens[position] != ".":
                        fail(f"unparsed pin list of {name} in {path}")
                    pin = tokens[position + 1]
                    position += 3
                    nets = []
                    level = 0
                    while True:
                        item = tokens[position]
                        if item == "(" or item == "{":
                            level += 1
                        elif item == "}":
                            level -= 1
                        elif item == ")":
                            if level == 0:
                                break
                            level -= 1
                        elif item != ",":
                            nets.append(item)
                        position += 1
                    position += 1
                    if len(nets) == 1:
                        pins[pin] = nets[0]
                    else:
                        for index, net in enumerate(nets):
                            pins[f"{pin}[{len(nets) - 1 - index}]"] = net
                position += 1
                if tokens[position] != ";":
                    fail(f"unparsed end of {name} in {path}")
                position += 1
                if name in self.instances:
                    fail(f"instance {name} appears twice in {path}")
                self.instances[name] = (master, pins)
        if depth_module != 1:
            fail(f"{path} holds {depth_module} modules, one flat module expected")


def liberty_directions(paths):
    """Pin directions of every cell, bus pins under their base name"""
    directions = {}
    for path in paths:
        cell = None
        group = None
        for line in pathlib.Path(path).read_text().splitlines():
            match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                directions.setdefault(cell, {})
                continue
            match = re.match(r"\s*(pin|bus)\s*\(\s*\"?([\w\[\]:]+)\"?\s*\)", line)
            if match and cell:
                group = re.sub(r"\[.*", "", match.group(2))
                continue
            match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
            if match and cell and group:
                directions[cell].setdefault(group, match.group(1))
    return directions


def pin_direction(directions, master, pin):
    pins = directions.get(master)
    if pins is None:
        fail(f"cell {master} is in no Liberty file given")
    direction = pins.get(re.sub(r"\[.*", "", pin))
    if direction is None:
        fail(f"pin {pin} of {master} has no direction in the Liberty files")
    return direction


def load_netlist(path, cache):
    """Parse the netlist once and keep it beside the run's other files"""
    import pickle

    cache = pathlib.Path(cache)
    stamp = f"{pathlib.Path(path).resolve()} {pathlib.Path(path).stat().st_size} {pathlib.Path(path).stat().st_mtime_ns}"
    if cache.exists():
        with cache.open("rb") as handle:
            saved = pickle.load(handle)
        if saved[0] == stamp:
            return saved[1]
    note(f"reading {path}")
    netlist = Netlist(path)
    with cache.open("wb") as handle:
        pickle.dump((stamp, netlist), handle)
    return netlist


# Watch file for the activity counter

def prepare(arguments):
    netlist = load_netlist(arguments.netlist, arguments.cache)
    note(f"{len(netlist.instances)} instances, {len(netlist.ports)} port bits")
    lines = [f"scope {SCOPE}", f"period_ns {arguments.period}", "net clock clk"]
    missing = []
    for role, register in PHASE_REGISTERS:
        instance = netlist.instances.get(register)
        if instance is None or "Q" not in instance[1]:
            missing.append(register)
            continue
        lines.append(f"net {role} {instance[1]['Q']}")
    if missing:
        for register in missing:
            print(f"power: phase register {register} is not in the netlist")
        fail(f"{len(missing)} phase registers are missing from {arguments.netlist}")

    # Memory ports, whose clock energy depends on the enables at the edge
    macros = 0
    for name, (master, pins) in sorted(netlist.instances.items()):
        if not master.startswith("RM_IHPSG13_"):
            continue
        macros += 1
        ports = ["A", "B"] if "_2P_" in master else ["A"]
        for port in ports:
            wanted = [f"{port}_CLK", f"{port}_MEN", f"{port}_WEN", f"{port}_REN"]
            if any(pin not in pins for pin in wanted):
                fail(f"macro {name} lacks one of {wanted}")
            lines.append(f"watch {name}:{port} " + " ".join(pins[pin] for pin in wanted))
    if macros == 0:
        fail("no SRAM macro in the netlist")

    # Clock nets whose rises are counted in every phase run
    gates, flops = clock_entries(netlist, liberty_sequential(arguments.liberty) - {CLOCK_GATE})
    for name, net in gates + flops:
        lines.append(f"edges {name} {net}")
    pathlib.Path(arguments.watch).write_text("\n".join(lines) + "\n")
    note(f"{len(PHASE_REGISTERS)} phase registers, {macros} macros, {len(gates)} clock gates and "
         f"{len(flops)} spare flops written to {arguments.watch}")


def liberty_sequential(paths):
    """Cells with a flip-flop or latch group"""
    cells = set()
    for path in paths:
        cell = None
        for line in pathlib.Path(path).read_text().splitlines():
            match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
            elif cell and re.match(r"\s*(ff|latch|ff_bank|statetable)\s*\(", line):
                cells.add(cell)
    return cells


# Counts of the activity counter

class Counts:
    """Toggles, rises and time at 1 of every net, per phase"""

    def __init__(self, path):
        self.cycles = {}
        self.duration = {}
        self.runs = []
        self.edges = {}
        self.last = {}
        self.watch = collections.defaultdict(lambda: collections.defaultdict(dict))
        names = []
        rows = []
        with open(path) as handle:
            for line in handle:
                if line.startswith("net "):
                    fields = line.split()
                    names.append(fields[1])
                    rows.append(fields[2:])
                elif line.startswith("phase "):
                    _, phase, cycles, duration = line.split()
                    self.cycles[phase] = int(cycles)
                    self.duration[phase] = float(duration)
                elif line.startswith("run "):
                    _, first, phase = line.split()
                    self.runs.append((int(first), phase))
                elif line.startswith("watch "):
                    _, name, phase, state, edges = line.split()
                    self.watch[name][phase][int(state)] = int(edges)
                elif line.startswith("edges "):
                    fields = line.split()
                    self.edges[fields[1]] = (fields[2], [int(value) for value in fields[3:]])
                elif line.startswith("last "):
                    fields = line.split()
                    self.last[fields[1]] = [int(value) for value in fields[2:]]
        if list(self.cycles) != PHASES:
            fail(f"{path} does not list the phases {PHASES}")
        for name, (_, rises) in self.edges.items():
            if len(rises) != len(self.runs) or len(self.last.get(name, [])) != len(self.runs):
                fail(f"{path} does not give {name} an edge count and a last edge for each of its "
                     f"{len(self.runs)} phase runs")
        values = np.array(rows, dtype=float).reshape(len(names), len(PHASES), 3)
        if values.shape[0] == 0:
            fail(f"{path} holds no net")
        self.index = {name: position for position, name in enumerate(names)}
        self.toggles = values[:, :, 0]
        self.rises = values[:, :, 1]
        self.high = values[:, :, 2]

    def phase_columns(self, evaluation):
        """Phase columns that an evaluation sums: one phase, or every phase for the run"""
        if evaluation == "run":
            return list(range(len(PHASES)))
        return [PHASES.index(evaluation)]

    def total_cycles(self, evaluation):
        return sum(self.cycles[PHASES[column]] for column in self.phase_columns(evaluation))

    def total_duration(self, evaluation):
        return sum(self.duration[PHASES[column]] for column in self.phase_columns(evaluation))


def saif_text(netlist, counts, evaluation, quiet_pins):
    """Backward SAIF with every pin of every leaf instance, in ps"""
    columns = counts.phase_columns(evaluation)
    duration = round(counts.total_duration(evaluation) * 1000)
    toggles = counts.toggles[:, columns].sum(axis=1)
    high = np.rint(counts.high[:, columns].sum(axis=1) * 1000)

    def entry(pin, net, quiet=False):
        position = counts.index.get(net)
        if position is None:
            fail(f"net {net} has no count in the trace")
        one = int(min(high[position], duration))
        changes = 0 if quiet else int(toggles[position])
        return f"({pin} (T0 {duration - one}) (T1 {one}) (TX 0) (TC {changes}) (IG 0))"

    lines = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', f'(DESIGN "{evaluation}")',
             "(DIVIDER / )", "(TIMESCALE 1 ps)", f"(DURATION {duration})"]
    scopes = SCOPE.split(".")
    for scope in scopes:
        lines.append(f"(INSTANCE {scope}")
    lines.append("(NET")
    for port in sorted(netlist.ports):
        lines.append(entry(port, port))
    lines.append(")")
    for name, (master, pins) in netlist.instances.items():
        lines.append(f"(INSTANCE {name}")
        lines.append("(NET")
        quiet = quiet_pins.get(master, ())
        for pin, net in pins.items():
            lines.append(entry(pin, net, pin in quiet))
        lines.append(")")
        lines.append(")")
    lines.extend(")" for _ in scopes)
    lines.append(")")
    return "\n".join(lines) + "\n"


def write_saif(arguments):
    netlist = load_netlist(arguments.netlist, arguments.cache)
    counts = Counts(arguments.counts)
    libraries = arguments.liberty
    directions = liberty_directions(libraries)
    sequential = liberty_sequential(libraries) - {CLOCK_GATE}
    folder = pathlib.Path(arguments.out)
    folder.mkdir(parents=True, exist_ok=True)

    # Registers keep only their clock pins' activity in the second evaluation
    quiet_pins = {}
    for master in sequential:
        clocks = [pin for pin in directions.get(master, {}) if pin in ("CLK", "GATE_N", "GATE")]
        quiet_pins[master] = {pin for pin in directions.get(master, {}) if pin not in clocks}

    written = []
    for evaluation in ["run"] + AVERAGED:
        if counts.total_cycles(evaluation) == 0:
            note(f"no {evaluation} cycles, no SAIF for it")
            continue
        for variant, quiet in (("", {}), ("_clock", quiet_pins)):
            path = folder / f"{evaluation}{variant}.saif"
            path.write_text(saif_text(netlist, counts, evaluation, quiet))
            written.append(f"{evaluation}{variant}")
    (folder / "evaluations.txt").write_text("\n".join(written) + "\n")
    note(f"SAIF for {', '.join(written)} in {folder}")


# Clock checks on the simulated netlist

def clock_entries(netlist, sequential):
    """Clock gates with their gated clock nets, spare flops with their clock pin nets"""
    gates = []
    flops = []
    for name, (master, pins) in sorted(netlist.instances.items()):
        if master == CLOCK_GATE:
            if "GCLK" not in pins:
                fail(f"clock gate {name} has no gated clock net")
            gates.append((name, pins["GCLK"]))
        elif name.startswith(SPARE_PREFIX) and master in sequential:
            if "CLK" not in pins:
                fail(f"spare flop {name} has no clock connection")
            flops.append((name, pins["CLK"]))
    return gates, flops


def clock_check(netlist, counts, run, sequential, require_spares=False):
    """Gated clocks in the idle run's idle stretch, and clock edges at every spare flop"""
    gates, flops = clock_entries(netlist, sequential)
    for name, net in gates + flops:
        if name not in counts.edges or counts.edges[name][0] != net:
            fail(f"no edge counts for {name} on net {net}")
    total = sum(counts.cycles.values())
    lengths = [following - first for (first, _), (following, _) in zip(counts.runs, counts.runs[1:] + [(total, "")])]
    result = {"run": run, "gates": None, "spares": None, "failures": []}

    # Gated groups take no clock in the idle stretch
    # The stretch is the longest idle phase run, checked from its 16th cycle on. The decoder writes
    # the last configuration word into its entry registers in the stretch's first cycle, and the
    # classifier also calls idle the few cycles after reset and after a closing start, so pulses
    # there are listed only.
    if run == IDLE_RUN:
        if not gates:
            fail("no clock gate in the netlist")
        idle_runs = [index for index, (_, phase) in enumerate(counts.runs) if phase == "idle"]
        if not idle_runs:
            fail(f"run {run} has no idle cycles to check")
        stretch = max(idle_runs, key=lambda index: lengths[index])
        first = counts.runs[stretch][0]
        checked_from = first + IDLE_SETTLE_CYCLES
        if lengths[stretch] <= IDLE_SETTLE_CYCLES:
            fail(f"the idle stretch of run {run} is only {lengths[stretch]} cycles long")
        pulsed = []
        settling = []
        for name, _ in gates:
            rises = counts.edges[name][1][stretch]
            if rises:
                last = counts.last[name][stretch]
                (pulsed if last >= checked_from else settling).append([name, rises, last])
        elsewhere = [[name, sum(counts.edges[name][1][index] for index in idle_runs if index != stretch)]
                     for name, _ in gates]
        elsewhere = [entry for entry in elsewhere if entry[1]]
        result["gates"] = {"gates": len(gates), "stretch_first_cycle": first, "stretch_cycles": lengths[stretch],
                           "checked_from_cycle": checked_from, "pulsed": pulsed, "settling": settling,
                           "pulsed_in_short_idle_runs": elsewhere}
        note(f"idle check: {len(gates)} clock gates, {len(pulsed)} pulsed in the idle stretch from cycle {checked_from} "
             f"to {first + lengths[stretch] - 1}")
        for name, rises, last in pulsed[:10]:
            note(f"  gate {name} pulsed {plural(rises, 'time')}, last in cycle {last}")
        for name, rises, last in settling:
            note(f"idle check: gate {name} pulsed {plural(rises, 'time')} in the stretch's first {IDLE_SETTLE_CYCLES} cycles, "
                 f"last in cycle {last} (listed, not checked)")
        if elsewhere:
            others = sum(lengths[index] for index in idle_runs) - lengths[stretch]
            note(f"idle check: {len(elsewhere)} clock gates pulsed in the other {others} idle cycles, "
                 f"at most {max(rises for _, rises in elsewhere)} times each (listed, not checked)")
        if pulsed:
            result["failures"].append(f"{plural(len(pulsed), 'clock gate')} pulsed in the idle stretch of run {run}, "
                                      f"{pulsed[0][0]} first")

    # Spare flops take no edge in any phase, because scan_en stays low in every run
    if not flops:
        if require_spares:
            fail("no spare flop in the netlist, so no spare clock can be checked")
        note("spare check: no spare flop in the netlist, so no spare clock was checked")
        return result
    clocked = []
    for name, net in flops:
        position = counts.index.get(net)
        if position is None:
            fail(f"clock net {net} of spare flop {name} has no count in the trace")
        rises = sum(counts.edges[name][1])
        toggles = int(counts.toggles[position].sum())
        if rises or toggles:
            clocked.append([name, net, rises, toggles])
    result["spares"] = {"flops": len(flops), "cycles": total, "clocked": clocked}
    note(f"spare check: {len(flops)} spare flops, {len(clocked)} took clock edges in the {total} cycles of run {run}")
    for name, net, rises, toggles in clocked[:10]:
        note(f"  spare flop {name} took {rises} rising edges ({toggles} edges) on clock net {net}")
    if clocked:
        result["failures"].append(f"{plural(len(clocked), 'spare flop')} took clock edges in run {run}, {clocked[0][0]} first")
    return result


def check_clocks(arguments):
    netlist = load_netlist(arguments.netlist, arguments.cache)
    counts = Counts(arguments.counts)
    sequential = liberty_sequential(arguments.liberty) - {CLOCK_GATE}
    result = clock_check(netlist, counts, arguments.run, sequential, arguments.require_spares)
    pathlib.Path(arguments.out).write_text(json.dumps(result, indent=1) + "\n")
    if result["failures"]:
        for failure in result["failures"]:
            print(f"POWER FAIL: {failure}", flush=True)
        sys.exit(1)
    note(f"clock check of run {arguments.run} passed")


# Power of every instance from the STA

class Evaluation:
    """Internal, switching and leakage power (W) of every instance in one evaluation"""

    def __init__(self, path):
        self.design = None
        self.unannotated = None
        self.master = {}
        self.power = {}
        with open(path) as handle:
            for line in handle:
                if line.startswith("# design "):
                    self.design = [float(value) for value in line.split()[2:]]
                elif line.startswith("# unannotated "):
                    self.unannotated = int(line.split()[2])
                elif not line.startswith("#"):
                    fields = line.rstrip("\n").split("\t")
                    if len(fields) != 6:
                        fail(f"unparsed line in {path}: {line.strip()}")
                    self.master[fields[0]] = fields[1]
                    self.power[fields[0]] = tuple(float(value) for value in fields[2:5])
        if self.design is None or self.unannotated is None or not self.power:
            fail(f"{path} lacks the design total, the annotation count or the instances")
        total = sum(sum(values) for values in self.power.values())
        if abs(total - self.design[3]) > 1e-4 * self.design[3]:
            fail(f"instances of {path} add up to {total * 1e3:.3f} mW, the design to {self.design[3] * 1e3:.3f} mW")

    def total(self):
        return self.design[3]


def unit_by_name(name, patterns):
    for pattern, unit in patterns:
        if pattern.match(name):
            return unit
    return None


class Design:
    """Connectivity, cell kinds and the unit of every instance"""

    def __init__(self, netlist, directions, sequential, clock_nets):
        self.netlist = netlist
        self.kind = {}
        self.outputs = {}
        self.inputs = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (master, pins) in netlist.instances.items():
            if master == CLOCK_GATE:
                kind = "gate"
            elif master.startswith("RM_IHPSG13_"):
                kind = "macro"
            elif master in sequential:
                kind = "register"
            else:
                kind = "cell"
            self.kind[name] = kind
            self.outputs[name] = []
            self.inputs[name] = []
            for pin, net in pins.items():
                if pin_direction(directions, master, pin) == "output":
                    self.outputs[name].append((pin, net))
                    self.driver[net] = (name, pin)
                else:
                    self.inputs[name].append((pin, net))
                    self.loads[net].append((name, pin))
        self.clock_cells = {name for name, outputs in self.outputs.items()
                            if any(net in clock_nets for _, net in outputs)}

        # Clock tree load cells sit on a clock net and drive nothing
        self.load_cells = set()
        for name, outputs in self.outputs.items():
            if self.kind[name] != "cell" or name in self.clock_cells or not self.inputs[name]:
                continue
            driven = any(self.loads.get(net) or net in netlist.ports for _, net in outputs)
            if not driven and all(net in clock_nets for _, net in self.inputs[name]):
                self.load_cells.add(name)
        self.clock_cells |= self.load_cells
        self.unit = {}
        self.rule = {}
        self.assign_units()

    def assign_units(self):
        patterns = [(re.compile(re.escape(prefix).replace(r"\[\*\]", r"\[\d+\]")), unit)
                    for prefix, unit in UNIT_PREFIXES]
        for name in self.netlist.instances:
            unit = unit_by_name(name, patterns)
            if unit is not None:
                self.unit[name] = unit
                self.rule[name] = "instance name"
        for name, kind in self.kind.items():
            if kind != "cell" and name not in self.unit:
                fail(f"{kind} {name} has no unit by its name")

        # Clock cells: the gate above, else the sinks below
        for name in sorted(self.clock_cells - self.load_cells):
            if name in self.unit:
                continue
            above = self.gate_above(name)
            if above:
                self.unit[name] = self.unit[above]
                self.rule[name] = "clock cell below a gate: gate's unit"
                continue
            sinks = self.clock_sink_units(name)
            if len(sinks) == 1:
                self.unit[name] = sinks.pop()
                self.rule[name] = "ungated clock cell with sinks of one unit"
            else:
                self.unit[name] = "other"
                self.rule[name] = "shared clock tree and spine: other"

        for name in sorted(self.load_cells):
            source = self.driver.get(self.inputs[name][0][1])
            if name not in self.unit:
                self.unit[name] = self.unit.get(source[0], "other") if source else "other"
                self.rule[name] = "clock load cell: unit of its net's driver"

        # Data cells: the units of the endpoints they feed, else of the sources feeding them
        forward = {}
        backward = {}
        port_unit = {}
        for port in self.netlist.ports:
            chain = port.startswith(("sample_", "config_", "report_"))
            port_unit[port] = "chain stages" if chain else "other"

        def endpoint_vector(name, pin):
            kind = self.kind[name]
            if kind == "register" and pin != "D":
                return None
            if kind == "gate" and pin != "GATE":
                return None
            if kind == "macro" and pin.split("[")[0].endswith("_CLK"):
                return None
            vector = np.zeros(len(UNITS))
            vector[UNITS.index(self.unit[name])] = 1.0
            return vector

        def forward_of(net):
            if net in forward:
                return forward[net]
            stack = [(net, False)]
            while stack:
                current, expanded = stack.pop()
                if current in forward:
                    continue
                pending = []
                for name, pin in self.loads.get(current, ()):
                    if self.kind[name] == "cell" and name not in self.clock_cells:
                        for _, out in self.outputs[name]:
                            if out not in forward:
                                pending.append(out)
                if pending and not expanded:
                    stack.append((current, True))
                    stack.extend((out, False) for out in pending)
                    continue
                vector = np.zeros(len(UNITS))
                for name, pin in self.loads.get(current, ()):
                    if self.kind[name] == "cell":
                        if name in self.clock_cells:
                            continue
                        for _, out in self.outputs[name]:
                            vector = vector + forward.get(out, 0.0)
                    else:
                        end = endpoint_vector(name, pin)
                        if end is not None:
                            vector = vector + end
                if current in self.netlist.ports and self.netlist.ports[current] == "output":
                    vector[UNITS.index(port_unit[current])] += 1.0
                forward[current] = vector
            return forward[net]

        def backward_of(net):
            if net in backward:
                return backward[net]
            stack = [(net, False)]
            while stack:
                current, expanded = stack.pop()
                if current in backward:
                    continue
                source = self.driver.get(current)
                pending = []
                if source and self.kind[source[0]] == "cell" and source[0] not in self.clock_cells:
                    pending = [net_in for _, net_in in self.inputs[source[0]] if net_in not in backward]
                if pending and not expanded:
                    stack.append((current, True))
                    stack.extend((net_in, False) for net_in in pending)
                    continue
                vector = np.zeros(len(UNITS))
                if source is None:
                    if current in self.netlist.ports:
                        vector[UNITS.index(port_unit[current])] = 1.0
                elif self.kind[source[0]] == "cell":
                    if source[0] not in self.clock_cells:
                        for _, net_in in self.inputs[source[0]]:
                            vector = vector + backward.get(net_in, 0.0)
                else:
                    vector[UNITS.index(self.unit[source[0]])] = 1.0
                backward[current] = vector
            return backward[net]

        for name, kind in self.kind.items():
            if kind != "cell" or name in self.unit:
                continue
            ahead = sum((forward_of(net) for _, net in self.outputs[name]), np.zeros(len(UNITS)))
            behind = sum((backward_of(net) for _, net in self.inputs[name]), np.zeros(len(UNITS)))
            ahead_units = np.flatnonzero(ahead)
            behind_units = np.flatnonzero(behind)
            if len(ahead_units) == 1:
                self.unit[name] = UNITS[ahead_units[0]]
                self.rule[name] = "data cell feeding one unit"
            elif len(ahead_units) == 0 and len(behind_units) == 1:
                self.unit[name] = UNITS[behind_units[0]]
                self.rule[name] = "data cell fed by one unit, feeding no endpoint"
            elif len(ahead_units) == 0 and len(behind_units) == 0:
                self.unit[name] = "other"
                self.rule[name] = "data cell with no endpoint or source: other"
            elif len(ahead_units) == 0:
                self.unit[name] = UNITS[int(np.argmax(behind))]
                self.rule[name] = "data cell fed by several units: most paths"
            else:
                self.unit[name] = UNITS[int(np.argmax(ahead))]
                self.rule[name] = "data cell feeding several units: most paths"

    def gate_above(self, name):
        seen = set()
        current = name
        while current not in seen:
            seen.add(current)
            clocks = [net for _, net in self.inputs[current]]
            above = None
            for net in clocks:
                source = self.driver.get(net)
                if source and (self.kind[source[0]] == "gate" or source[0] in self.clock_cells):
                    above = source[0]
                    break
            if above is None:
                return None
            if self.kind[above] == "gate":
                return above
            current = above
        return None

    def clock_fanout(self, name):
        """Clock cells and sinks below a clock cell or gate"""
        cells, sinks = [], []
        stack = [name]
        seen = {name}
        while stack:
            current = stack.pop()
            for _, net in self.outputs[current]:
                for load, pin in self.loads.get(net, ()):
                    if load in seen:
                        continue
                    seen.add(load)
                    if load in self.clock_cells and self.kind[load] == "cell":
                        cells.append(load)
                        stack.append(load)
                    else:
                        sinks.append(load)
        return cells, sinks

    def clock_sink_units(self, name):
        _, sinks = self.clock_fanout(name)
        units = {self.unit[sink] for sink in sinks if sink in self.unit and self.kind[sink] != "cell"}

        # Leave out a spare gate on a unit's leaf, which would make the leaf shared
        return units - {"spare cells"} if len(units) > 1 else units


# Memory clock energy by the enable states at each edge

def macro_clock_energy(paths):
    """Rise energy (pJ) of each macro clock pin for every when condition"""
    energies = {}
    for path in paths:
        text = pathlib.Path(path).read_text()
        cell = re.search(r"cell\s*\(\s*\"?(\w+)\"?\s*\)", text)
        if not cell or not cell.group(1).startswith("RM_IHPSG13_"):
            continue
        for port in ("A", "B"):
            start = re.search(rf"pin\s*\(\s*{port}_CLK\s*\)", text)
            if not start:
                continue
            end = re.search(r"\n\s*(bus|pin)\s*\(", text[start.end():])
            block = text[start.end(): start.end() + (end.start() if end else len(text))]
            groups = re.findall(r"when\s*:\s*\"([^\"]+)\"\s*;\s*rise_power\s*\(\s*\"scalar\"\s*\)\s*\{\s*values\s*\(\s*([-\d.eE]+)\s*\)",
                                block)
            if not groups:
                fail(f"no state-dependent rise energy for {port}_CLK in {path}")
            energies[(cell.group(1), port)] = [(condition, float(value)) for condition, value in groups]
    return energies


def condition_holds(condition, port, state):
    """Evaluate a when condition for a state of MEN, WEN, REN (bits 0, 1, 2)"""
    values = {f"{port}_MEN": state & 1, f"{port}_WEN": (state >> 1) & 1, f"{port}_REN": (state >> 2) & 1}
    expression = condition.replace("!", " not ").replace("&", " and ").replace("|", " or ")
    for pin, value in values.items():
        expression = expression.replace(pin, str(bool(value)))
    if re.search(r"[A-Z]_[A-Z]", expression):
        fail(f"when condition {condition} names other pins")
    return eval(expression)


def condition_probability(condition, port, duties):
    """Probability of a conjunction when its pins are taken as independent"""
    probability = 1.0
    for literal in condition.split("&"):
        literal = literal.strip()
        negated = literal.startswith("!")
        pin = literal.lstrip("!").strip()
        if pin not in duties:
            fail(f"when condition {condition} is not a conjunction of {list(duties)}")
        probability *= (1.0 - duties[pin]) if negated else duties[pin]
    return probability


def macro_check(design, counts, libraries, evaluations):
    """Clock energy of every memory port from the counted edge states, against independent duties"""
    energies = macro_clock_energy(libraries)
    rows = []
    for name, (master, pins) in sorted(design.netlist.instances.items()):
        if design.kind[name] != "macro":
            continue
        for port in ("A", "B"):
            if (master, port) not in energies:
                continue
            watched = counts.watch.get(f"{name}:{port}")
            if watched is None:
                fail(f"no edge counts for {name} port {port}")
            for evaluation in evaluations:
                columns = counts.phase_columns(evaluation)
                duration = counts.total_duration(evaluation) * 1e-9
                exact = 0.0
                edges = 0
                for column in columns:
                    for state, count in watched.get(PHASES[column], {}).items():
                        edges += count
                        exact += count * sum(value for condition, value in energies[(master, port)]
                                             if condition_holds(condition, port, state))
                duties = {}
                for pin in ("MEN", "WEN", "REN"):
                    position = counts.index[pins[f"{port}_{pin}"]]
                    duties[f"{port}_{pin}"] = counts.high[position, columns].sum() * 1e-9 / duration
                clock = counts.index[pins[f"{port}_CLK"]]
                rises = counts.rises[clock, columns].sum()
                model = rises * sum(value * condition_probability(condition, port, duties)
                                    for condition, value in energies[(master, port)])
                rows.append((name, port, evaluation, edges, exact * 1e-12 / duration, model * 1e-12 / duration))
    return rows


# Breakdown of one run

def breakdown(arguments):
    netlist = load_netlist(arguments.netlist, arguments.cache)
    counts = Counts(arguments.counts)
    libraries = arguments.liberty
    directions = liberty_directions(libraries)
    sequential = liberty_sequential(libraries) - {CLOCK_GATE}
    sta = pathlib.Path(arguments.sta)
    # The database escapes brackets inside names
    clock_nets = {re.sub(r"\\(.)", r"\1", net) for net in (sta / "clock_nets.txt").read_text().split()}
    known = set(netlist.ports)
    for _, pins in netlist.instances.values():
        known.update(pins.values())
    strangers = sorted(clock_nets - known)
    if strangers:
        fail(f"{len(strangers)} clock nets of the database are not in the netlist, {strangers[0]} first")
    evaluations = [line for line in (sta.parent / "saif" / "evaluations.txt").read_text().split() if line]
    main_evaluations = [name for name in evaluations if not name.endswith("_clock")]
    if "run" not in main_evaluations:
        fail("no evaluation of the whole run")
    for name in main_evaluations:
        if f"{name}_clock" not in evaluations:
            fail(f"no register clock evaluation for {name}")

    clock_result = json.loads(pathlib.Path(arguments.clocks).read_text())
    if clock_result.get("run") != arguments.run:
        fail(f"{arguments.clocks} holds the clock check of another run")

    note("assigning units")
    design = Design(netlist, directions, sequential, clock_nets)
    results = {name: Evaluation(sta / f"{name}.tsv") for name in evaluations}

    # The database and the netlist must hold the same cells
    run = results["run"]
    for name, (master, _) in netlist.instances.items():
        if run.master.get(name) != master:
            fail(f"instance {name} ({master}) is {run.master.get(name)} in the database")
    physical = sorted(set(run.power) - set(netlist.instances))
    physical_power = sum(sum(run.power[name]) for name in physical)

    # Pins left unannotated must be unconnected outputs
    for name in evaluations:
        text = (sta / f"{name}_unannotated.txt").read_text()
        listed = re.findall(r"^\s+(\S+/\S+)\s*$", text, flags=re.M)
        if len(listed) != results[name].unannotated:
            fail(f"{name}: {results[name].unannotated} unannotated pins, {len(listed)} listed")
        for path in listed:
            instance, pin = path.rsplit("/", 1)
            entry = netlist.instances.get(instance)
            if entry is None or pin in entry[1] or pin_direction(directions, entry[0], pin) != "output":
                fail(f"{name}: pin {path} has no activity and is not an unconnected output")

    report = []
    result = {"run": arguments.run, "netlist": str(arguments.netlist), "cycles": counts.cycles,
              "duration_ns": counts.duration, "evaluations": {}}

    def out(line=""):
        report.append(line)

    # Classes
    classes = {}
    for name in main_evaluations:
        power = results[name].power
        clock_only = results[f"{name}_clock"].power
        sums = dict.fromkeys(CLASSES, 0.0)
        for instance, (internal, switching, leakage) in power.items():
            sums["leakage"] += leakage
            kind = design.kind.get(instance)
            if kind is None:
                sums["combinational"] += internal + switching
            elif instance in design.clock_cells:
                sums["clock network"] += internal + switching
            elif kind == "register":
                edge = clock_only[instance][0]
                sums["register clock"] += edge
                sums["register internal"] += internal - edge + switching
            elif kind == "macro":
                sums["SRAM macros"] += internal + switching
            else:
                sums["combinational"] += internal + switching
        if abs(sum(sums.values()) - results[name].total()) > 1e-4 * results[name].total():
            fail(f"classes of {name} add up to {sum(sums.values()) * 1e3:.4f} mW, "
                 f"not to the total {results[name].total() * 1e3:.4f} mW")
        classes[name] = sums

    columns = ["run"] + [name for name in AVERAGED if name in main_evaluations]
    width = 14

    def table(title, rows, total_row=True):
        out(title)
        out("-" * len(title))
        out(f"{'':34}" + "".join(f"{column:>{width}}" for column in columns))
        for label, values in rows:
            out(f"{label:34}" + "".join(f"{values.get(column, 0.0) * 1e3:>{width}.3f}" for column in columns))
        if total_row:
            totals = {column: results[column].total() for column in columns}
            out(f"{'total':34}" + "".join(f"{totals[column] * 1e3:>{width}.3f}" for column in columns))
        out()

    out(f"Power of Gilia-ACQ, run {arguments.run}, typical corner (mW)")
    out()
    out(f"Netlist {arguments.netlist}")
    out(f"Activity: the run simulated on that netlist, counted at the end of each time step, "
        f"{sum(counts.cycles.values())} cycles")
    out()
    class_rows = []
    for label in CLASSES:
        class_rows.append((label, {column: classes[column][label] for column in columns}))
    table("Power by class", class_rows)
    out("Register clock is the internal power of the registers in a second evaluation with every")
    out("register pin but the clock at zero activity. It belongs to the clock network and is taken")
    out("out of register internal.")
    out()

    # Units
    unit_sums = {column: dict.fromkeys(UNITS, 0.0) for column in columns}
    rule_sums = collections.defaultdict(lambda: [0, 0.0])
    for column in columns:
        for instance, values in results[column].power.items():
            unit = design.unit.get(instance, "other")
            unit_sums[column][unit] += sum(values)
            if column == "run":
                rule = design.rule.get(instance, "physical cell outside the netlist: other")
                rule_sums[rule][0] += 1
                rule_sums[rule][1] += sum(values)
    table("Power by unit", [(unit, {column: unit_sums[column][unit] for column in columns}) for unit in UNITS])
    out("Units by rule, whole run")
    out("------------------------")
    out(f"{'rule':58}{'instances':>10}{'mW':>12}")
    for rule, (number, power) in sorted(rule_sums.items(), key=lambda item: -item[1][1]):
        out(f"{rule:58}{number:>10}{power * 1e3:>12.3f}")
    out()

    # Phases
    run_energy = results["run"].total() * counts.total_duration("run")
    out("Power by phase")
    out("--------------")
    out(f"{'phase':16}{'cycles':>10}{'mW':>12}{'energy nJ':>14}{'share':>10}")
    phase_energy = 0.0
    for phase in PHASES:
        cycles = counts.cycles[phase]
        if phase in main_evaluations:
            power = results[phase].total()
            energy = power * counts.duration[phase]
            phase_energy += energy
            out(f"{phase:16}{cycles:>10}{power * 1e3:>12.3f}{energy * 1e-9 * 1e9:>14.1f}"
                f"{energy / run_energy * 100:>9.1f}%")
        else:
            out(f"{phase:16}{cycles:>10}{'':>12}{'':>14}{'':>10}  (not evaluated)")
    out(f"{'run':16}{sum(counts.cycles.values()):>10}{results['run'].total() * 1e3:>12.3f}"
        f"{run_energy * 1e-9 * 1e9:>14.1f}{100.0:>9.1f}%")
    out(f"The evaluated phases hold {phase_energy / run_energy * 100:.2f}% of the run's energy; the rest is reset")
    out("and the difference between the run's own evaluation and the sum of its phases.")
    out()
    out("Phase runs (first cycle, phase)")
    items = [f"{first} {phase}" for first, phase in counts.runs]
    for start in range(0, len(items), 6):
        out("  " + ", ".join(items[start:start + 6]))
    out()

    # Clock gates
    gates = []
    for name, kind in design.kind.items():
        if kind != "gate":
            continue
        output = [net for pin, net in design.outputs[name] if pin == "GCLK"]
        if not output or output[0] not in counts.index:
            fail(f"clock gate {name} has no counted output")
        position = counts.index[output[0]]
        cells, sinks = design.clock_fanout(name)
        clocked = sum(sum(results["run"].power[item]) for item in cells + sinks)
        shares = {}
        for column in columns:
            phase_columns = counts.phase_columns(column)
            cycles = counts.total_cycles(column)
            shares[column] = counts.rises[position, phase_columns].sum() / cycles if cycles else 0.0
        gates.append((clocked, name, len(sinks), shares))
    gates.sort(key=lambda item: -item[0])
    out("Clock gates by the power of the clock cells and sinks below them (whole run), with the")
    out("share of cycles in which the gated clock pulsed")
    out("-" * 92)
    out(f"{'gate':62}{'sinks':>6}{'clocked mW':>11}" + "".join(f"{column[:6]:>8}" for column in columns))
    spare_gates = [gate for gate in gates if gate[1].startswith(SPARE_PREFIX)]
    for clocked, name, sinks, shares in gates:
        if name.startswith(SPARE_PREFIX):
            continue
        label = name.removesuffix(".u_cell")
        out(f"{label:62}{sinks:>6}{clocked * 1e3:>11.3f}"
            + "".join(f"{shares[column] * 100:>7.1f}%" for column in columns))

    # Fold the spare modules' gates into one row, with their largest share
    if spare_gates:
        label = f"spare_*_gate ({len(spare_gates)} gates, largest share)"
        out(f"{label:62}{sum(gate[2] for gate in spare_gates):>6}{sum(gate[0] for gate in spare_gates) * 1e3:>11.3f}"
            + "".join(f"{max(gate[3][column] for gate in spare_gates) * 100:>7.1f}%" for column in columns))
    out()

    # Clock checks
    out("Clock checks on the simulated netlist")
    out("-------------------------------------")
    if clock_result["gates"] is None:
        out(f"Gated clocks in the idle stretch: not checked, because this is not run {IDLE_RUN}.")
    else:
        entry = clock_result["gates"]
        out(f"Gated clocks in the idle stretch (cycles {entry['checked_from_cycle']} to "
            f"{entry['stretch_first_cycle'] + entry['stretch_cycles'] - 1}): {len(entry['pulsed'])} of "
            f"{entry['gates']} clock gates pulsed.")
        for name, rises, last in entry["pulsed"]:
            out(f"  {name} pulsed {plural(rises, 'time')}, last in cycle {last}")
        for name, rises, last in entry["settling"]:
            out(f"In the stretch's first {IDLE_SETTLE_CYCLES} cycles {name} pulsed {plural(rises, 'time')}, last in cycle {last} "
                f"(listed, not checked).")
        if entry["pulsed_in_short_idle_runs"]:
            most = max(rises for _, rises in entry["pulsed_in_short_idle_runs"])
            out(f"In the shorter idle phase runs {len(entry['pulsed_in_short_idle_runs'])} clock gates pulsed, "
                f"at most {most} times each (listed, not checked).")
    if clock_result["spares"] is None:
        out("Spare flop clocks: not checked, because the netlist holds no spare flop.")
    else:
        entry = clock_result["spares"]
        out(f"Spare flop clocks over the whole run ({entry['cycles']} cycles): {len(entry['clocked'])} of "
            f"{entry['flops']} spare flops took clock edges.")
        for name, net, rises, toggles in entry["clocked"]:
            out(f"  {name}: {rises} rising edges ({toggles} edges) on clock net {net}")
    out("Result: " + ("FAIL, " + "; ".join(clock_result["failures"]) if clock_result["failures"] else "pass"))
    out()

    # Spare cells
    spare_rows = collections.OrderedDict((label, {"instances": 0, "power": dict.fromkeys(columns, 0.0),
                                                  "leakage": dict.fromkeys(columns, 0.0)})
                                         for label in ["flops", "clock gates", "tie cells", "logic gates",
                                                       "clock cells serving only spares", "data cells of spare flops"])
    for name, unit in design.unit.items():
        if unit != "spare cells":
            continue
        master = netlist.instances[name][0]
        if not name.startswith(SPARE_PREFIX):
            label = "clock cells serving only spares" if name in design.clock_cells else "data cells of spare flops"
        elif design.kind[name] == "register":
            label = "flops"
        elif design.kind[name] == "gate":
            label = "clock gates"
        elif master.startswith("sg13g2_tie"):
            label = "tie cells"
        else:
            label = "logic gates"
        spare_rows[label]["instances"] += 1
        for column in columns:
            values = results[column].power[name]
            spare_rows[label]["power"][column] += sum(values)
            spare_rows[label]["leakage"][column] += values[2]
    spare_instances = sum(row["instances"] for row in spare_rows.values())
    spare_summary = {column: {"instances": spare_instances,
                              "total_mw": sum(row["power"][column] for row in spare_rows.values()) * 1e3,
                              "leakage_mw": sum(row["leakage"][column] for row in spare_rows.values()) * 1e3}
                     for column in columns}
    if spare_instances:
        title = "Spare cells by kind, the instances of the unit spare cells (uW)"
        out(title)
        out("-" * len(title))
        out(f"{'':40}" + "".join(f"{column:>{width}}" for column in columns))
        for label, row in spare_rows.items():
            out(f"{label + ' (' + str(row['instances']) + ')':40}"
                + "".join(f"{row['power'][column] * 1e6:>{width}.3f}" for column in columns))
        out(f"{'total':40}" + "".join(f"{spare_summary[column]['total_mw'] * 1e3:>{width}.3f}" for column in columns))
        out(f"{'of which leakage':40}"
            + "".join(f"{spare_summary[column]['leakage_mw'] * 1e3:>{width}.3f}" for column in columns))
        out()
    else:
        out("Spare cells: none in this netlist.")
        out()

    # Memory clock energy
    rows = macro_check(design, counts, libraries, columns)
    out("Memory clock pins: energy from the enable states counted at every edge, against the")
    out("product of the enables' duties that treats them as independent (mW, all macros)")
    out("-" * 86)
    out(f"{'macro and port':40}" + "".join(f"{column:>{width}}" for column in columns))
    grouped = collections.defaultdict(lambda: collections.defaultdict(lambda: [0.0, 0.0]))
    for name, port, evaluation, edges, exact, model in rows:
        label = ("snapshot" if "u_snapshot" in name else "accumulator") + f" port {port}"
        grouped[label][evaluation][0] += exact
        grouped[label][evaluation][1] += model
    correction = dict.fromkeys(columns, 0.0)
    for label in sorted(grouped):
        out(f"{label + ', counted':40}" + "".join(f"{grouped[label][column][0] * 1e3:>{width}.3f}" for column in columns))
        out(f"{label + ', independent':40}" + "".join(f"{grouped[label][column][1] * 1e3:>{width}.3f}" for column in columns))
        for column in columns:
            correction[column] += grouped[label][column][0] - grouped[label][column][1]
    out(f"{'difference, all ports':40}" + "".join(f"{correction[column] * 1e3:>{width}.3f}" for column in columns))
    out()

    # Annotation and cells outside the netlist
    out(f"Pins left to the default activity: {results['run'].unannotated}, every one an unconnected output.")
    out(f"Physical cells in the database outside the netlist: {len(physical)}, {physical_power * 1e3:.4f} mW.")
    out()

    for column in columns:
        result["evaluations"][column] = {
            "total_mw": results[column].total() * 1e3,
            "classes_mw": {label: classes[column][label] * 1e3 for label in CLASSES},
            "units_mw": {unit: unit_sums[column][unit] * 1e3 for unit in UNITS},
            "memory_clock_difference_mw": correction[column] * 1e3,
            "internal_mw": results[column].design[0] * 1e3,
            "switching_mw": results[column].design[1] * 1e3,
            "leakage_mw": results[column].design[2] * 1e3,
        }
    result["gates"] = [{"gate": name, "sinks": sinks, "clocked_mw": clocked * 1e3,
                        "open": {column: shares[column] for column in columns}}
                       for clocked, name, sinks, shares in gates]
    result["rules"] = {rule: {"instances": number, "mw": power * 1e3} for rule, (number, power) in rule_sums.items()}
    result["clocks"] = clock_result
    result["spares"] = spare_summary
    folder = pathlib.Path(arguments.out)
    (folder / "power.txt").write_text("\n".join(report) + "\n")
    (folder / "power.json").write_text(json.dumps(result, indent=1) + "\n")
    note(f"run {arguments.run}: {results['run'].total() * 1e3:.3f} mW over {sum(counts.cycles.values())} cycles")
    note(f"report in {folder / 'power.txt'}")


# Summary of the runs and the average over a real pass

# A real pass captures 8,184 samples at 6.138 Msps, about 133,336 cycles at 100 MHz.
REAL_CAPTURE_CYCLES = 133336
PASS_PHASES = ["configuration", "capture", "fill", "accumulation"]


def summary(arguments):
    folder = pathlib.Path(arguments.out)
    lines = ["Gilia-ACQ power summary, typical corner", ""]
    results = {}
    status = 0
    clock_failures = []
    for run in arguments.runs:
        path = folder / run / "power.json"
        if not path.exists():
            lines.append(f"Run {run}: no result (absent or failed, see its log)")
            lines.append("")
            status = 1
            continue
        result = json.loads(path.read_text())
        results[run] = result
        evaluations = result["evaluations"]
        lines.append(f"Run {run}: {evaluations['run']['total_mw']:.3f} mW over {sum(result['cycles'].values())} cycles "
                     f"(netlist {result['netlist']})")
        lines.append(f"  {'phase':16}{'cycles':>10}{'mW':>12}")
        for phase in PHASES:
            power = evaluations.get(phase, {}).get("total_mw")
            shown = f"{power:>12.3f}" if power is not None else f"{'':>12}"
            lines.append(f"  {phase:16}{result['cycles'][phase]:>10}{shown}")
        spares = result.get("spares", {}).get("run")
        if spares and spares["instances"]:
            lines.append(f"  spare cells: {spares['instances']} instances, {spares['total_mw'] * 1e3:.3f} uW, "
                         f"of which leakage {spares['leakage_mw'] * 1e3:.3f} uW")
        clocks = result.get("clocks")
        if clocks is None:
            lines.append("  clock check: no result in power.json")
            clock_failures.append(run)
        else:
            gates = clocks["gates"]
            if gates is not None:
                lines.append(f"  idle stretch: {len(gates['pulsed'])} of {gates['gates']} clock gates pulsed in cycles "
                             f"{gates['checked_from_cycle']} to {gates['stretch_first_cycle'] + gates['stretch_cycles'] - 1}")
            flops = clocks["spares"]
            if flops is None:
                lines.append("  spare flops: none in the netlist, not checked")
            else:
                lines.append(f"  spare flops: {len(flops['clocked'])} of {flops['flops']} took clock edges")
            if clocks["failures"]:
                lines.append("  clock check FAIL: " + "; ".join(clocks["failures"]))
                clock_failures.append(run)
        lines.append("")

    lines.append("Average over a real pass")
    lines.append("------------------------")
    workload = results.get("workload")
    capture = results.get("capture_rate")
    average_status = 0
    if workload is None:
        lines.append("The average cannot be given: run workload has no result.")
        average_status = 1
    else:
        source = capture
        label = "run capture_rate"
        if capture is None or "capture" not in capture["evaluations"]:
            lines.append("The average cannot be given: run capture_rate has no capture power.")
            lines.append("The figures below take the workload run's capture power as a stand-in, with samples")
            lines.append("on every cycle, and are not the real-pass average.")
            source = workload
            label = "STAND-IN: run workload"
            average_status = 1
        weights = {phase: workload["cycles"][phase] for phase in PASS_PHASES}
        weights["capture"] = REAL_CAPTURE_CYCLES
        powers = {phase: workload["evaluations"][phase]["total_mw"] for phase in PASS_PHASES if phase != "capture"}
        powers["capture"] = source["evaluations"]["capture"]["total_mw"]
        corrections = {phase: workload["evaluations"][phase]["memory_clock_difference_mw"]
                       for phase in PASS_PHASES if phase != "capture"}
        corrections["capture"] = source["evaluations"]["capture"]["memory_clock_difference_mw"]
        lines.append(f"  {'phase':16}{'cycles':>10}{'mW':>12}  source")
        for phase in PASS_PHASES:
            origin = label if phase == "capture" else "run workload"
            lines.append(f"  {phase:16}{weights[phase]:>10}{powers[phase]:>12.3f}  {origin}")
        cycles = sum(weights.values())
        average = sum(weights[phase] * powers[phase] for phase in PASS_PHASES) / cycles
        corrected = sum(weights[phase] * (powers[phase] + corrections[phase]) for phase in PASS_PHASES) / cycles
        prefix = "Stand-in average" if average_status else "Average"
        lines.append(f"  {prefix} over {cycles} cycles: {average:.3f} mW")
        lines.append(f"  {prefix} with the memory clock energy of the counted enable states: {corrected:.3f} mW")
    lines.append("")
    (folder / "power.txt").write_text("\n".join(lines))
    print("\n".join(lines), flush=True)
    if average_status:
        print("POWER FAIL: the real-pass average cannot be given")
    if status:
        print("POWER FAIL: runs without a result: " + " ".join(run for run in arguments.runs if run not in results))
    if clock_failures:
        print("POWER FAIL: runs whose clock check failed: " + " ".join(clock_failures))
    sys.exit(1 if status or average_status or clock_failures else 0)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("prepare", help="write the activity counter's watch file")
    command.add_argument("netlist")
    command.add_argument("--cache", required=True)
    command.add_argument("--watch", required=True)
    command.add_argument("--liberty", nargs="+", required=True)
    command.add_argument("--period", type=float, default=10.0)
    command.set_defaults(function=prepare)

    command = commands.add_parser("saif", help="write one SAIF per phase and for the run")
    command.add_argument("netlist")
    command.add_argument("counts")
    command.add_argument("--cache", required=True)
    command.add_argument("--liberty", nargs="+", required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(function=write_saif)

    command = commands.add_parser("clocks", help="check the gated and spare clocks of one run")
    command.add_argument("netlist")
    command.add_argument("counts")
    command.add_argument("--run", required=True)
    command.add_argument("--cache", required=True)
    command.add_argument("--liberty", nargs="+", required=True)
    command.add_argument("--out", required=True)
    command.add_argument("--require-spares", action="store_true")
    command.set_defaults(function=check_clocks)

    command = commands.add_parser("report", help="break the power of one run down")
    command.add_argument("netlist")
    command.add_argument("counts")
    command.add_argument("--run", required=True)
    command.add_argument("--cache", required=True)
    command.add_argument("--liberty", nargs="+", required=True)
    command.add_argument("--sta", required=True)
    command.add_argument("--clocks", required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(function=breakdown)

    command = commands.add_parser("summary", help="summarize the runs and average a real pass")
    command.add_argument("out")
    command.add_argument("runs", nargs="+")
    command.set_defaults(function=summary)

    arguments = parser.parse_args()
    arguments.function(arguments)


if __name__ == "__main__":
    main()
