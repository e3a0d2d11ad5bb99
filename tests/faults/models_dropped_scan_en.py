#!/usr/bin/env python3
"""deliberate test bug for scripts/check_models.tcl

Writes a copy of a Liberty view in which scan_en has no timing groups, as in a view built
from the functional mode alone. The model check must then fail on 'setup scan_en', which
the block times in the shift mode.
"""

import re
import sys

PIN = "scan_en"


def main():
    if len(sys.argv) != 3:
        print("usage: tests/faults/models_dropped_scan_en.py VIEW.lib DAMAGED.lib")
        return 1
    source, damaged = sys.argv[1:]
    text = open(source).read()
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

    # Keep the pin's attributes and drop its timing groups
    timing_count = len(re.findall(r'\btiming\s*\(', group))
    if not timing_count:
        print(f"damage: {PIN} has no timing group in {source}")
        return 1
    attributes = re.findall(r'^\s*(?:direction|capacitance)\s*:[^;]*;', group, re.M)
    bare = f'pin("{PIN}") {{\n' + "\n".join(attributes) + "\n    }"
    open(damaged, "w").write(text[:start.start()] + bare + text[position + 1:])
    print(f"damage: {timing_count} timing groups of {PIN} dropped, wrote {damaged}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
