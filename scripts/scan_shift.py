#!/usr/bin/env python3
"""Scan chain trace and shift judge"""

import json
import re
import sys

CHAINS = 8

# Compare at least this many bits after each chain has filled
MIN_COMPARED = 256


def say(text):
    print(f"scan: {text}", flush=True)


def read_ports(paths):
    """Map each cell model to its input and output port names."""
    ports = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\bendmodule\b", text, re.S):
            name, body = match.groups()
            directions = {"input": set(), "output": set()}
            for declaration in re.finditer(r"\b(input|output)\s+(?:wire\s+|reg\s+|logic\s+)?(?:\[[^\]]*\]\s*)?([\w\s,]+?)\s*[;,)]", body):
                kind, names = declaration.groups()
                for port in names.split(","):
                    port = port.strip()
                    if port and port not in ("wire", "reg", "logic"):
                        directions[kind].add(port)
            ports[name] = directions
    return ports


def read_netlist(path, top):
    """Return the instances {name: (cell, {pin: net})}, the assigns and the ports of the top module."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
    match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        raise ValueError(f"{path} has no module {top}")
    instances = {}
    assigns = []
    for statement in match.group(1).split(";"):
        statement = statement.strip()
        if not statement or re.match(r"(input|output|inout|wire|reg|supply0|supply1|tri)\b", statement):
            continue
        if statement.startswith("assign"):
            parts = re.match(r"assign\s+(.*?)\s*=\s*(.*)$", statement, re.S)
            if not parts:
                raise ValueError(f"cannot read '{statement[:60]}'")
            assigns.append((parts.group(1).strip(), parts.group(2).strip()))
            continue
        parts = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not parts:
            if statement.startswith("(") or statement.startswith(")"):
                continue
            raise ValueError(f"cannot read '{statement[:60]}'")
        cell, name, body = parts.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,|$)", body, re.S):
            if net:
                pins[pin] = net.strip()
        instances[name] = (cell, pins)
    return instances, assigns


def trace(netlist, models, top):
    ports = read_ports(models)
    instances, assigns = read_netlist(netlist, top)
    missing = sorted({cell for cell, _ in instances.values() if cell not in ports})
    if missing:
        raise ValueError(f"no model for {', '.join(missing[:5])}")

    # Index the loads of every net
    loads = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in ports[cell]["input"]:
                loads.setdefault(net, []).append((name, pin))
    aliases = {}
    for left, right in assigns:
        aliases.setdefault(right, []).append(left)

    def kind(cell):
        directions = ports[cell]
        if len(directions["input"]) == 1 and len(directions["output"]) == 1 and "SCD" not in directions["input"]:
            return "inverter" if "inv" in cell else "buffer"
        return None

    def successors(net):
        found = []
        queue = [(net, 0)]
        seen = set()
        while queue:
            net, inverted = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            if re.fullmatch(r"scan_out\[\d+\]", net):
                found.append(("port", net, inverted))
            for alias in aliases.get(net, []):
                queue.append((alias, inverted))
            for name, pin in loads.get(net, []):
                cell, pins = instances[name]
                if pin == "SCD":
                    found.append(("flop", name, inverted))
                    continue
                role = kind(cell)
                if role:
                    output = next(iter(ports[cell]["output"]))
                    if output in pins:
                        queue.append((pins[output], inverted ^ (role == "inverter")))
        return found

    flops = {name for name, (cell, pins) in instances.items() if "SCD" in ports[cell]["input"]}
    say(f"{len(instances)} instances, {len(flops)} scan flops in {netlist}")
    chains = {}
    problems = []
    used = set()
    for chain in range(CHAINS):
        net = f"scan_in[{chain}]"
        members = []
        inversions = 0
        problem = None
        while True:
            following = successors(net)
            if len(following) != 1:
                where = f"after {members[-1]}" if members else f"at scan_in[{chain}]"
                problem = f"forks into {len(following)} branches {where}" if following else f"stops {where}"
                break
            role, target, inverted = following[0]
            inversions += inverted
            if role == "port":
                if target != f"scan_out[{chain}]":
                    problem = f"ends on {target}"
                break
            if target in used:
                problem = f"reaches {target} a second time"
                break
            used.add(target)
            members.append(target)
            cell, pins = instances[target]
            if "Q" not in pins:
                problem = f"stops at the open Q of {target}"
                break
            net = pins["Q"]
        if problem is None and inversions % 2:
            problem = "inverts its data"
        if problem:
            problems.append(f"chain {chain} {problem} ({len(members)} flops traced)")
            say(f"chain {chain}: {problem}, {len(members)} flops traced")
        else:
            chains[chain] = len(members)
            say(f"chain {chain}: {len(members)} flops")
    unchained = len(flops - used)
    if unchained:
        problems.append(f"{unchained} scan flops are on no traced chain")
    return {"flops": len(flops), "lengths": chains, "problems": problems}


def judge(dump_path, trace_path):
    traced = json.load(open(trace_path))
    lengths = {int(chain): length for chain, length in traced["lengths"].items()}
    rows = []
    for line in open(dump_path):
        fields = line.split()
        if len(fields) != 2 or any(len(field) != CHAINS or set(field) - {"0", "1"} for field in fields):
            print(f"scan: unreadable dump line '{line.strip()}'")
            return [f"unreadable dump line '{line.strip()}'"]
        rows.append(fields)
    say(f"{len(rows)} shift cycles in the dump")
    failures = []
    for chain in range(CHAINS):
        column = CHAINS - 1 - chain
        sent = [row[0][column] for row in rows]
        seen = [row[1][column] for row in rows]

        def matches(delay):
            return all(seen[cycle] == sent[cycle - delay] for cycle in range(delay, len(rows)))

        length = lengths.get(chain)
        if length is not None and len(rows) - length >= MIN_COMPARED and matches(length):
            say(f"chain {chain}: the pattern leaves scan_out[{chain}] after exactly {length} cycles, "
                f"{len(rows) - length} bits compared")
            continue
        found = [delay for delay in range(len(rows) - MIN_COMPARED + 1) if matches(delay)]
        if length is None:
            reason = f"chain {chain} was not traced, and scan_out[{chain}] " + \
                (f"shows the pattern after {found[0]} cycles" if found else "never shows the pattern")
        elif len(rows) - length < MIN_COMPARED:
            reason = f"chain {chain}: only {len(rows) - length} bits left to compare"
        else:
            reason = f"chain {chain}: traced {length} flops, but scan_out[{chain}] " + \
                (f"shows the pattern after {found[0]} cycles" if found else "never shows the pattern")
        say(f"FAIL {reason}")
        failures.append(reason)
    return failures + traced["problems"]


def main():
    if len(sys.argv) >= 5 and sys.argv[1] == "trace":
        netlist, output, *models = sys.argv[2:]
        try:
            result = trace(netlist, models, "gilia_acq")
        except (OSError, ValueError) as error:
            say(f"FAIL trace: {error}")
            return 1
        json.dump(result, open(output, "w"))
        lengths = list(result["lengths"].values())
        if lengths:
            say(f"chain lengths {min(lengths)} to {max(lengths)}")
        return 0
    if len(sys.argv) == 5 and sys.argv[1] == "judge":
        dump, trace_path, reason_path = sys.argv[2:]
        failures = judge(dump, trace_path)
        open(reason_path, "w").write("\n".join(failures) + ("\n" if failures else ""))
        return 1 if failures else 0
    print("usage: scan_shift.py trace NETLIST TRACE_JSON MODEL... | judge DUMP TRACE_JSON REASONS")
    return 2


if __name__ == "__main__":
    sys.exit(main())
