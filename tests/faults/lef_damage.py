#!/usr/bin/env python3
"""deliberate test bug for scripts/check_lef.tcl

Writes a copy of the abstract with one fault, chosen by name:
  moved      config_out_flit[3] one Metal3 track (0.42 um) above config_in_flit[3]
  top_metal  an obstruction on TopMetal2, which is left to the chip
  no_gate    the gate area of the input report_in_data[7] dropped
  no_diff    the diffusion area of the output report_out_valid dropped
  metal      the Metal3 partial metal area of the input config_in_flit[5] 0.02 um2 larger
The LEF checks must then fail on 'are not mirrored', on 'left to the chip: TopMetal2', on
a missing gate or diffusion area, or on a metal area that differs from the database.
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


def pin_span(text, pin):
    start = text.find(f"  PIN {pin}\n")
    end = text.find(f"  END {pin}\n", start)
    return (start, end) if start >= 0 and end >= 0 else (None, None)


def drop_line(text, pin, keyword):
    start, end = pin_span(text, pin)
    if start is None:
        return None, f"{pin} not found"
    block, count = re.subn(rf"^\s*{keyword} [^\n]*\n", "", text[start:end], flags=re.M)
    if count != 1:
        return None, f"{pin} has {count} {keyword} lines, not one"
    return text[:start] + block + text[end:], f"dropped the {keyword} of {pin}"


def drop_gate(text):
    return drop_line(text, "report_in_data[7]", "ANTENNAGATEAREA")


def drop_diff(text):
    return drop_line(text, "report_out_valid", "ANTENNADIFFAREA")


def change_metal(text):
    pin = "config_in_flit[5]"
    start, end = pin_span(text, pin)
    if start is None:
        return None, f"{pin} not found"

    def grow(match):
        return f"{match.group(1)}{float(match.group(2)) + 0.02:.4f}{match.group(3)}"

    block, count = re.subn(r"(ANTENNAPARTIALMETALAREA )([-\d.]+)( LAYER Metal3 ;)", grow, text[start:end])
    if count != 1:
        return None, f"{pin} has {count} Metal3 partial metal areas, not one"
    return text[:start] + block + text[end:], f"made the Metal3 partial metal area of {pin} 0.02 um2 larger"


def main():
    faults = {"moved": move_pin, "top_metal": add_top_metal, "no_gate": drop_gate, "no_diff": drop_diff,
              "metal": change_metal}
    if len(sys.argv) != 4 or sys.argv[1] not in faults:
        print(f"usage: tests/faults/lef_damage.py {'|'.join(faults)} ABSTRACT.lef DAMAGED.lef")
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
