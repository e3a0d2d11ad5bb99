#!/usr/bin/env python3
"""deliberate test bug for scripts/scan_shift_sim.sh

Writes a copy of a netlist in which one scan flop, half way down the file's list of scan
flops, has its SCD tied to 0. The chain through it is cut there, so the simulation must end
with SCAN FAIL. A placed database is first written as Verilog with openroad.
"""

import os
import re
import subprocess
import sys
import tempfile


def main():
    if len(sys.argv) != 3:
        print("usage: tests/faults/scan_cut_chain.py NETLIST.v|DB.odb DAMAGED.v")
        return 1
    source, damaged = sys.argv[1:]
    if source.endswith(".odb"):
        with tempfile.TemporaryDirectory() as work:
            script = os.path.join(work, "write.tcl")
            verilog = os.path.join(work, "netlist.v")
            open(script, "w").write(f"read_db {source}\nwrite_verilog {verilog}\n")
            subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script],
                           check=True, stdout=subprocess.DEVNULL)
            text = open(verilog).read()
    else:
        text = open(source).read()

    # Tie off the SCD of the middle scan flop
    links = list(re.finditer(r"\.SCD\(([^()]*?)\s*\)", text))
    if not links:
        print("damage: no SCD pin found")
        return 1
    link = links[len(links) // 2]
    owner = re.findall(r"\n\s*\S+\s+(\\\S+|\S+)\s*\(", text[:link.start()])[-1]
    text = text[:link.start()] + ".SCD(1'b0)" + text[link.end():]
    open(damaged, "w").write(text)
    print(f"damage: tied SCD of {owner} to 0 (was {link.group(1).strip()}), wrote {damaged}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
