#!/usr/bin/env python3
"""deliberate test bug for scripts/check_models.tcl

Writes a copy of an early Liberty view in which the clock-to-output delay of
sample_out_valid is 0.2 ns later, as if its earliest path were lost and a neighbour's
hold check read the arc too late. The model check must then fail on
'early delay sample_out_valid'.
"""

import re
import sys

PIN = "sample_out_valid"
SHIFT = 0.2


def main():
    if len(sys.argv) != 3:
        print("usage: tests/faults/models_early_arc.py VIEW_early.lib DAMAGED_early.lib")
        return 1
    source, damaged = sys.argv[1:]
    text = open(source).read()
    if not re.search(r'^\s*library\s*\(\s*"?\w+_early"?\s*\)', text, re.M):
        print(f"damage: {source} is not an early view")
        return 1
    start = re.search(r'pin\s*\(\s*"?' + re.escape(PIN) + r'"?\s*\)\s*\{', text)
    if not start:
        print(f"damage: {PIN} not found in {source}")
        return 1

    # Find the end of the pin group by its braces
    depth = 0
    for position in range(start.end() - 1, len(text)):
        depth += {"{": 1, "}": -1}.get(text[position], 0)
        if depth == 0:
            break
    group = text[start.start():position + 1]

    # Delay the values of the delay tables, leaving their index and the transitions alone
    def delay(table):
        values = re.sub(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?",
                        lambda number: f"{float(number.group(0)) + SHIFT:.5f}", table.group(2))
        return table.group(1) + values + table.group(3)

    changed, count = re.subn(r'((?:cell_rise|cell_fall)\s*\([^)]*\)\s*\{[^}]*?values\s*\(\s*)([^)]*)(\))',
                             delay, group)
    if not count:
        print(f"damage: {PIN} has no delay table")
        return 1
    open(damaged, "w").write(text[:start.start()] + changed + text[position + 1:])
    print(f"damage: {count} early delay tables of {PIN} delayed by {SHIFT} ns, wrote {damaged}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
