#!/usr/bin/env python3
"""deliberate test bug for scripts/check_lef.tcl

Writes a copy of the abstract with one fault, chosen by name:
  moved      config_out_flit[3] one Metal3 track (0.42 um) above config_in_flit[3]
  top_metal  an obstruction on TopMetal2, which is left to the chip
The LEF check must then fail on 'are not mirrored' or on 'left to the chip: TopMetal2'.
Never use the copy for anything but the check.
"""

import re
import sys

PIN = "config_out_flit[3]"
SHIFT = 0.42


def move_pin(text):
    start = text.find(f"  PIN {PIN}\n")
    end = text.find(f"  END {PIN}\n", start)
    if start < 0 or end < 0:
        return None, f"{PIN} not found"

    def shift(rect):
        x0, y0, x1, y1 = (float(value) for value in rect.group(2).split())
        return f"{rect.group(1)}{x0:g} {y0 + SHIFT:g} {x1:g} {y1 + SHIFT:g} ;"

    pin, count = re.subn(r"(RECT\s+)([-\d.]+\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+)\s*;", shift, text[start:end])
    if count != 1:
        return None, f"{PIN} has {count} shapes, not one"
    return text[:start] + pin + text[end:], f"moved {PIN} {SHIFT} um north"


def add_top_metal(text):
    obstruction = re.search(r"^  OBS\n(.*?)^  END\n", text, re.S | re.M)
    if not obstruction:
        return None, "no obstruction section"
    shape = "    LAYER TopMetal2 ;\n     RECT  100 100 110 2000 ;\n"
    return text[:obstruction.end(1)] + shape + text[obstruction.end(1):], "added a TopMetal2 obstruction"


def main():
    faults = {"moved": move_pin, "top_metal": add_top_metal}
    if len(sys.argv) != 4 or sys.argv[1] not in faults:
        print("usage: tests/faults/lef_damage.py moved|top_metal ABSTRACT.lef DAMAGED.lef")
        return 1
    fault, source, damaged = sys.argv[1:]
    text, message = faults[fault](open(source).read())
    if text is None:
        print(f"damage: {message} in {source}")
        return 1
    open(damaged, "w").write(text)
    print(f"damage: {message}, wrote {damaged}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
