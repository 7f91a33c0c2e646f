#!/usr/bin/env python3
# ============================================================================
# check_sensor_views.py
# QA of the droop sensor LEF and Liberty views
# ============================================================================

import argparse
import gzip
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
VIEWS = ROOT / "views" / "droop_sensor"
MODEL = ROOT / "views" / "models" / "droop_sensor.sv"
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
TECH_LEF = PLATFORM / "lef" / "asap7_tech_1x_201209.lef"
TRACKS = PLATFORM / "openRoad" / "make_tracks.tcl"
KIT_LIB = PLATFORM / "lib" / "NLDM" / "asap7sc7p5t_INVBUF_RVT_{corner}_nldm_220122.lib.gz"

CORNERS = ("ss", "tt", "ff")
SIZE_UM = 30.0
BLOCKED = ("M1", "M2", "M3", "M4")
CLOCK_TO_OUTPUT_PS = 900.0
SETUP_PS = 400.0
HOLD_PS = 100.0
POWER_MW = 1.5

INPUTS = ["clk", "enable", "mode"] + [f"threshold[{bit}]" for bit in range(8)]
OUTPUTS = [f"code[{bit}]" for bit in range(10)] + ["code_valid", "alarm"]
CONTROLS = [name for name in INPUTS if name != "clk"]
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND", "VDD_SNS": "POWER"}

# Distances are compared in integer nanometres.
def nm(value):
    return round(value * 1000)


# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
class Results:
    def __init__(self, quiet=False):
        self.passed = 0
        self.failed = []
        self.quiet = quiet

    def check(self, condition, label, detail=""):
        if condition:
            self.passed += 1
            if not self.quiet:
                print(f"ok    {label}")
        else:
            self.failed.append(f"{label}{': ' + detail if detail else ''}")
            if not self.quiet:
                print(f"FAIL  {label}{': ' + detail if detail else ''}")
        return condition


# ----------------------------------------------------------------------------
# Technology and tracks
# ----------------------------------------------------------------------------
def read_technology():
    text = TECH_LEF.read_text()
    grid = float(re.search(r"MANUFACTURINGGRID\s+([\d.]+)", text).group(1))
    layers = {}
    order = []
    for match in re.finditer(r"^LAYER\s+(\S+)\s*\n(.*?)^END\s+\1", text, re.M | re.S):
        name, body = match.groups()
        if not re.search(r"TYPE\s+ROUTING", body):
            continue
        direction = re.search(r"DIRECTION\s+(\w+)", body).group(1)
        width = float(re.search(r"^\s*WIDTH\s+([\d.]+)", body, re.M).group(1))
        layers[name] = {"direction": direction, "width": width}
        order.append(name)
    tracks = {}
    for line in TRACKS.read_text().splitlines():
        fields = line.split()
        if len(fields) < 2 or fields[0] != "make_tracks":
            continue
        options = dict(zip(fields[2::2], fields[3::2]))
        tracks.setdefault(fields[1], {
            "x": (float(options["-x_offset"]), float(options["-x_pitch"])),
            "y": (float(options["-y_offset"]), float(options["-y_pitch"])),
        })
    return grid, layers, order, tracks


# ----------------------------------------------------------------------------
# LEF reader
# ----------------------------------------------------------------------------
def read_lef(path):
    macro = {"pins": {}, "obs": [], "size": None, "class": None, "name": None}
    pin = None
    section = None
    layer = None
    for raw in Path(path).read_text().splitlines():
        line = raw.split("#", 1)[0].strip().rstrip(";").strip()
        if not line:
            continue
        words = line.split()
        key = words[0]
        if key == "MACRO":
            macro["name"] = words[1]
        elif key == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif key == "CLASS" and pin is None:
            macro["class"] = words[1]
        elif key == "PIN":
            pin = {"direction": None, "use": None, "rects": []}
            macro["pins"][words[1]] = pin
            section = "pin"
        elif key == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif key == "USE" and pin is not None:
            pin["use"] = words[1]
        elif key == "OBS":
            section = "obs"
        elif key == "LAYER":
            layer = words[1]
        elif key == "RECT":
            rect = (layer, *map(float, words[1:5]))
            if section == "obs":
                macro["obs"].append(rect)
            elif pin is not None:
                pin["rects"].append(rect)
        elif key == "END" and len(words) > 1 and pin is not None and words[1] in macro["pins"]:
            pin = None
            section = None
        elif key == "END" and len(words) == 1 and section == "obs":
            section = None
    return macro


def covered_area(rects, width, height):
    clipped = [(max(0, x0), max(0, y0), min(width, x1), min(height, y1)) for x0, y0, x1, y1 in rects]
    clipped = [r for r in clipped if r[2] > r[0] and r[3] > r[1]]
    xs = sorted({nm(v) for r in clipped for v in (r[0], r[2])})
    ys = sorted({nm(v) for r in clipped for v in (r[1], r[3])})
    area = 0
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            if any(nm(r[0]) <= x0 and x1 <= nm(r[2]) and nm(r[1]) <= y0 and y1 <= nm(r[3]) for r in clipped):
                area += (x1 - x0) * (y1 - y0)
    return area


def on_track(rect, layer, layers, tracks):
    _, x0, y0, x1, y1 = rect
    axis = "x" if layers[layer]["direction"] == "VERTICAL" else "y"
    centre = (x0 + x1) / 2 if axis == "x" else (y0 + y1) / 2
    offset, pitch = tracks[layer][axis]
    return (nm(centre) - nm(offset)) % nm(pitch) == 0


def check_lef(path, results):
    grid, layers, order, tracks = read_technology()
    macro = read_lef(path)
    pins = macro["pins"]
    label = Path(path).name

    results.check(macro["name"] == "droop_sensor", f"{label}: macro name", str(macro["name"]))
    results.check(macro["class"] == "BLOCK", f"{label}: class BLOCK", str(macro["class"]))
    results.check(macro["size"] == (SIZE_UM, SIZE_UM), f"{label}: size 30 x 30 um", str(macro["size"]))
    width, height = macro["size"] or (0.0, 0.0)

    expected = {name: "INPUT" for name in INPUTS} | {name: "OUTPUT" for name in OUTPUTS}
    signals = {name: pin for name, pin in pins.items() if name not in SUPPLIES}
    results.check(set(signals) == set(expected), f"{label}: signal pin names",
                  f"missing {sorted(set(expected) - set(signals))}, extra {sorted(set(signals) - set(expected))}")
    wrong = [name for name in expected if name in signals and signals[name]["direction"] != expected[name]]
    results.check(not wrong, f"{label}: signal pin directions", ", ".join(wrong))

    # Signal pins
    lowest_free = order.index(BLOCKED[-1]) + 1
    for name, pin in sorted(signals.items()):
        rects = pin["rects"]
        if not results.check(bool(rects), f"{label}: {name} has a shape"):
            continue
        south = all(nm(r[2]) == 0 and 0 <= r[1] and r[3] <= width for r in rects)
        results.check(south, f"{label}: {name} on the south edge")
        reachable = all(r[0] in layers and order.index(r[0]) >= lowest_free
                        and layers[r[0]]["direction"] == "VERTICAL" for r in rects)
        results.check(reachable, f"{label}: {name} on a vertical layer above {BLOCKED[-1]}",
                      ", ".join(sorted({r[0] for r in rects})))
        if reachable:
            results.check(all(on_track(r, r[0], layers, tracks) for r in rects), f"{label}: {name} on a track")
            results.check(all(nm(r[3] - r[1]) >= nm(layers[r[0]]["width"]) for r in rects),
                          f"{label}: {name} at least the layer's width")

    # Manufacturing grid
    coordinates = [v for pin in pins.values() for r in pin["rects"] for v in r[1:]]
    coordinates += [v for r in macro["obs"] for v in r[1:]] + [width, height]
    off_grid = [v for v in coordinates if abs(v / grid - round(v / grid)) > 1e-6]
    results.check(not off_grid, f"{label}: every shape on the {grid} um grid", str(off_grid[:4]))

    # Obstruction
    for layer in BLOCKED:
        rects = [r[1:] for r in macro["obs"] if r[0] == layer]
        full = covered_area(rects, width, height) == nm(width) * nm(height)
        results.check(full, f"{label}: {layer} obstructed over the whole macro")

    # Supplies
    for name, use in SUPPLIES.items():
        pin = pins.get(name)
        if not results.check(pin is not None and pin["use"] == use, f"{label}: supply {name} ({use})"):
            continue
        pin_layers = {r[0] for r in pin["rects"]}
        free = all(layer in layers and order.index(layer) >= lowest_free for layer in pin_layers)
        results.check(free, f"{label}: {name} above the blocked layers", ", ".join(sorted(pin_layers)))
        results.check(all(r[0] in layers and on_track(r, r[0], layers, tracks) for r in pin["rects"]),
                      f"{label}: {name} stripes centred on tracks")
    sensor = pins.get("VDD_SNS")
    if sensor:
        reach = all(r[0] in layers and order.index(r[0]) >= order.index("M7") for r in sensor["rects"])
        results.check(reach, f"{label}: VDD_SNS reachable from the M8 and M9 straps")

    # Shorts between pins
    shapes = [(name, r) for name, pin in pins.items() for r in pin["rects"]]
    shorts = sorted({f"{a}/{b}" for i, (a, ra) in enumerate(shapes) for b, rb in shapes[i + 1:]
                     if a != b and ra[0] == rb[0] and ra[1] < rb[3] and rb[1] < ra[3] and ra[2] < rb[4] and rb[2] < ra[4]})
    results.check(not shorts, f"{label}: no pins overlap on one layer", ", ".join(shorts))
    return set(signals)


# ----------------------------------------------------------------------------
# Liberty reader
# ----------------------------------------------------------------------------
TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


def parse_liberty(text):
    tokens = [t for t in TOKEN.findall(text) if not t.startswith("/*")]
    position = 0

    def group(kind, arguments):
        nonlocal position
        node = {"kind": kind, "args": arguments, "attrs": {}, "groups": []}
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                return node
            name = token
            position += 1
            if tokens[position] == ":":
                position += 1
                values = []
                while tokens[position] not in (";", "}"):
                    values.append(tokens[position])
                    position += 1
                if tokens[position] == ";":
                    position += 1
                node["attrs"][name] = " ".join(values).strip('"')
            elif tokens[position] == "(":
                position += 1
                values = []
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        values.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    node["groups"].append(group(name, values))
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
                    node["attrs"].setdefault(name, values)
            else:
                raise ValueError(f"unexpected token {tokens[position]!r} after {name!r}")
        return node

    top = group("file", [])
    return top["groups"][0]


def children(node, kind):
    return [g for g in node["groups"] if g["kind"] == kind]


def table_values(node):
    values = node["attrs"].get("values", [])
    return [float(v) for row in values for v in row.split(",")]


def kit_conditions(corner):
    with gzip.open(str(KIT_LIB).format(corner=corner.upper()), "rt") as handle:
        head = handle.read(4000)
    volts = float(re.search(r"nom_voltage\s*:\s*([\d.]+)", head).group(1))
    degrees = float(re.search(r"nom_temperature\s*:\s*(-?[\d.]+)", head).group(1))
    return volts, degrees


def expand_pins(cell, library):
    widths = {}
    for kind in children(library, "type"):
        widths[kind["args"][0]] = (int(kind["attrs"]["bit_from"]), int(kind["attrs"]["bit_to"]))
    pins = {}
    for pin in children(cell, "pin"):
        pins[pin["args"][0]] = pin
    for bus in children(cell, "bus"):
        first, last = widths[bus["attrs"]["bus_type"]]
        for bit in range(min(first, last), max(first, last) + 1):
            pins[f"{bus['args'][0]}[{bit}]"] = bus
    return pins


def check_liberty(path, corner, results):
    label = Path(path).name
    try:
        library = parse_liberty(Path(path).read_text())
    except (ValueError, IndexError) as error:
        results.check(False, f"{label}: Liberty syntax", str(error))
        return set()
    attrs = library["attrs"]

    results.check(attrs.get("time_unit") == "1ps", f"{label}: time unit 1ps", str(attrs.get("time_unit")))
    results.check(attrs.get("capacitive_load_unit") == ["1", "ff"], f"{label}: capacitance unit 1 fF",
                  str(attrs.get("capacitive_load_unit")))
    volts, degrees = kit_conditions(corner)
    conditions = children(library, "operating_conditions")
    matches = bool(conditions) and all(
        abs(float(c["attrs"]["voltage"]) - volts) < 1e-6 and abs(float(c["attrs"]["temperature"]) - degrees) < 1e-6
        for c in conditions)
    results.check(matches, f"{label}: {corner.upper()} conditions {volts} V {degrees:g} C as the kit's")

    cells = [c for c in children(library, "cell") if c["args"][0] == "droop_sensor"]
    if not results.check(len(cells) == 1, f"{label}: cell droop_sensor"):
        return set()
    cell = cells[0]
    results.check(float(cell["attrs"].get("area", 0)) == SIZE_UM * SIZE_UM, f"{label}: area 900")

    unit = attrs.get("leakage_power_unit", "1nW")
    scale = {"1pW": 1e-9, "1nW": 1e-6, "1uW": 1e-3, "1mW": 1.0}.get(unit, 0.0)
    leakage = float(cell["attrs"].get("cell_leakage_power", 0)) * scale
    results.check(abs(leakage - POWER_MW) < 1e-9, f"{label}: power {POWER_MW} mW", f"{leakage} mW")

    supplies = {g["args"][0]: g["attrs"].get("pg_type") for g in children(cell, "pg_pin")}
    results.check(set(supplies) == set(SUPPLIES), f"{label}: supply pins", str(sorted(supplies)))

    pins = expand_pins(cell, library)
    expected = {name: "input" for name in INPUTS} | {name: "output" for name in OUTPUTS}
    results.check(set(pins) == set(expected), f"{label}: signal pin names",
                  f"missing {sorted(set(expected) - set(pins))}, extra {sorted(set(pins) - set(expected))}")
    wrong = [name for name in expected if name in pins and pins[name]["attrs"].get("direction") != expected[name]]
    results.check(not wrong, f"{label}: signal pin directions", ", ".join(wrong))
    clock = pins.get("clk")
    results.check(clock is not None and clock["attrs"].get("clock") == "true", f"{label}: clk is a clock pin")
    for name in INPUTS:
        if name in pins:
            results.check(float(pins[name]["attrs"].get("capacitance", 0)) > 0, f"{label}: {name} capacitance")

    # Arcs
    def arcs(name, kind):
        return [t for t in children(pins[name], "timing")
                if t["attrs"].get("related_pin") == "clk" and t["attrs"].get("timing_type") == kind]

    for name in CONTROLS:
        if name not in pins:
            continue
        for kind, value in (("setup_rising", SETUP_PS), ("hold_rising", HOLD_PS)):
            found = arcs(name, kind)
            tables = [g for t in found for g in t["groups"] if g["kind"] in ("rise_constraint", "fall_constraint")]
            good = len(found) == 1 and len(tables) == 2 and all(
                all(v == value for v in table_values(g)) for g in tables)
            results.check(good, f"{label}: {name} {kind} {value:g} ps")
    for name in OUTPUTS:
        if name not in pins:
            continue
        found = arcs(name, "rising_edge")
        tables = [g for t in found for g in t["groups"] if g["kind"] in ("cell_rise", "cell_fall")]
        good = len(found) == 1 and len(tables) == 2 and all(
            all(v == CLOCK_TO_OUTPUT_PS for v in table_values(g)) for g in tables)
        results.check(good, f"{label}: {name} clock to output {CLOCK_TO_OUTPUT_PS:g} ps")
    return set(pins)


# ----------------------------------------------------------------------------
# Behavioural model ports
# ----------------------------------------------------------------------------
def model_pins():
    text = re.sub(r"//.*", "", MODEL.read_text())
    header = re.search(r"module\s+droop_sensor\b.*?\((.*?)\);", text, re.S).group(1)
    pins = set()
    for match in re.finditer(r"(input|output)\s+(?:logic|wire|bit)?\s*(\[(\d+):(\d+)\])?\s*(\w+)", header):
        _, bus, high, low, name = match.groups()
        if bus:
            pins |= {f"{name}[{bit}]" for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1)}
        else:
            pins.add(name)
    return pins


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def corner_of(path):
    match = re.search(r"_(ss|tt|ff)\.lib$", str(path))
    return match.group(1) if match else "ss"


def check_views(results):
    lef_pins = check_lef(VIEWS / "droop_sensor.lef", results)
    for corner in CORNERS:
        lib_pins = check_liberty(VIEWS / f"droop_sensor_{corner}.lib", corner, results)
        results.check(lib_pins == lef_pins, f"droop_sensor_{corner}.lib: pins equal the LEF's")
    if MODEL.exists():
        results.check(model_pins() == lef_pins, "droop_sensor.sv: ports equal the LEF's pins")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--expect-fail", metavar="FILE",
                        help="check FILE in place of its view and pass only if a check fails")
    arguments = parser.parse_args()

    if arguments.expect_fail:
        path = Path(arguments.expect_fail)
        results = Results(quiet=True)
        if path.suffix == ".lef":
            check_lef(path, results)
        else:
            check_liberty(path, corner_of(path), results)
        for line in results.failed:
            print(f"caught  {line}")
        caught = bool(results.failed)
        print(f"{path.name}: {'faults caught' if caught else 'NO FAULT CAUGHT'}")
        print(f"{int(caught)} passed, {int(not caught)} failed")
        return 0 if caught else 1

    results = Results()
    check_views(results)
    print(f"{results.passed} passed, {len(results.failed)} failed")
    return 1 if results.failed else 0


if __name__ == "__main__":
    sys.exit(main())
