#!/usr/bin/env python3
# Macro edge markers
"""Count the DRC markers inside and along the SRAM macros.

Sign-off treats the kit's SRAMs as black boxes, so markers between their own shapes do not
count there. This fails on every marker of the deck's databases on the placed layout that
lies within the largest spacing rule among the macros' layers of a macro outline. It also
lists every marker of a macro layout run alone, which is the kit's and not the placement's.
"""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as kdb
import klayout.rdb as rdb

# NW.b1, the widest spacing between macro shapes
GROW_UM = 1.80


def fail(reason):
    print(f"MARKERS FAIL: {reason}")
    sys.exit(1)


def macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        name = None
        for line in Path(path).read_text().splitlines():
            found = re.match(r"\s*MACRO\s+(\S+)", line)
            if found:
                name = found.group(1)
            found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if found and name:
                sizes[name] = (float(found.group(1)), float(found.group(2)))
    return sizes


def macro_boxes(def_path, sizes):
    text = Path(def_path).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        fail(f"{def_path} has no UNITS line")
    dbu = float(units.group(1))
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not components:
        fail(f"{def_path} has no COMPONENTS section")
    boxes = []
    for entry in components.group(1).split(";"):
        found = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                          entry, re.S)
        if not found or found.group(2) not in sizes:
            continue
        name, master, x, y, orientation = found.groups()
        width, height = sizes[master]
        if orientation in ("W", "E", "FW", "FE"):
            width, height = height, width
        x0, y0 = int(x) / dbu, int(y) / dbu
        boxes.append((name, kdb.DBox(x0, y0, x0 + width, y0 + height)))
    return boxes


def marker_box(value):
    if value.is_polygon():
        return value.polygon().bbox()
    if value.is_edge_pair():
        return value.edge_pair().bbox()
    if value.is_box():
        return value.box()
    if value.is_edge():
        return value.edge().bbox()
    if value.is_path():
        return value.path().bbox()
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="the final DEF, for the macro places")
    parser.add_argument("reports", nargs="+", help="the deck's marker databases (.lyrdb) of the placed layout")
    parser.add_argument("--lef", nargs="+", required=True, help="the macros' LEF files")
    parser.add_argument("--alone", nargs="*", default=[], help="marker databases of a macro layout alone")
    arguments = parser.parse_args()

    sizes = macro_sizes(arguments.lef)
    if not sizes:
        fail("no macro sizes in the LEF files")
    boxes = macro_boxes(arguments.def_file, sizes)
    if not boxes:
        fail(f"no macros of {', '.join(sorted(sizes))} placed in {arguments.def_file}")
    print(f"macro edges: {len(boxes)} macros, markers within {GROW_UM:.2f} um of an outline")
    rings = []
    for name, box in boxes:
        outline = kdb.Region(box.to_itype(0.001))
        rings.append((name, outline.sized(int(GROW_UM / 0.001)) - outline.sized(-int(GROW_UM / 0.001))))

    total = 0
    found = {}
    inside = {}
    for path in arguments.reports:
        if not Path(path).is_file():
            fail(f"{path} is missing")
        database = rdb.ReportDatabase("")
        database.load(path)
        items = 0
        for item in database.each_item():
            items += 1
            category = database.category_by_id(item.category_id()).name()
            for value in item.each_value():
                box = marker_box(value)
                if box is None:
                    continue
                marker = kdb.Region(box.to_itype(0.001))
                for name, ring in rings:
                    if not (marker & ring).is_empty() or not ring.interacting(marker).is_empty():
                        found.setdefault((category, name), []).append(box)
                        total += 1
                        break
                else:
                    continue
                break
        print(f"macro edges: {path}: {items} markers read")

    for path in arguments.alone:
        if not Path(path).is_file():
            fail(f"{path} is missing")
        database = rdb.ReportDatabase("")
        database.load(path)
        items = 0
        for item in database.each_item():
            items += 1
            category = database.category_by_id(item.category_id()).name()
            box = next((marker_box(value) for value in item.each_value() if marker_box(value)), kdb.DBox())
            inside.setdefault((category, f"{Path(path).parent.name} alone"), []).append(box)
        print(f"macro edges: {path}: {items} markers inside the macro layout")

    # List every marker, and fail on those along the outlines, which the placement causes
    for (category, name), markers in sorted(found.items()) + sorted(inside.items()):
        places = ", ".join(f"({box.center().x:.2f}, {box.center().y:.2f})" for box in markers[:3])
        print(f"macro edges: {category:12s} {len(markers):6d} at {name}, first at {places}")
    kit = sum(len(markers) for markers in inside.values())
    if total:
        fail(f"{total} markers along the macros, and {kit} inside the kit's macro layouts")
    print(f"MARKERS PASS: 0 markers along the macros, and {kit} inside the kit's macro layouts, listed above")


if __name__ == "__main__":
    main()
