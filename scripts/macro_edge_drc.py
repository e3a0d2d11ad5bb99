#!/usr/bin/env python3
# DRC along the SRAM edges
"""Run the kit's DRC deck where sign-off's black boxes hide the SRAMs.

Sign-off takes the SRAMs out of the GDS before its DRC. This clips the final GDS to a band
around every macro outline, with the macros' own layouts in it, and runs the kit's deck on
the band and on each macro layout alone, writing the marker databases to one folder. The
deck's main rules run, as in a release sign-off of this size, without its extra rules.
"""

import argparse
import os
import subprocess
import sys
from pathlib import Path

import klayout.db as kdb

sys.path.insert(0, str(Path(__file__).resolve().parent))
from macro_edge_markers import macro_boxes, macro_sizes  # noqa: E402

# Band half-width; markers are counted only within 1.80 um of the outline, far from the cut
BAND_UM = 12.0


def fail(reason):
    print(f"MARKERS FAIL: {reason}")
    sys.exit(1)


def run_deck(gds, top, folder, threads):
    deck = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py"
    folder.mkdir(parents=True, exist_ok=True)
    command = [os.environ.get("PYTHON_EXE", sys.executable), str(deck), f"--path={gds}", f"--topcell={top}",
               f"--run_dir={folder}", f"--mp={threads}", "--no_density", "--disable_extra_rules"]
    print(f"edge drc: {' '.join(command)}", flush=True)
    with open(folder / "deck.log", "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    # The deck exits with 1 when it finds a marker, so only a run without its closing line stopped
    reports = sorted(folder.glob("*.lyrdb"))
    finished = "Total DRC Run time" in (folder / "deck.log").read_text(errors="replace")
    if status not in (0, 1) or not finished or not reports:
        fail(f"the kit's deck stopped with status {status} on {gds}, see {folder / 'deck.log'}")
    return reports


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds_file")
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True, help="the macros' LEF files")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    sizes = macro_sizes(arguments.lef)
    boxes = macro_boxes(arguments.def_file, sizes)
    if not boxes:
        fail(f"no macros placed in {arguments.def_file}")

    # Clip the layout to a band around every outline
    layout = kdb.Layout()
    layout.read(arguments.gds_file)
    top = layout.top_cell()
    strips = []
    for _, box in boxes:
        outer = box.enlarged(BAND_UM, BAND_UM)
        inner = box.enlarged(-BAND_UM, -BAND_UM)
        strips += [kdb.DBox(outer.left, outer.bottom, outer.right, inner.bottom),
                   kdb.DBox(outer.left, inner.top, outer.right, outer.top),
                   kdb.DBox(outer.left, inner.bottom, inner.left, inner.top),
                   kdb.DBox(inner.right, inner.bottom, outer.right, inner.top)]
    strips = [strip.to_itype(layout.dbu) for strip in strips]
    band = kdb.Region()
    for strip in strips:
        band.insert(strip)
    band.merge()
    clipped = kdb.Layout()
    clipped.dbu = layout.dbu
    cell = clipped.create_cell("macro_edges")
    shapes = 0
    for index in layout.layer_indexes():
        found = kdb.Region()
        for strip in strips:
            found += kdb.Region(top.begin_shapes_rec_overlapping(index, strip))
        found = found & band
        if found.is_empty():
            continue
        target = clipped.layer(layout.get_info(index))
        cell.shapes(target).insert(found)
        shapes += found.count()
    clipped_gds = out / "macro_edges.gds"
    clipped.write(str(clipped_gds))
    print(f"edge drc: {len(boxes)} macros, band of {BAND_UM:.1f} um each side, {shapes} shapes in {clipped_gds}",
          flush=True)

    # Run the deck on the band and on each macro alone
    run_deck(clipped_gds, "macro_edges", out / "edges", arguments.threads)
    for master in sorted(sizes):
        gds = Path(os.environ["PDK_ROOT"]) / f"ihp-sg13g2/libs.ref/sg13g2_sram/gds/{master}.gds"
        run_deck(gds, master, out / master, arguments.threads)
    print(f"edge drc: marker databases in {out}")


if __name__ == "__main__":
    main()
