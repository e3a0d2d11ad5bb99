# Antenna figures and pin use in the abstract
#
# Run by flow/views.tcl as: openroad -python flow/lef_antenna.py FINAL_DB ABSTRACT_LEF REPORT
# It rewrites the abstract in place. For every signal pin it adds the LEF 5.8 antenna
# figures that a chip's router and antenna checker read, found by query in the final
# database and the cells' own LEF antenna data:
#   ANTENNAPARTIALMETALAREA on each routing layer: the union of the block's own wires and
#     the pin's shapes on the pin's net, in um2;
#   ANTENNAPARTIALCUTAREA on each cut layer: the cuts of the net's vias, in um2;
#   ANTENNADIFFAREA: the diffusion of every cell pin on the net that has one (an output's
#     driver, an antenna diode), from the cells' LEF;
#   ANTENNAMODEL OXIDE1 and ANTENNAGATEAREA: the gate area of every cell input on the net.
# The kit's antenna rules are area ratios, with no side-area rule, so no side areas are
# written. A port whose net the clock tree marks as a clock net becomes USE CLOCK.

import os
import sys

import odb


def fail(text):
    print(f"[ERROR FLW-0110] {text}", flush=True)
    os._exit(1)


def union_area(rects):
    """Area of the union of rectangles (x0, y0, x1, y1), by slabs across x."""
    edges = sorted({x for rect in rects for x in (rect[0], rect[2])})
    area = 0
    for left, right in zip(edges, edges[1:]):
        spans = sorted((rect[1], rect[3]) for rect in rects if rect[0] <= left and right <= rect[2])
        covered = 0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def pin_figures(block, bterm):
    """Antenna figures of one port: gate area, diffusion area, metal and cut area per layer."""
    net = bterm.getNet()
    if net is None:
        fail(f"port {bterm.getName()} has no net")
    gate = 0.0
    diff = 0.0
    for iterm in net.getITerms():
        mterm = iterm.getMTerm()
        where = f"{iterm.getInst().getName()}/{mterm.getName()} ({mterm.getMaster().getName()})"
        diff += sum(area for area, _ in mterm.getDiffArea())
        if mterm.getIoType() in ("INPUT", "INOUT"):
            gates = mterm.getDefaultAntennaModel().getGateArea() if mterm.hasDefaultAntennaModel() else []
            if not gates and not mterm.getDiffArea():
                fail(f"{where} on the net of {bterm.getName()} has neither gate nor diffusion area in its LEF")
            gate += sum(area for area, _ in gates)
    metal = {}
    cuts = {}
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            metal.setdefault(box.getTechLayer().getName(), []).append(
                (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    wire = net.getWire()
    if wire is None:
        fail(f"the net of port {bterm.getName()} has no routing")
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        item = odb.dbWirePathShape()
        while paths.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                for box in via.getBoxes():
                    layer = box.getTechLayer()
                    if layer.getType() == "CUT":
                        cuts[layer.getName()] = cuts.get(layer.getName(), 0) + \
                            (box.xMax() - box.xMin()) * (box.yMax() - box.yMin())
                    else:
                        # Via enclosures are metal of the net too, placed at the via's point
                        x, y = item.point.getX(), item.point.getY()
                        metal.setdefault(layer.getName(), []).append(
                            (x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax()))
            else:
                metal.setdefault(shape.getTechLayer().getName(), []).append(
                    (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    scale = float(block.getDbUnitsPerMicron()) ** 2
    metal_area = {name: union_area(rects) / scale for name, rects in metal.items()}
    cut_area = {name: area / scale for name, area in cuts.items()}
    return gate, diff, metal_area, cut_area


def main():
    if len(sys.argv) != 4:
        fail("usage: openroad -python flow/lef_antenna.py FINAL_DB ABSTRACT_LEF REPORT")
    db_path, lef_path, report_path = sys.argv[1:]
    db = odb.dbDatabase.create()
    odb.read_db(db, db_path)
    block = db.getChip().getBlock()
    tech = db.getTech()
    level = {layer.getName(): number for number, layer in enumerate(tech.getLayers())}

    figures = {}
    clocks = set()
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        figures[bterm.getName()] = (bterm.getIoType(),) + pin_figures(block, bterm)
        if bterm.getNet().getSigType() == "CLOCK":
            clocks.add(bterm.getName())

    # Put the figures into each signal pin, after its USE line
    with open(lef_path) as handle:
        lines = handle.read().split("\n")
    written = set()
    output = []
    pin = None
    for line in lines:
        stripped = line.strip()
        if stripped.startswith("PIN "):
            pin = stripped.split()[1]
        elif stripped.startswith("END ") and stripped.split()[1] == pin:
            pin = None
        if pin in figures and stripped.startswith("USE "):
            if pin in clocks:
                line = line.replace("USE SIGNAL", "USE CLOCK")
            direction, gate, diff, metal, cut = figures[pin]
            output.append(line)
            indent = line[:len(line) - len(line.lstrip())]
            for name in sorted(metal, key=level.get):
                output.append(f"{indent}ANTENNAPARTIALMETALAREA {metal[name]:.4f} LAYER {name} ;")
            for name in sorted(cut, key=level.get):
                output.append(f"{indent}ANTENNAPARTIALCUTAREA {cut[name]:.4f} LAYER {name} ;")
            if diff > 0:
                output.append(f"{indent}ANTENNADIFFAREA {diff:.4f} ;")
            output.append(f"{indent}ANTENNAMODEL OXIDE1 ;")
            if gate > 0:
                output.append(f"{indent}  ANTENNAGATEAREA {gate:.4f} ;")
            written.add(pin)
            continue
        output.append(line)
    missing = sorted(set(figures) - written)
    if missing:
        fail(f"{len(missing)} signal pins of the database have no USE line in {lef_path}, such as {missing[:3]}")
    if output[0].startswith("# Generated by"):
        output[0] += ", antenna figures added by flow/lef_antenna.py"
    with open(lef_path, "w") as handle:
        handle.write("\n".join(output))

    # Report each pin's figures, and the largest
    with open(report_path, "w") as handle:
        handle.write("# Generated by flow/lef_antenna.py: antenna figures of each signal pin, areas in um2\n")
        handle.write("pin direction use gate_area diff_area metal_area_by_layer cut_area_by_layer\n")
        for name in sorted(figures):
            direction, gate, diff, metal, cut = figures[name]
            handle.write(f"{name} {direction} {'CLOCK' if name in clocks else 'SIGNAL'} {gate:.4f} {diff:.4f} "
                         + ",".join(f"{layer}={area:.4f}" for layer, area in sorted(metal.items(), key=lambda i: level[i[0]]))
                         + " " + (",".join(f"{layer}={area:.4f}" for layer, area in sorted(cut.items(), key=lambda i: level[i[0]])) or "-")
                         + "\n")
    inputs = [name for name in figures if figures[name][0] == "INPUT"]
    outputs = [name for name in figures if figures[name][0] == "OUTPUT"]
    largest_gate = max(figures, key=lambda name: figures[name][1])
    largest_metal = max(figures, key=lambda name: sum(figures[name][3].values()))
    diodes = [name for name in inputs if figures[name][2] > 0]
    print(f"Antenna figures on {len(written)} signal pins ({len(inputs)} inputs, {len(outputs)} outputs), "
          f"clock pins: {' '.join(sorted(clocks)) or 'none'}")
    print(f"Largest gate area {figures[largest_gate][1]:.4f} um2 at {largest_gate}; largest metal area "
          f"{sum(figures[largest_metal][3].values()):.4f} um2 at {largest_metal}; inputs with diffusion "
          f"(a diode inside the block): {len(diodes)}")
    print(f"Report: {report_path}")


main()
