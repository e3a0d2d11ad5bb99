#!/usr/bin/env python3
"""deliberate test bug for scripts/macro_edge_markers.py

Writes a copy of a DRC marker database with one M2.b marker added on the top edge of the
first SRAM placed in the DEF, where two stacked macros would meet. The check must then end
with MARKERS FAIL.
"""

import re
import sys

import klayout.db as kdb
import klayout.rdb as rdb


def main():
    if len(sys.argv) != 4:
        print("usage: tests/faults/macro_edge_marker.py FINAL.def MARKERS.lyrdb DAMAGED.lyrdb")
        return 1
    def_path, source, damaged = sys.argv[1:]
    text = open(def_path).read()
    dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    found = re.search(r"-\s+(\S+)\s+RM_IHPSG13_2P_1024x32_c2_bm_bist\s+\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                      text)
    if not found:
        print(f"no accumulator SRAM placed in {def_path}")
        return 1
    x, y = int(found.group(2)) / dbu, int(found.group(3)) / dbu
    top = y + 385.37

    # Add the marker across the macro's top edge
    database = rdb.ReportDatabase("")
    database.load(source)
    category = database.category_by_path("M2.b") or database.create_category("M2.b")
    cell = next(database.each_cell(), None) or database.create_cell("gilia_acq")
    item = database.create_item(cell.rdb_id(), category.rdb_id())
    pair = kdb.DEdgePair(kdb.DEdge(x + 10.0, top - 0.03, x + 12.0, top - 0.03),
                         kdb.DEdge(x + 10.0, top + 0.10, x + 12.0, top + 0.10))
    item.add_value(rdb.RdbItemValue(pair))
    database.save(damaged)
    print(f"added an M2.b marker on the top edge of {found.group(1)} at y = {top:.2f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
