#!/usr/bin/env python3
"""Spare flop on an ungated leaf and a clock gate held open"""

import argparse
import collections
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from power_report import (CLOCK_GATE, SPARE_PREFIX, Netlist, fail, liberty_directions,  # noqa: E402
                          liberty_sequential, note, pin_direction)


def clock_root(net, driver, netlist, inputs):
    """Input port above a clock net through buffers and inverters, or None behind a gate or logic"""
    seen = set()
    while net not in seen:
        seen.add(net)
        source = driver.get(net)
        if source is None:
            return net if netlist.ports.get(net) == "input" else None
        master = netlist.instances[source][0]
        if master == CLOCK_GATE or len(inputs[source]) != 1:
            return None
        net = inputs[source][0]
    return None


def spelling_of(text, pin, net):
    """A net as the netlist writes it, taken from a pin that already names it"""
    for match in re.finditer(rf"\.{pin}\(\s*(\\\S+\s|[^()\s]+)\s*\)", text):
        raw = match.group(1)
        if raw.strip().removeprefix("\\") == net:
            return raw
    fail(f"net {net} is written on no {pin} pin of the netlist")


def rewrite_pin(text, instance, pin, spelling):
    """Connect one pin of an instance to a net written as given"""
    start = re.search(rf"(?<=\s)\\?{re.escape(instance)}\s*\(", text)
    if start is None:
        fail(f"instance {instance} not found in the netlist text")
    end = text.index(";", start.end())
    statement, count = re.subn(rf"\.{pin}\(\s*(\\\S+\s|[^()\s]+)\s*\)", lambda _: f".{pin}({spelling})",
                               text[start.start():end])
    if count != 1:
        fail(f"instance {instance} has {count} {pin} connections in the netlist text")
    return text[:start.start()] + statement + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--flop", default=f"{SPARE_PREFIX}00_flop_0")
    parser.add_argument("--gate", default="u_fft.u_control_gate.u_cell")
    arguments = parser.parse_args()

    note(f"reading {arguments.netlist}")
    netlist = Netlist(arguments.netlist)
    directions = liberty_directions(arguments.liberty)
    sequential = liberty_sequential(arguments.liberty) - {CLOCK_GATE}

    # Pick the spare flop, the named one when the netlist has it
    flops = sorted(name for name, (master, _) in netlist.instances.items()
                   if name.startswith(SPARE_PREFIX) and master in sequential)
    if not flops:
        fail(f"no spare flop in {arguments.netlist}")
    flop = arguments.flop if arguments.flop in flops else flops[0]
    old_net = netlist.instances[flop][1].get("CLK")
    if old_net is None:
        fail(f"spare flop {flop} has no clock connection")
    note(f"{len(flops)} spare flops, moving {flop} off net {old_net}")

    # Index drivers and connected inputs
    driver = {}
    inputs = collections.defaultdict(list)
    for name, (master, pins) in netlist.instances.items():
        for pin, net in pins.items():
            if pin_direction(directions, master, pin) == "output":
                driver[net] = name
            else:
                inputs[name].append(net)

    # Find the ungated leaf with the most registers outside the spares
    registers = collections.defaultdict(list)
    for name, (master, pins) in netlist.instances.items():
        if master in sequential and not name.startswith(SPARE_PREFIX) and "CLK" in pins:
            registers[pins["CLK"]].append(name)
    leaves = []
    for net, names in registers.items():
        root = clock_root(net, driver, netlist, inputs)
        if root is not None:
            leaves.append((-len(names), net, root))
    if not leaves:
        fail("no register clock net reaches a clock port through buffers alone")
    leaves.sort()
    _, new_net, root = leaves[0]
    names = sorted(registers[new_net])
    note(f"{len(leaves)} ungated register leaves, taking {new_net} from port {root} with {len(names)} registers, "
         f"{', '.join(names[:3])} first")

    text = pathlib.Path(arguments.netlist).read_text()
    spelling = spelling_of(text, "CLK", new_net)

    # Pick a control gate, whose registers only take their own value again when it is held open
    gates = sorted(name for name, (master, _) in netlist.instances.items()
                   if master == CLOCK_GATE and not name.startswith(SPARE_PREFIX) and "control_gate" in name)
    if not gates:
        fail(f"no control gate in {arguments.netlist}")
    gate = arguments.gate if arguments.gate in gates else gates[0]
    high = netlist.instances[flop][1].get("RESET_B")
    if high is None or driver.get(high) is None or netlist.instances[driver[high]][0] != "sg13g2_tiehi":
        fail(f"the reset of {flop} is not tied high by a cell")
    note(f"holding {gate} open with net {high}")
    high_spelling = spelling_of(text, "RESET_B", high)

    # Rewrite the two connections
    text = rewrite_pin(text, flop, "CLK", spelling)
    text = rewrite_pin(text, gate, "GATE", high_spelling)
    copy = pathlib.Path(arguments.copy)
    copy.parent.mkdir(parents=True, exist_ok=True)
    copy.write_text(text)

    # Check that only the two pins changed
    note(f"reading {copy}")
    changed = Netlist(copy)
    if changed.ports != netlist.ports or set(changed.instances) != set(netlist.instances):
        fail(f"{copy} differs from {arguments.netlist} in its ports or instances")
    differences = sorted(name for name in netlist.instances if changed.instances[name] != netlist.instances[name])
    if (differences != sorted([flop, gate]) or changed.instances[flop][1] != dict(netlist.instances[flop][1], CLK=new_net)
            or changed.instances[gate][1] != dict(netlist.instances[gate][1], GATE=high)):
        fail(f"{copy} differs from {arguments.netlist} in more than the clock of {flop} and the enable of {gate}")
    print(f"flop {flop}")
    print(f"net {new_net}")
    print(f"gate {gate}")
    note(f"{copy} written, {flop} clocked from {new_net}, {gate} held open")


if __name__ == "__main__":
    main()
