#!/usr/bin/env python3
"""deliberate test bug for scripts/abutted_sta.tcl

Writes a copy of a netlist in which every west register of the three chains takes its clock
through eight added delay cells. Across the abutment the east instance then captures more than
a nanosecond late, so the fast-corner hold check must end with ABUTTED FAIL.
"""

import re
import sys

STAGES = 8
CELL = "sg13g2_dlygate4sd3_1"


def main():
    if len(sys.argv) != 3:
        print("usage: tests/faults/abutted_late_capture.py NETLIST.v DAMAGED.v")
        return 1
    source, damaged = sys.argv[1:]
    text = open(source).read()

    # Move the west chain registers onto delayed copies of their clock nets
    pattern = re.compile(r"(\n\s*\S+\s+\\u_(?:sample|config|report)_chain\.west_\S+_reg\s*\((?:[^;]*?))\.CLK\(([^()]*?)\s*\)")
    delayed = {}

    def late(match):
        clock = match.group(2).strip()
        if clock not in delayed:
            delayed[clock] = f"fault_late_clock_{len(delayed)}"
        return f"{match.group(1)}.CLK({delayed[clock]})"

    text, moved = pattern.subn(late, text)
    if not moved:
        print("damage: no west chain register found")
        return 1

    # Declare the new nets ahead of the first instance, and add the delay chains at the end
    wires = []
    cells = []
    for clock, name in delayed.items():
        nets = [clock] + [f"{name}_{stage}" for stage in range(1, STAGES)] + [name]
        wires += [f" wire {net};" for net in nets[1:]]
        for stage in range(STAGES):
            # An escaped name ends at white space
            source_net = nets[stage] + (" " if nets[stage].startswith("\\") else "")
            cells.append(f" {CELL} {name}_delay_{stage} (.A({source_net}), .X({nets[stage + 1]}));")
    first = re.search(r"\n\s*(sg13g2_|RM_)", text).start()
    text = text[:first] + "\n" + "\n".join(wires) + text[first:]
    end = text.rindex("endmodule")
    text = text[:end] + "\n".join(cells) + "\n" + text[end:]
    open(damaged, "w").write(text)
    print(f"damage: {moved} west chain registers clocked through {STAGES} x {CELL} on {len(delayed)} clock nets, wrote {damaged}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
