# Abstract pins against the RTL, the constraints and the final database
#
# Run as: openroad -python scripts/check_lef_pins.py ABSTRACT.lef FINAL_DB RTL_TOP SDC SCRATCH

import os
import re
import sys
import time

import odb

TOP = "gilia_acq"
TECH_LEF = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef")
SHOWN = ["sample_in_data[0]", "sample_out_data[0]", "rst_n", "scan_en"]

# Half of the last digit that the abstract writes, and a little for the float sums
TOLERANCE = 0.00005 + 1e-9

failures = []


def say(text):
    print(f"lef pins: {text}", flush=True)


def fail(text):
    failures.append(text)
    say(f"FAIL {text}")


def finish():
    if failures:
        more = f" (and {len(failures) - 1} more)" if len(failures) > 1 else ""
        print(f"LEF PINS FAIL: {failures[0]}{more}", flush=True)
        os._exit(2)
    print("LEF PINS PASS", flush=True)
    os._exit(0)


def read_abstract(path):
    """Each pin of the macro: direction, use and antenna statements, from the text."""
    pins = {}
    pin = None
    in_macro = False
    for number, line in enumerate(open(path), 1):
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            in_macro = words[1] == TOP
        elif not in_macro:
            continue
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = {"direction": None, "use": None, "gate": None, "diff": None, "model": None,
                         "metal": {}, "cut": {}}
        elif pin is None:
            continue
        elif words[0] == "END" and words[1:2] == [pin]:
            pin = None
        elif words[0] == "DIRECTION":
            pins[pin]["direction"] = words[1]
        elif words[0] == "USE":
            pins[pin]["use"] = words[1]
        elif words[0] == "ANTENNAMODEL":
            pins[pin]["model"] = words[1]
        elif words[0].startswith("ANTENNA"):
            match = re.fullmatch(r"(ANTENNAGATEAREA|ANTENNADIFFAREA|ANTENNAPARTIALMETALAREA|ANTENNAPARTIALCUTAREA)"
                                 r" ([-0-9.eE+]+)(?: LAYER (\S+))? ;", " ".join(words))
            if not match:
                fail(f"line {number} of the abstract is not read: {line.strip()}")
                continue
            keyword, value, layer = match.group(1), float(match.group(2)), match.group(3)
            if keyword in ("ANTENNAGATEAREA", "ANTENNADIFFAREA"):
                field = "gate" if keyword == "ANTENNAGATEAREA" else "diff"
                if layer is not None or pins[pin][field] is not None:
                    fail(f"{pin} has a {keyword} with a layer or more than one, at line {number}")
                pins[pin][field] = value
            else:
                field = "metal" if keyword == "ANTENNAPARTIALMETALAREA" else "cut"
                if layer is None or layer in pins[pin][field]:
                    fail(f"{pin} has a {keyword} without a layer or twice on {layer}, at line {number}")
                pins[pin][field][layer] = value
    return pins


def read_ports(path):
    """Each bit of the top module's ports, with its direction, from the RTL header."""
    text = open(path).read()
    header = re.search(rf"\bmodule\s+{TOP}\s*\((.*?)\);", text, re.S)
    if not header:
        fail(f"{path} has no module {TOP} header")
        return {}
    ports = {}
    body = re.sub(r"/\*.*?\*/|//[^\n]*", "", header.group(1), flags=re.S)
    for declaration in body.split(","):
        match = re.fullmatch(r"\s*(input|output|inout)\s+(?:logic|wire)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*", declaration)
        if not match:
            fail(f"port declaration not read: '{declaration.strip()}'")
            continue
        direction, high, low, name = match.groups()
        direction = {"input": "INPUT", "output": "OUTPUT", "inout": "INOUT"}[direction]
        if high is None:
            ports[name] = direction
        else:
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                ports[f"{name}[{bit}]"] = direction
    return ports


def read_clocks(path):
    """Ports that a create_clock of the constraints names."""
    clocks = set()
    for line in open(path):
        if line.startswith("create_clock"):
            match = re.search(r"\[get_ports\s+\{?([\w\[\]]+)\}?\]", line)
            if not match:
                fail(f"create_clock without a port in {path}: {line.strip()}")
                continue
            clocks.add(match.group(1))
    if not clocks:
        fail(f"{path} creates no clock")
    return clocks


def union_area(rects):
    """Area of the union of rectangles, by slabs across y."""
    edges = sorted({y for rect in rects for y in (rect[1], rect[3])})
    area = 0
    for bottom, top in zip(edges, edges[1:]):
        spans = sorted((rect[0], rect[2]) for rect in rects if rect[1] <= bottom and top <= rect[3])
        reach = None
        for low, high in spans:
            if reach is None or low >= reach:
                area += (high - low) * (top - bottom)
                reach = high
            elif high > reach:
                area += (high - reach) * (top - bottom)
                reach = high
    return area


def database_figures(block, bterm):
    """Gate, diffusion, metal and cut areas of a port's net, found in the database."""
    net = bterm.getNet()
    gate = diff = 0.0
    for iterm in net.getITerms():
        mterm = iterm.getMTerm()
        diff += sum(value for value, _ in mterm.getDiffArea())
        if iterm.isInputSignal() and mterm.hasDefaultAntennaModel():
            gate += sum(value for value, _ in mterm.getDefaultAntennaModel().getGateArea())
    rects = {}
    cuts = {}
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            rects.setdefault(box.getTechLayer().getName(), []).append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    wire = net.getWire()
    if wire is None:
        fail(f"the net of {bterm.getName()} has no wire")
        return gate, diff, {}, {}
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        item = odb.dbWirePathShape()
        while paths.getNextShape(item):
            shape = item.shape
            if not shape.isVia():
                rects.setdefault(shape.getTechLayer().getName(), []).append(
                    (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
                continue
            # Place the via's own boxes by the offset of its outline
            via = shape.getTechVia() or shape.getVia()
            outline = via.getBBox()
            dx, dy = shape.xMin() - outline.xMin(), shape.yMin() - outline.yMin()
            for box in via.getBoxes():
                layer = box.getTechLayer()
                placed = (box.xMin() + dx, box.yMin() + dy, box.xMax() + dx, box.yMax() + dy)
                if layer.getType() == "CUT":
                    cuts.setdefault(layer.getName(), []).append(placed)
                else:
                    rects.setdefault(layer.getName(), []).append(placed)
    scale = float(block.getDbUnitsPerMicron()) ** 2
    metal = {name: union_area(boxes) / scale for name, boxes in rects.items()}
    cut = {name: union_area(boxes) / scale for name, boxes in cuts.items()}
    return gate, diff, metal, cut


def main():
    started = time.time()
    if len(sys.argv) != 6:
        print("usage: openroad -python scripts/check_lef_pins.py ABSTRACT.lef FINAL_DB RTL_TOP SDC SCRATCH")
        print("LEF PINS FAIL: expected an abstract, the database, the RTL top, the constraints and a scratch folder", flush=True)
        os._exit(2)
    lef_path, db_path, rtl_path, sdc_path, scratch = sys.argv[1:]
    for path in (lef_path, db_path, rtl_path, sdc_path, TECH_LEF):
        if not os.path.exists(path):
            fail(f"{path} not found")
            finish()

    say(f"reading {lef_path}")
    pins = read_abstract(lef_path)
    ports = read_ports(rtl_path)
    clocks = read_clocks(sdc_path)
    say(f"{len(pins)} pins in the abstract, {len(ports)} port bits in {rtl_path}, clocks {' '.join(sorted(clocks))}")

    # Check directions and use against the RTL and the constraints
    supplies = {"VDD": "POWER", "VSS": "GROUND"}
    for name, use in supplies.items():
        if name not in pins or pins[name]["use"] != use:
            fail(f"{name} is no {use} pin")
    signal_pins = {name: pin for name, pin in pins.items() if name not in supplies}
    for name in sorted(set(ports) - set(signal_pins)):
        fail(f"port {name} of the RTL has no pin")
    for name in sorted(set(signal_pins) - set(ports)):
        fail(f"pin {name} is no port of the RTL")
    agreed = 0
    for name in sorted(set(ports) & set(signal_pins)):
        pin = signal_pins[name]
        use = "CLOCK" if name in clocks else "SIGNAL"
        if pin["direction"] != ports[name]:
            fail(f"{name} is {pin['direction']} in the abstract and {ports[name]} in the RTL")
        elif pin["use"] != use:
            fail(f"{name} is USE {pin['use']}, expected {use}")
        else:
            agreed += 1
    say(f"direction and use: {agreed} of {len(ports)} port bits agree with the RTL and the constraints")

    # Check that each signal pin has the figures of its direction
    complete = 0
    for name, pin in sorted(signal_pins.items()):
        needed = ["model", "metal", "cut"] + (["gate"] if pin["direction"] == "INPUT" else ["diff"])
        labels = {"model": "antenna model", "metal": "partial metal area", "cut": "partial cut area",
                  "gate": "gate area", "diff": "diffusion area"}
        absent = [labels[field] for field in needed if not pin[field]]
        if pin["model"] not in (None, "OXIDE1"):
            fail(f"{name} has ANTENNAMODEL {pin['model']}, not OXIDE1")
        if absent:
            fail(f"{name} ({pin['direction']}) has no {' or '.join(absent)} figures")
        else:
            complete += 1
    say(f"figures: {complete} of {len(signal_pins)} signal pins carry the figures of their direction")

    # Compare each figure with the database
    say(f"reading {db_path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, db_path)
    block = db.getChip().getBlock()
    differences = []
    compared = 0
    for name, pin in sorted(signal_pins.items()):
        bterm = block.findBTerm(name)
        if bterm is None:
            fail(f"{name} is no port of the database")
            continue
        gate, diff, metal, cut = database_figures(block, bterm)
        stated = [("gate area", pin["gate"] or 0.0, gate), ("diffusion area", pin["diff"] or 0.0, diff)]
        for field, figures in (("metal", metal), ("cut", cut)):
            for layer in sorted(set(figures) | set(pin[field])):
                stated.append((f"{field} area on {layer}", pin[field].get(layer, 0.0), figures.get(layer, 0.0)))
        for label, lef_value, db_value in stated:
            differences.append((abs(lef_value - db_value), name, label, lef_value, db_value))
            compared += 1
    differences.sort(reverse=True)
    for difference, name, label, lef_value, db_value in differences[:3]:
        say(f"  largest difference {difference:.6f} um2: {name} {label}, abstract {lef_value:.4f}, database {db_value:.6f}")
    wrong = [entry for entry in differences if entry[0] > TOLERANCE]
    for difference, name, label, lef_value, db_value in wrong[:5]:
        fail(f"{name} {label} is {lef_value:.4f} um2 in the abstract and {db_value:.6f} um2 in the database")
    say(f"figures: {compared - len(wrong)} of {compared} equal to the database within {TOLERANCE:.5f} um2")

    # Read the abstract back with the kit's technology LEF, as a chip's tools do
    reader = odb.dbDatabase.create()
    odb.read_lef(reader, TECH_LEF)
    library = odb.read_lef(reader, lef_path)
    master = reader.findMaster(TOP)
    if master is None:
        fail("OpenROAD's LEF reader finds no macro in the abstract")
        finish()
    seen = 0
    for name, pin in sorted(signal_pins.items()):
        mterm = master.findMTerm(name)
        gates = mterm.getDefaultAntennaModel().getGateArea() if mterm and mterm.hasDefaultAntennaModel() else []
        read_gate = sum(value for value, _ in gates)
        read_diff = sum(value for value, _ in mterm.getDiffArea()) if mterm else 0.0
        if abs(read_gate - (pin["gate"] or 0.0)) > 1e-9 or abs(read_diff - (pin["diff"] or 0.0)) > 1e-9:
            fail(f"OpenROAD reads {name} with gate area {read_gate} and diffusion area {read_diff}")
        else:
            seen += 1
        if name in SHOWN:
            say(f"  read back {name}: {mterm.getIoType()} {mterm.getSigType()}, gate area {read_gate:.4f}, "
                f"diffusion area {read_diff:.4f}")
    say(f"read back: OpenROAD holds the gate and diffusion areas of {seen} of {len(signal_pins)} pins as written")

    # Print the partial areas as the database holds them, by writing the macro again
    os.makedirs(scratch, exist_ok=True)
    written = os.path.join(scratch, "read_back.lef")
    odb.write_lef(library, written)
    blocks = {}
    pin = None
    for line in open(written):
        words = line.split()
        if words[:1] == ["PIN"]:
            pin = words[1]
        elif pin in SHOWN and words and words[0].startswith("ANTENNA"):
            blocks.setdefault(pin, []).append(" ".join(words))
    for name in SHOWN:
        if name not in blocks:
            fail(f"the database written back has no antenna data on {name}")
            continue
        say(f"  written back {name}: " + " ".join(blocks[name]))

    say(f"took {time.time() - started:.1f} s")
    finish()


main()
