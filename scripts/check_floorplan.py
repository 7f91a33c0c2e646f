#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py
# Floorplan and scan targets of a placed level
# ============================================================================

import argparse
import bisect
import fnmatch
import math
import os
import re
import shlex
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
KIT_LEFS = [
    PLATFORM / "lef" / "asap7_tech_1x_201209.lef",
    PLATFORM / "lef" / "asap7sc7p5t_28_R_1x_220121a.lef",
    PLATFORM / "lef" / "asap7sc7p5t_28_L_1x_220121a.lef",
    PLATFORM / "lef" / "asap7sc7p5t_28_SL_1x_220121a.lef",
    PLATFORM / "lef" / "fakeram_256x128.lef",
    PLATFORM / "lef" / "fakeram7_128x64.lef",
]
SENSOR_LEF = ROOT / "views" / "droop_sensor" / "droop_sensor.lef"
SLICE_LEF = ROOT / "build" / "atc_slice" / "atc_slice.lef"

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
UTILIZATION = 54.0
UTILIZATION_MARGIN = 2.0
PLAIN_CHANNEL_UM = 12.0
SENSOR_HALO_UM = 4.0
SENSOR_BLOCKED = ("M1", "M2", "M3", "M4")
SENSOR_CENTRE_UM = 0.2
SLVT_SHARE = 25.0
ASPECT = 1.2
ASPECT_TOLERANCE = 0.01
M7_RESERVED_SHARE = 1 / 3

LEVELS = {
    "atc_slice": {
        "settings": "flow/slice/settings.tcl",
        "max_layer": "M6",
        "pin_sides": [("*", "spine")],
    },
    "atc_top": {
        "settings": "flow/top/settings.tcl",
        "max_layer": "M7",
        "pin_sides": [
            ("cl_*", "north"), ("core_clk", "north"), ("core_rst_n", "north"),
            ("ats_*", "south"), ("ahb_*", "south"), ("fabric_clk", "south"),
            ("fabric_rst_n", "south"), ("sns_alarm", "east"),
            ("scan_*", "west"), ("test_mode", "west"),
        ],
    },
}

# The slice's pin edge is east in its own R0 view, and every copy in the top
# is mirrored so that this edge faces the spine.
SLICE_SPINE_EDGE = "east"
SLICE_ORIENTATIONS = {"u_slice_0": "N", "u_slice_1": "FN", "u_slice_2": "FS", "u_slice_3": "S"}
SLICE_MASTER = "atc_slice"
WAY_RAM_MASTER = "fakeram_256x128"
SENSOR_MASTER = "droop_sensor"

PHYSICAL_ONLY = ("WELLTAP", "ENDCAP", "SPACER", "ANTENNACELL")
SEQUENTIAL = re.compile(r"^(S?DFF|SDF|DHL|DLL|ICG)")
SCAN_FLOP = re.compile(r"^SDF")
PASS_THROUGH = re.compile(r"^(BUF|INV|HB)")
EPSILON = 1e-4


class CannotRun(Exception):
    pass


# ============================================================================
# LEF
# ============================================================================
class Macro:
    def __init__(self, name):
        self.name = name
        self.width = 0.0
        self.height = 0.0
        self.cls = ""
        self.pins = {}
        self.obstructions = {}


def lef_tokens(text):
    text = re.sub(r"#[^\n]*", "", text)
    return text.replace(";", " ; ").split()


def read_lefs(paths, vias=None):
    macros = {}
    layers = {}
    vias = {} if vias is None else vias
    for path in paths:
        if not Path(path).is_file():
            raise CannotRun(f"LEF {path} not found")
        tokens = lef_tokens(Path(path).read_text())
        index = 0
        while index < len(tokens):
            word = tokens[index]
            if word == "PROPERTYDEFINITIONS":
                while not (tokens[index] == "END" and tokens[index + 1] == word):
                    index += 1
                index += 2
            elif word in ("VIARULE", "NONDEFAULTRULE") and tokens[index + 2] != ";":
                index = skip_block(tokens, index)
            elif word == "VIA" and tokens[index + 2] != ";":
                index = read_via(tokens, index, vias)
            elif word == "LAYER" and index + 1 < len(tokens) and tokens[index + 1] != ";":
                index = read_layer(tokens, index, layers)
            elif word == "MACRO":
                index = read_macro(tokens, index, macros)
            elif word == "SITE" and tokens[index + 2] != ";":
                index = read_site(tokens, index, macros)
            else:
                index += 1
    return macros, layers


def read_layer(tokens, index, layers):
    name = tokens[index + 1]
    layer = {}
    index += 2
    while index < len(tokens) and not (tokens[index] == "END" and tokens[index + 1] == name):
        word = tokens[index]
        if word == "PROPERTY":
            index += 2
            value = tokens[index]
            if value.startswith('"') and (value == '"' or not value.endswith('"')):
                index += 1
                while not tokens[index].endswith('"'):
                    index += 1
            index += 1
            continue
        if word in ("TYPE", "DIRECTION"):
            layer[word] = tokens[index + 1]
        elif word in ("PITCH", "WIDTH", "MINWIDTH") and tokens[index + 2] == ";":
            layer[word] = float(tokens[index + 1])
        elif word == "SPACING" and tokens[index + 2] == ";":
            layer["SPACING"] = max(layer.get("SPACING", 0.0), float(tokens[index + 1]))
        elif word == "SPACINGTABLE" and tokens[index + 1] == "PARALLELRUNLENGTH":
            end = tokens.index(";", index)
            words = tokens[index + 2:end]
            first = words.index("WIDTH")
            lengths = [float(value) for value in words[:first]]
            rows = []
            for row in " ".join(words[first:]).split("WIDTH")[1:]:
                values = [float(value) for value in row.split()]
                rows.append((values[0], values[1:]))
            layer["SPACINGTABLE"] = (lengths, rows)
            index = end
        index += 1
    layers[name] = layer
    return index + 2


def skip_block(tokens, index):
    name = tokens[index + 1]
    index += 2
    while not (tokens[index] == "END" and tokens[index + 1] == name):
        index += 1
    return index + 2


def read_via(tokens, index, vias):
    name = tokens[index + 1]
    shapes = {}
    layer = None
    index += 2
    while not (tokens[index] == "END" and tokens[index + 1] == name):
        if tokens[index] == "LAYER":
            layer = tokens[index + 1]
        elif tokens[index] == "RECT":
            shapes.setdefault(layer, []).append(
                normal(tuple(float(value) for value in tokens[index + 1:index + 5])))
            index += 4
        index += 1
    vias[name] = shapes
    return index + 2


def layer_spacing(layer, width, length):
    """Spacing to a shape of this width over this parallel run, as the deck's
    table gives it: the last row and column that the width and run exceed."""
    spacing = layer.get("SPACING", 0.0)
    if "SPACINGTABLE" in layer:
        lengths, rows = layer["SPACINGTABLE"]
        column = max([0] + [number for number, value in enumerate(lengths) if length > value])
        row = max([0] + [number for number, (value, _) in enumerate(rows) if width > value])
        spacing = max(spacing, rows[row][1][column])
    return spacing


def read_site(tokens, index, macros):
    site = Macro(tokens[index + 1])
    site.cls = "SITE"
    index += 2
    while not (tokens[index] == "END" and tokens[index + 1] == site.name):
        if tokens[index] == "SIZE":
            site.width = float(tokens[index + 1])
            site.height = float(tokens[index + 3])
        index += 1
    macros[site.name] = site
    return index + 2


def read_macro(tokens, index, macros):
    macro = Macro(tokens[index + 1])
    index += 2
    while index < len(tokens):
        word = tokens[index]
        if word == "END" and tokens[index + 1] == macro.name:
            index += 2
            break
        if word == "SIZE":
            macro.width = float(tokens[index + 1])
            macro.height = float(tokens[index + 3])
            index += 4
        elif word == "CLASS":
            end = tokens.index(";", index)
            macro.cls = " ".join(tokens[index + 1:end])
            index = end
        elif word == "PIN":
            index = read_pin(tokens, index, macro)
        elif word == "OBS":
            index = read_shapes(tokens, index + 1, "END", macro.obstructions)
        else:
            index += 1
    macros[macro.name] = macro
    return index


def read_pin(tokens, index, macro):
    name = tokens[index + 1]
    pin = {"direction": "", "use": "SIGNAL", "shapes": {}}
    index += 2
    while not (tokens[index] == "END" and tokens[index + 1] == name):
        if tokens[index] == "DIRECTION":
            pin["direction"] = tokens[index + 1]
        elif tokens[index] == "USE":
            pin["use"] = tokens[index + 1]
        elif tokens[index] == "PORT":
            index = read_shapes(tokens, index + 1, "END", pin["shapes"])
            continue
        index += 1
    macro.pins[name] = pin
    return index + 2


def read_shapes(tokens, index, stop, shapes):
    layer = None
    while tokens[index] != stop:
        if tokens[index] == "LAYER":
            layer = tokens[index + 1]
        elif tokens[index] == "RECT":
            values = [float(value) for value in tokens[index + 1:index + 5]]
            shapes.setdefault(layer, []).append(tuple(values))
            index += 4
        index += 1
    return index + 1


# ============================================================================
# DEF
# ============================================================================
class Design:
    def __init__(self):
        self.name = ""
        self.dbu = None
        self.die = None
        self.rows = []
        self.tracks = []
        self.components = []
        self.pins = []
        self.nets = {}
        self.blockages = []
        self.regions = {}
        self.sections = set()
        self.section_text = {}


def unescape(name):
    return name.replace("\\", "")


def statements(body):
    return [part.strip() for part in body.split(";") if part.strip()]


def read_def(path):
    if not Path(path).is_file():
        raise CannotRun(f"DEF {path} not found")
    text = Path(path).read_text()
    text = re.sub(r"(^|\s)#[^\n]*", r"\1", text)
    design = Design()

    sections = {}
    section = re.compile(r"^\s*(COMPONENTS|PINS|NETS|BLOCKAGES|SPECIALNETS|VIAS|REGIONS|GROUPS|"
                         r"PROPERTYDEFINITIONS|NONDEFAULTRULES|SCANCHAINS|FILLS|STYLES|PINPROPERTIES)"
                         r"\b(?:\s+\d+\s*;)?(.*?)^\s*END\s+\1\b", re.S | re.M)
    for match in section.finditer(text):
        sections[match.group(1)] = match.group(2)
    design.sections = set(sections)
    design.section_text = sections
    header = section.sub("", text)

    for line in statements(header):
        words = line.split()
        keyword = words[0]
        if keyword == "DESIGN":
            design.name = words[1]
        elif keyword == "UNITS":
            design.dbu = float(words[3])
        elif keyword == "DIEAREA":
            numbers = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", line)]
            if len(numbers) != 4:
                raise CannotRun(f"DIEAREA is not a rectangle: {line}")
            design.die = tuple(numbers)
        elif keyword == "ROW":
            design.rows.append(words)
        elif keyword == "TRACKS":
            design.tracks.append({"axis": words[1], "start": float(words[2]),
                                  "count": int(words[4]), "step": float(words[6]),
                                  "layers": words[8:]})
        elif keyword in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "END", "GCELLGRID", "HISTORY",
                         "TECHNOLOGY"):
            continue
        else:
            raise CannotRun(f"unparsed DEF statement: {line[:60]}")
    if design.dbu is None or design.die is None:
        raise CannotRun(f"{path} has no UNITS or DIEAREA")

    scale = design.dbu
    design.die = tuple(value / scale for value in design.die)
    for item in statements(sections.get("COMPONENTS", "")):
        match = re.match(r"-\s+(\S+)\s+(\S+)(.*)", item, re.S)
        if not match:
            raise CannotRun(f"unparsed component: {item[:60]}")
        place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)",
                          match.group(3))
        component = {"name": unescape(match.group(1)), "master": match.group(2), "placed": None}
        if place:
            component["placed"] = (float(place.group(2)) / scale, float(place.group(3)) / scale,
                                   place.group(4))
        design.components.append(component)

    for item in statements(sections.get("PINS", "")):
        match = re.match(r"-\s+(\S+)", item)
        if not match:
            raise CannotRun(f"unparsed pin: {item[:60]}")
        use = re.search(r"\+\s*USE\s+(\S+)", item)
        place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", item)
        layers = re.findall(r"\+\s*LAYER\s+(\S+)", item)
        design.pins.append({
            "name": unescape(match.group(1)),
            "use": use.group(1) if use else "SIGNAL",
            "special": "+ SPECIAL" in item,
            "placed": (float(place.group(2)) / scale, float(place.group(3)) / scale)
            if place else None,
            "layers": layers,
        })

    for item in statements(sections.get("NETS", "")):
        match = re.match(r"-\s+(\S+)(.*)", item, re.S)
        if not match:
            raise CannotRun(f"unparsed net: {item[:60]}")
        connections = match.group(2).split("+")[0]
        terms = [(unescape(inst), unescape(pin))
                 for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)]
        design.nets[unescape(match.group(1))] = {
            "terms": terms,
            "layers": set(re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+(M\d+)", match.group(2))),
        }

    for item in statements(sections.get("REGIONS", "")):
        match = re.match(r"-\s+(\S+)", item)
        points = [float(value) / scale for value in
                  re.findall(r"-?\d+", item.split("+")[0][match.end():])] if match else []
        if not match or not points or len(points) % 4:
            raise CannotRun(f"unparsed region: {item[:60]}")
        design.regions[match.group(1)] = [normal(tuple(points[i:i + 4]))
                                          for i in range(0, len(points), 4)]

    for item in statements(sections.get("BLOCKAGES", "")):
        kind = re.match(r"-\s+(LAYER\s+\S+|PLACEMENT)", item)
        if not kind:
            raise CannotRun(f"unparsed blockage: {item[:60]}")
        rects = [tuple(float(value) / scale for value in rect) for rect in
                 re.findall(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                            item)]
        if not rects:
            raise CannotRun(f"blockage without a rectangle: {item[:60]}")
        design.blockages.append({
            "layer": kind.group(1).split()[1] if kind.group(1).startswith("LAYER") else None,
            "soft": "SOFT" in item or "PARTIAL" in item,
            "rects": [normal(rect) for rect in rects],
        })
    return design


# ----------------------------------------------------------------------------
# Metal of one layer
# ----------------------------------------------------------------------------
# Shapes are (x low, y low, x high, y high) in DEF units.
PATH_START = ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW", "SHIELD")
PIN_TURNS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (-y, -x), "FE": lambda x, y: (y, x),
}


def points_box(values):
    xs, ys = values[0::2], values[1::2]
    return (min(xs), min(ys), max(xs), max(ys))


def via_shapes(design, lef_vias, layer):
    """Rectangles of the layer in every via, about the via's origin."""
    scale = design.dbu
    shapes = {name: [tuple(round(value * scale) for value in rect) for rect in rects.get(layer, [])]
              for name, rects in lef_vias.items()}
    for item in statements(design.section_text.get("VIAS", "")):
        match = re.match(r"-\s+(\S+)(.*)", item, re.S)
        if not match:
            raise CannotRun(f"unparsed via: {item[:60]}")
        name, body = match.groups()
        rects = []
        for kind, name_layer, values in re.findall(r"\+\s*(RECT|POLYGON)\s+(\S+)([^+]*)", body):
            numbers = [int(value) for value in re.findall(r"-?\d+", re.sub(r"MASK\s+\d+", "", values))]
            if name_layer == layer:
                rects.append(points_box(numbers))
        if "VIARULE" in body:
            fields = {key: value.split() for key, value in
                      re.findall(r"\+\s*(CUTSIZE|LAYERS|CUTSPACING|ENCLOSURE|ROWCOL|ORIGIN|OFFSET)"
                                 r"\s+([^+]*)", body)}
            bottom, _, top = fields["LAYERS"]
            if layer in (bottom, top):
                cut_x, cut_y = map(int, fields["CUTSIZE"])
                space_x, space_y = map(int, fields["CUTSPACING"])
                rows, columns = map(int, fields.get("ROWCOL", ["1", "1"]))
                enclosure = list(map(int, fields["ENCLOSURE"]))
                offset = list(map(int, fields.get("OFFSET", ["0"] * 4)))
                origin_x, origin_y = map(int, fields.get("ORIGIN", ["0", "0"]))
                side = 0 if layer == bottom else 2
                half_x = (columns * cut_x + (columns - 1) * space_x) / 2 + enclosure[side]
                half_y = (rows * cut_y + (rows - 1) * space_y) / 2 + enclosure[side + 1]
                centre_x = origin_x + offset[side]
                centre_y = origin_y + offset[side + 1]
                rects.append((centre_x - half_x, centre_y - half_y, centre_x + half_x, centre_y + half_y))
        shapes[name] = rects
    return shapes


def wiring_shapes(design, section, layer, vias, widths, special):
    """Wires and vias of the layer in the NETS or SPECIALNETS section."""
    rules = {}
    for item in statements(design.section_text.get("NONDEFAULTRULES", "")):
        match = re.match(r"-\s+(\S+)", item)
        if match:
            rules[match.group(1)] = {name: int(width) for name, width in
                                     re.findall(r"\+\s*LAYER\s+(\S+)\s+WIDTH\s+(\d+)", item)}
    shapes = []
    for item in statements(design.section_text.get(section, "")):
        rule = re.search(r"\+\s*NONDEFAULTRULE\s+(\S+)", item)
        net_widths = dict(widths, **rules.get(rule.group(1), {})) if rule else widths
        tokens = item.replace("(", " ( ").replace(")", " ) ").split()
        current, width, last, index = None, 0, None, 0
        while index < len(tokens):
            word = tokens[index]
            if word in PATH_START:
                index += 2 if word == "SHIELD" else 1
                current = tokens[index]
                index += 1
                if special:
                    width = int(tokens[index])
                    index += 1
                else:
                    width = net_widths.get(current, 0)
                last = None
            elif word == "+" and tokens[index + 1] in ("SHAPE", "STYLE", "MASK") and current:
                index += 3
            elif word == "+" and tokens[index + 1] in ("RECT", "POLYGON"):
                end = index + 3
                while end < len(tokens) and tokens[end] != "+":
                    end += 1
                numbers = [int(value) for value in tokens[index + 3:end] if re.fullmatch(r"-?\d+", value)]
                if tokens[index + 2] == layer:
                    shapes.append(points_box(numbers))
                current, index = None, end
            elif word == "+":
                current, index = None, index + 2
            elif current is None:
                index += 1
            elif word == "(":
                end = tokens.index(")", index)
                values = tokens[index + 1:end]
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                extension = int(values[2]) if len(values) > 2 else (0 if special else width // 2)
                point = (x, y, extension)
                if last is not None and current == layer:
                    half = width // 2
                    if x == last[0]:
                        shapes.append((x - half, min(y, last[1]) - (last[2] if y > last[1] else extension),
                                       x + half, max(y, last[1]) + (extension if y > last[1] else last[2])))
                    else:
                        shapes.append((min(x, last[0]) - (last[2] if x > last[0] else extension), y - half,
                                       max(x, last[0]) + (extension if x > last[0] else last[2]), y + half))
                last = point
                index = end + 1
            elif word == "RECT" and tokens[index + 1] == "(":
                end = tokens.index(")", index)
                low_x, low_y, high_x, high_y = (int(value) for value in tokens[index + 2:end])
                if current == layer and last is not None:
                    shapes.append((last[0] + low_x, last[1] + low_y, last[0] + high_x, last[1] + high_y))
                index = end + 1
            elif word == "VIRTUAL":
                end = tokens.index(")", index)
                values = tokens[index + 2:end]
                last = (int(values[0]), int(values[1]), 0)
                index = end + 1
            elif word in ("MASK", "TAPERRULE"):
                index += 2
            elif word == "TAPER":
                index += 1
            elif word == "DO" and last is not None:
                columns, rows = int(tokens[index + 1]), int(tokens[index + 3])
                step_x, step_y = int(tokens[index + 5]), int(tokens[index + 6])
                for column in range(columns):
                    for row in range(rows):
                        if column or row:
                            for rect in vias.get(tokens[index - 1], []):
                                shapes.append((last[0] + column * step_x + rect[0], last[1] + row * step_y + rect[1],
                                               last[0] + column * step_x + rect[2], last[1] + row * step_y + rect[3]))
                index += 7
            else:
                if word not in vias:
                    raise CannotRun(f"unknown via {word} in {section}")
                if last is not None:
                    for rect in vias[word]:
                        shapes.append((last[0] + rect[0], last[1] + rect[1],
                                       last[0] + rect[2], last[1] + rect[3]))
                index += 1
    return shapes


def macro_shapes(design, macros, layer):
    """Pins and obstructions of the layer in every placed component."""
    scale = design.dbu
    shapes = []
    for component in design.components:
        macro = macros.get(component["master"])
        if macro is None:
            raise CannotRun(f"no LEF view of {component['master']}")
        rects = list(macro.obstructions.get(layer, []))
        for pin in macro.pins.values():
            rects += pin["shapes"].get(layer, [])
        if rects and component["placed"] is None:
            raise CannotRun(f"{component['name']} is not placed")
        for rect in rects:
            shapes.append(tuple(round(value * scale) for value in transform(rect, component, macro)))
    return shapes


def pin_shapes(design, layer):
    """Top-level pin shapes of the layer."""
    shapes = []
    for item in statements(design.section_text.get("PINS", "")):
        place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", item)
        for rect in re.findall(rf"\+\s*LAYER\s+{layer}\s+(?:MASK\s+\d+\s+)?(?:SPACING\s+\d+\s+|"
                               rf"DESIGNRULEWIDTH\s+\d+\s+)?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*"
                               rf"\(\s*(-?\d+)\s+(-?\d+)\s*\)", item):
            if not place or place.group(3) not in PIN_TURNS:
                raise CannotRun(f"{layer} pin without a placement: {item[:60]}")
            turn = PIN_TURNS[place.group(3)]
            low = turn(int(rect[0]), int(rect[1]))
            high = turn(int(rect[2]), int(rect[3]))
            x, y = int(place.group(1)), int(place.group(2))
            shapes.append(normal((x + low[0], y + low[1], x + high[0], y + high[1])))
    return shapes


def open_tracks(design, layers, lef_vias, macros, name="M7"):
    """Tracks of a layer left out of the level's grid, and those of them that no
    shape of the layer covers or comes within the deck's spacing of, over the
    whole die. A track under a layer blockage that spans the whole die is left
    out of the grid as well."""
    layer = layers.get(name)
    if not layer or "PITCH" not in layer or "DIRECTION" not in layer or "WIDTH" not in layer:
        raise CannotRun(f"tech LEF gives no {name} pitch, width and direction")
    if layer["DIRECTION"] != "VERTICAL":
        raise CannotRun(f"{name} is not vertical")
    dbu = design.dbu
    pitch = round(layer["PITCH"] * dbu)
    grids = [track for track in design.tracks if name in track["layers"] and track["axis"] == "X"]
    if not grids:
        raise CannotRun(f"no {name} TRACKS X in the DEF")
    present = set()
    for track in grids:
        for number in range(track["count"]):
            present.add(round(track["start"] + number * track["step"]))
    die = design.die
    height = die[3] - die[1]
    for blockage in design.blockages:
        if blockage["layer"] != name:
            continue
        for rect in blockage["rects"]:
            if rect[3] - rect[1] < height - EPSILON:
                continue
            present -= {p for p in present if rect[0] * dbu <= p <= rect[2] * dbu}

    origin = min(round(track["start"]) for track in grids) % pitch
    positions = [p for p in range(origin, round(die[2] * dbu) + 1, pitch) if p >= round(die[0] * dbu)]
    reserved = [p for p in positions if p not in present]

    vias = via_shapes(design, lef_vias, name)
    widths = {name: round(layer["WIDTH"] * dbu)}
    shapes = (wiring_shapes(design, "SPECIALNETS", name, vias, widths, True) +
              wiring_shapes(design, "NETS", name, vias, widths, False) +
              macro_shapes(design, macros, name) + pin_shapes(design, name))

    # A bus wire of the minimum width on a reserved track, along the whole die
    wire = layer.get("MINWIDTH", layer["WIDTH"])
    half = round(wire * dbu / 2)
    blocked = set()
    for x0, y0, x1, y1 in shapes:
        shape_width = min(x1 - x0, y1 - y0) / dbu
        gap = round(layer_spacing(layer, max(shape_width, wire), (y1 - y0) / dbu) * dbu)
        first = bisect.bisect_right(reserved, x0 - gap - half)
        last = bisect.bisect_left(reserved, x1 + gap + half)
        blocked.update(reserved[first:last])
    free = [p for p in reserved if p not in blocked]
    return {"positions": positions, "present": present, "reserved": reserved,
            "blocked": blocked, "free": free, "shapes": shapes, "pitch": pitch}


# ============================================================================
# Settings
# ============================================================================
def read_settings(path):
    if not Path(path).is_file():
        raise CannotRun(f"settings {path} not found")
    values = {}
    lines = Path(path).read_text().splitlines()
    index = 0
    while index < len(lines):
        line = lines[index].strip()
        index += 1
        if not line or line.startswith("#"):
            continue
        match = re.match(r"set\s+(\w+)\s+(.*)$", line)
        if not match:
            raise CannotRun(f"unparsed settings line {index}: {line}")
        name, value = match.groups()
        if value.startswith("{"):
            while value.count("{") > value.count("}"):
                if index >= len(lines):
                    raise CannotRun(f"unclosed brace in settings for {name}")
                value += "\n" + lines[index]
                index += 1
            value = value.strip()[1:-1]
        elif value.startswith("["):
            raise CannotRun(f"settings line {index} computes its value: {line}")
        values[name] = value.strip()
    return values


def tcl_list(value):
    return [first or second for first, second in re.findall(r"\{([^{}]*)\}|(\S+)", value)]


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    if not match:
        raise CannotRun(f"not a metal layer: {name}")
    return int(match.group(1))


def layer_range_top(value):
    match = re.fullmatch(r"(M\d+)-(M\d+)", value.strip())
    if not match:
        raise CannotRun(f"layer range not understood: {value}")
    return layer_number(match.group(2))


# ============================================================================
# Geometry
# ============================================================================
def normal(rect):
    x0, y0, x1, y1 = rect
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


def placed_box(component, macro):
    x, y, orient = component["placed"]
    if orient in ("N", "S", "FN", "FS"):
        return (x, y, x + macro.width, y + macro.height)
    return (x, y, x + macro.height, y + macro.width)


def transform(rect, component, macro):
    x, y, orient = component["placed"]
    width, height = macro.width, macro.height
    x0, y0, x1, y1 = rect
    if orient == "N":
        box = (x0, y0, x1, y1)
    elif orient == "S":
        box = (width - x1, height - y1, width - x0, height - y0)
    elif orient == "FN":
        box = (width - x1, y0, width - x0, y1)
    elif orient == "FS":
        box = (x0, height - y1, x1, height - y0)
    else:
        raise CannotRun(f"orientation {orient} of {component['name']} not handled")
    return (box[0] + x, box[1] + y, box[2] + x, box[3] + y)


def overlap(first, second):
    return (first[0] < second[2] - EPSILON and second[0] < first[2] - EPSILON and
            first[1] < second[3] - EPSILON and second[1] < first[3] - EPSILON)


def distance(first, second):
    dx = max(second[0] - first[2], first[0] - second[2], 0.0)
    dy = max(second[1] - first[3], first[1] - second[3], 0.0)
    return (dx * dx + dy * dy) ** 0.5


def covered_fraction(box, rects):
    clipped = [(max(r[0], box[0]), max(r[1], box[1]), min(r[2], box[2]), min(r[3], box[3]))
               for r in rects]
    clipped = [r for r in clipped if r[0] < r[2] and r[1] < r[3]]
    xs = sorted({box[0], box[2]} | {r[0] for r in clipped} | {r[2] for r in clipped})
    ys = sorted({box[1], box[3]} | {r[1] for r in clipped} | {r[3] for r in clipped})
    area = 0.0
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
            if any(r[0] <= cx <= r[2] and r[1] <= cy <= r[3] for r in clipped):
                area += (x1 - x0) * (y1 - y0)
    total = (box[2] - box[0]) * (box[3] - box[1])
    return area / total if total else 0.0


def pin_edge(macro):
    sides = {"west": 0, "east": 0, "south": 0, "north": 0}
    for pin in macro.pins.values():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for rects in pin["shapes"].values():
            for x0, y0, x1, y1 in rects:
                gaps = {"west": x0, "east": macro.width - x1,
                        "south": y0, "north": macro.height - y1}
                sides[min(gaps, key=gaps.get)] += 1
    if not any(sides.values()):
        raise CannotRun(f"{macro.name} has no signal pins")
    return max(sides, key=sides.get)


def oriented_edge(edge, orient):
    flips = {
        "N": {},
        "S": {"west": "east", "east": "west", "south": "north", "north": "south"},
        "FN": {"west": "east", "east": "west"},
        "FS": {"south": "north", "north": "south"},
    }
    if orient not in flips:
        raise CannotRun(f"orientation {orient} not handled")
    return flips[orient].get(edge, edge)


# ============================================================================
# Checks
# ============================================================================
class Report:
    def __init__(self):
        self.failed = 0
        self.passed = 0

    def line(self, name, passed, figure):
        print(f"{'PASS' if passed else 'FAIL'}  {name:<18} {figure}")
        if passed:
            self.passed += 1
        else:
            self.failed += 1

    def run(self, name, function, *args):
        try:
            passed, figure = function(*args)
        except CannotRun as error:
            self.line(name, False, f"cannot run: {error}")
            return
        except (ValueError, IndexError, KeyError, ZeroDivisionError) as error:
            self.line(name, False, f"cannot run: {type(error).__name__} {error}")
            return
        self.line(name, passed, figure)


class Context:
    def __init__(self, level, design, macros, layers, settings, vias=None):
        self.level = level
        self.design = design
        self.macros = macros
        self.layers = layers
        self.settings = settings
        self.vias = vias or {}

    def macro(self, name):
        if name not in self.macros:
            raise CannotRun(f"no LEF view of {name}")
        return self.macros[name]

    def placed(self, design=None):
        design = design or self.design
        items = []
        for component in design.components:
            macro = self.macro(component["master"])
            if component["placed"] is None:
                raise CannotRun(f"{component['name']} is not placed")
            items.append((component, macro, placed_box(component, macro)))
        return items

    def blocks(self):
        return [item for item in self.placed() if item[1].cls.startswith("BLOCK")]

    def logic_cells(self):
        return [item for item in self.placed()
                if item[1].cls.startswith("CORE") and
                not any(kind in item[1].cls for kind in PHYSICAL_ONLY)]

    def setting(self, name):
        if name not in self.settings:
            raise CannotRun(f"settings hold no {name}")
        return self.settings[name]


def core_box(context, design):
    if not design.rows:
        raise CannotRun("no ROW in the DEF")
    boxes = []
    for words in design.rows:
        if len(words) < 11 or words[6] != "DO":
            raise CannotRun(f"unparsed ROW: {' '.join(words)}")
        x, y = float(words[3]) / design.dbu, float(words[4]) / design.dbu
        count_x, count_y = int(words[7]), int(words[9])
        step_x = float(words[11]) / design.dbu if len(words) > 11 else 0.0
        step_y = float(words[12]) / design.dbu if len(words) > 12 else 0.0
        height = context.site_height
        width = step_x * count_x if step_x else context.site_width
        boxes.append((x, y, x + width, y + max(height, step_y * count_y)))
    return (min(b[0] for b in boxes), min(b[1] for b in boxes),
            max(b[2] for b in boxes), max(b[3] for b in boxes))


def area_share(context, design):
    core = core_box(context, design)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    instance_area = 0.0
    for component in design.components:
        macro = context.macro(component["master"])
        instance_area += macro.width * macro.height
    return 100.0 * instance_area / core_area


def region_shares(context):
    blockers = [item[2] for item in context.blocks()]
    blockers += [rect for blockage in context.design.blockages
                 if blockage["layer"] is None and not blockage["soft"] for rect in blockage["rects"]]
    cells = context.logic_cells()
    shares = []
    for name, boxes in sorted(context.design.regions.items()):
        free = sum((b[2] - b[0]) * (b[3] - b[1]) * (1.0 - covered_fraction(b, blockers))
                   for b in boxes)
        used = sum(item[1].width * item[1].height for item in cells
                   if any(b[0] <= (item[2][0] + item[2][2]) / 2 <= b[2] and
                          b[1] <= (item[2][1] + item[2][3]) / 2 <= b[3] for b in boxes))
        shares.append(f"{name} {100.0 * used / free:.0f} %" if free else f"{name} no free area")
    return shares


def check_utilization(context, floorplan):
    if floorplan is None:
        raise CannotRun("no floorplan DEF (give --floorplan-def, or --floorplan-db with a "
                        "layout command)")
    start = area_share(context, floorplan)
    placed = area_share(context, context.design)
    if context.level == "atc_top":
        # The 54 % start is the partitions' target. The top's outline follows
        # from the slices, bands and spine, so its figures are reported only.
        regions = region_shares(context)
        figure = (f"floorplan {start:.1f} %, placed {placed:.1f} % with the slices "
                  f"(no limit at the top)")
        return True, figure + (f"; regions {', '.join(regions)}" if regions else "")
    low, high = UTILIZATION - UTILIZATION_MARGIN, UTILIZATION + UTILIZATION_MARGIN
    figure = (f"floorplan {start:.1f} % (limit {low:.0f} to {high:.0f} %), "
              f"placed {placed:.1f} %")
    return low <= start <= high, figure


def check_slice_rams(context):
    rams = [item for item in context.blocks() if item[1].name == WAY_RAM_MASTER]
    if len(rams) != 4:
        return False, f"{len(rams)} {WAY_RAM_MASTER} found, 4 expected"
    rams.sort(key=lambda item: item[2][0])
    edge = pin_edge(rams[0][1])
    faults = []
    for first, second in (rams[0:2], rams[2:4]):
        first_edge = oriented_edge(edge, first[0]["placed"][2])
        second_edge = oriented_edge(edge, second[0]["placed"][2])
        if (first_edge, second_edge) != ("east", "west"):
            faults.append(f"{first[0]['name']} pins {first_edge}, "
                          f"{second[0]['name']} pins {second_edge}")
        elif min(first[2][3], second[2][3]) - max(first[2][1], second[2][1]) <= 0:
            faults.append(f"{first[0]['name']} and {second[0]['name']} do not face")
    orients = " ".join(item[0]["placed"][2] for item in rams)
    if faults:
        return False, "; ".join(faults)
    channels = [rams[1][2][0] - rams[0][2][2], rams[3][2][0] - rams[2][2][2]]
    return True, (f"ways west to east {orients}, pin channels "
                  f"{channels[0]:.2f} and {channels[1]:.2f} um")


def check_top_macros(context):
    blocks = {item[0]["name"]: item for item in context.blocks()}
    faults = []
    for name, orient in SLICE_ORIENTATIONS.items():
        if name not in blocks:
            faults.append(f"{name} missing")
        elif blocks[name][0]["placed"][2] != orient:
            faults.append(f"{name} {blocks[name][0]['placed'][2]} (want {orient})")
    sensors = [item for item in blocks.values() if item[1].name == SENSOR_MASTER]
    if len(sensors) != 1:
        return False, f"{len(sensors)} {SENSOR_MASTER} found, 1 expected"
    box = sensors[0][2]
    die = context.design.die
    offset = max(abs((box[0] + box[2]) / 2 - (die[0] + die[2]) / 2),
                 abs((box[1] + box[3]) / 2 - (die[1] + die[3]) / 2))
    if offset > SENSOR_CENTRE_UM:
        faults.append(f"sensor centre {offset:.3f} um off the die centre "
                      f"(limit {SENSOR_CENTRE_UM})")
    if sensors[0][0]["placed"][2] != "N":
        faults.append(f"sensor {sensors[0][0]['placed'][2]} (want N)")
    if faults:
        return False, "; ".join(faults)
    return True, (f"slices {' '.join(blocks[name][0]['placed'][2] for name in SLICE_ORIENTATIONS)}, "
                  f"sensor {offset:.3f} um from centre")


def side_of(point, die, tolerance=1.0):
    gaps = {"west": point[0] - die[0], "east": die[2] - point[0],
            "south": point[1] - die[1], "north": die[3] - point[1]}
    side = min(gaps, key=gaps.get)
    return side if gaps[side] <= tolerance else None


def check_pin_sides(context):
    rules = LEVELS[context.level]["pin_sides"]
    counts = {}
    faults = []
    pins = [pin for pin in context.design.pins
            if pin["use"] not in ("POWER", "GROUND") and not pin["special"]]
    if not pins:
        raise CannotRun("no signal pins in the DEF")
    for pin in pins:
        base = pin["name"].split("[")[0]
        wanted = next((side for pattern, side in rules if fnmatch.fnmatchcase(base, pattern)), None)
        if wanted == "spine":
            wanted = SLICE_SPINE_EDGE
        if pin["placed"] is None:
            faults.append(f"{pin['name']} unplaced")
            continue
        side = side_of(pin["placed"], context.design.die)
        if wanted is None:
            faults.append(f"{pin['name']} has no side rule")
        elif side != wanted:
            faults.append(f"{pin['name']} on {side or 'no edge'} (want {wanted})")
        counts[side] = counts.get(side, 0) + 1
    summary = ", ".join(f"{side} {count}" for side, count in sorted(counts.items(), key=str))
    if faults:
        more = f" and {len(faults) - 3} more" if len(faults) > 3 else ""
        return False, f"{len(faults)} misplaced: {'; '.join(faults[:3])}{more}"
    return True, f"{len(pins)} signal pins, {summary}"


def sensor_item(context):
    sensors = [item for item in context.blocks() if item[1].name == SENSOR_MASTER]
    if len(sensors) != 1:
        raise CannotRun(f"{len(sensors)} {SENSOR_MASTER} placed, 1 expected")
    return sensors[0]


def check_sensor_keepout(context):
    component, macro, box = sensor_item(context)
    cells = [item for item in context.placed() if not item[1].cls.startswith("BLOCK")]
    near = [(distance(box, item[2]), item[0]["name"]) for item in cells]
    inside = sorted(entry for entry in near if entry[0] < SENSOR_HALO_UM - EPSILON)
    closest = min(near)[0] if near else float("inf")

    unblocked = []
    for layer in SENSOR_BLOCKED:
        rects = [transform(rect, component, macro) for rect in macro.obstructions.get(layer, [])]
        for blockage in context.design.blockages:
            if blockage["layer"] == layer:
                rects += blockage["rects"]
        share = covered_fraction(box, rects)
        if share < 1.0 - 1e-6:
            unblocked.append(f"{layer} {100 * share:.1f} % blocked")

    faults = []
    if inside:
        faults.append(f"cells within {SENSOR_HALO_UM} um: {len(inside)}, "
                      f"{inside[0][1]} at {inside[0][0]:.3f} um")
    faults += unblocked
    if faults:
        return False, "; ".join(faults)
    return True, (f"nearest cell {closest:.2f} um (limit {SENSOR_HALO_UM}), "
                  f"{'-'.join((SENSOR_BLOCKED[0], SENSOR_BLOCKED[-1]))} blocked over the sensor")


def gaps_of(boxes, die):
    gaps = []
    for index, box in enumerate(boxes):
        others = [other for number, other in enumerate(boxes) if number != index]
        for direction in ("west", "east", "south", "north"):
            horizontal = direction in ("west", "east")
            low, high = (box[1], box[3]) if horizontal else (box[0], box[2])
            facing = []
            for other in others:
                span = (other[1], other[3]) if horizontal else (other[0], other[2])
                ahead = {"west": other[2] <= box[0] + EPSILON, "east": other[0] >= box[2] - EPSILON,
                         "south": other[3] <= box[1] + EPSILON,
                         "north": other[1] >= box[3] - EPSILON}[direction]
                if ahead and min(high, span[1]) - max(low, span[0]) > EPSILON:
                    facing.append(other)
            if facing:
                key = {"west": lambda o: -o[2], "east": lambda o: o[0],
                       "south": lambda o: -o[3], "north": lambda o: o[1]}[direction]
                other = min(facing, key=key)
                span = (other[1], other[3]) if horizontal else (other[0], other[2])
                low, high = max(low, span[0]), min(high, span[1])
                far = {"west": other[2], "east": other[0],
                       "south": other[3], "north": other[1]}[direction]
                label = "slice"
            else:
                far = {"west": die[0], "east": die[2], "south": die[1], "north": die[3]}[direction]
                label = "die edge"
            near = {"west": box[0], "east": box[2], "south": box[1], "north": box[3]}[direction]
            first, second = sorted((near, far))
            if second - first <= EPSILON:
                continue
            rect = (first, low, second, high) if horizontal else (low, first, high, second)
            gaps.append((tuple(round(value, 4) for value in rect), horizontal, label))
    return sorted(set(gaps))


def check_plain_channels(context):
    slices = [item[2] for item in context.blocks() if item[1].name == SLICE_MASTER]
    if len(slices) != 4:
        raise CannotRun(f"{len(slices)} {SLICE_MASTER} placed, 4 expected")
    blockers = [item[2] for item in context.blocks() if item[1].name != SLICE_MASTER]
    blockers += [rect for blockage in context.design.blockages
                 if blockage["layer"] is None and not blockage["soft"] for rect in blockage["rects"]]
    cells = [item[2] for item in context.logic_cells()]

    worst = 0.0
    plain = []
    for rect, horizontal, label in gaps_of(slices, context.design.die):
        # Along runs between the two partitions' edges, across spans the gap.
        along = (1, 3) if horizontal else (0, 2)
        across = (0, 2) if horizontal else (1, 3)
        inner = [b for b in blockers if overlap(rect, b)]
        cuts = {rect[along[0]], rect[along[1]]}
        for b in inner:
            for edge in (b[along[0]], b[along[1]]):
                cuts.add(min(max(edge, rect[along[0]]), rect[along[1]]))
        cuts = sorted(cuts)

        # Empty pieces of equal span in neighbouring segments form one channel.
        open_pieces = {}
        channels = []
        for start, end in zip(cuts, cuts[1:]):
            if end - start <= EPSILON:
                continue
            segment = list(rect)
            segment[along[0]], segment[along[1]] = start, end
            spans = sorted((max(b[across[0]], rect[across[0]]), min(b[across[1]], rect[across[1]]))
                           for b in inner if overlap(tuple(segment), b))
            free, position = [], rect[across[0]]
            for low, high in spans:
                if low > position:
                    free.append((position, low))
                position = max(position, high)
            if position < rect[across[1]]:
                free.append((position, rect[across[1]]))
            empty = set()
            for low, high in free:
                piece = list(segment)
                piece[across[0]], piece[across[1]] = low, high
                if not any(overlap(tuple(piece), cell) for cell in cells):
                    empty.add((round(low, 4), round(high, 4)))
            for key in list(open_pieces):
                if key not in empty:
                    channels.append((key, open_pieces.pop(key), start))
            for key in empty:
                open_pieces.setdefault(key, start)
        channels += [(key, begin, cuts[-1]) for key, begin in open_pieces.items()]

        for (low, high), begin, end in channels:
            width = min(high - low, end - begin)
            worst = max(worst, width)
            if width > PLAIN_CHANNEL_UM + EPSILON:
                piece = list(rect)
                piece[across[0]], piece[across[1]] = low, high
                piece[along[0]], piece[along[1]] = begin, end
                plain.append((width, tuple(piece), label))
    if plain:
        width, piece, label = max(plain)
        where = " ".join(f"{value:.2f}" for value in piece)
        return False, (f"plain channels over {PLAIN_CHANNEL_UM} um: {len(plain)}, widest "
                       f"{width:.2f} um toward {label} at ({where})")
    return True, f"widest plain channel {worst:.2f} um (limit {PLAIN_CHANNEL_UM})"


def check_routing_layers(context):
    limit = layer_number(LEVELS[context.level]["max_layer"])
    tops = {name: layer_range_top(context.setting(name))
            for name in ("signal_layers", "clock_layers")}
    for name in ("pin_layers_h", "pin_layers_v"):
        tops[name] = max(layer_number(layer) for layer in tcl_list(context.setting(name)))
    for pin in context.design.pins:
        if pin["use"] not in ("POWER", "GROUND") and not pin["special"]:
            for layer in pin["layers"]:
                tops["pins"] = max(tops.get("pins", 0), layer_number(layer))
    if "pins" not in tops:
        raise CannotRun("no signal pin layers in the DEF")
    for net in context.design.nets.values():
        for layer in net["layers"]:
            tops["wires"] = max(tops.get("wires", 0), layer_number(layer))
    over = [f"{name} M{top}" for name, top in tops.items() if top > limit]
    figure = ", ".join(f"{name} M{top}" for name, top in tops.items())
    if over:
        return False, f"above M{limit}: {', '.join(over)}"
    return True, f"{figure} (limit M{limit})"


def check_m7_reservation(context):
    tracks = open_tracks(context.design, context.layers, context.vias, context.macros)
    total = len(tracks["positions"])
    free = tracks["free"]
    needed = math.ceil(total * M7_RESERVED_SHARE - EPSILON)
    gaps = [(b - a) // tracks["pitch"] for a, b in zip(free, free[1:])]
    figure = (f"{len(free)} of {total} M7 tracks free over the whole height "
              f"({100.0 * len(free) / total:.1f} %, limit {needed}); "
              f"{len(tracks['reserved'])} left out of the grid, {len(tracks['blocked'])} of them "
              f"under or beside M7 metal; free tracks {min(gaps, default=0)} to "
              f"{max(gaps, default=0)} pitches apart")
    return len(free) >= needed, figure


def check_slvt(context):
    cells = context.logic_cells()
    if not cells:
        raise CannotRun("no standard cells placed")
    slvt = [item for item in cells if item[1].name.endswith("_SL")]
    share = 100.0 * len(slvt) / len(cells)
    registers = [item[0]["name"] for item in slvt if SEQUENTIAL.match(item[1].name)]
    figure = f"{len(slvt)} of {len(cells)} cells SLVT ({share:.1f} %, limit {SLVT_SHARE:.0f} %)"
    if registers:
        return False, f"{figure}; {len(registers)} SLVT registers, first {registers[0]}"
    return share <= SLVT_SHARE, figure


def check_aspect(context):
    die = context.design.die
    width, height = die[2] - die[0], die[3] - die[1]
    ratio = height / width
    error = abs(ratio / ASPECT - 1.0)
    return error <= ASPECT_TOLERANCE, (f"die {width:.3f} x {height:.3f} um, 1 : {ratio:.4f} "
                                       f"(limit 1 : {ASPECT} within {100 * ASPECT_TOLERANCE:.0f} %)")


# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
def excluded(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def check_scan_replace(context):
    patterns = tcl_list(context.setting("scan_exclude"))
    flops = [item for item in context.logic_cells()
             if SEQUENTIAL.match(item[1].name) and not item[1].name.startswith("ICG")]
    if not flops:
        raise CannotRun("no registers placed")
    plain = [item[0]["name"] for item in flops
             if not SCAN_FLOP.match(item[1].name) and not excluded(item[0]["name"], patterns)]
    kept = [item for item in flops if excluded(item[0]["name"], patterns)]
    figure = f"{len(flops) - len(plain) - len(kept)} scan flops, {len(kept)} excluded by setting"
    if plain:
        return False, f"{figure}, {len(plain)} not replaced, first {plain[0]}"
    return True, figure


class Netlist:
    def __init__(self, context):
        self.context = context
        self.masters = {c["name"]: context.macro(c["master"]) for c in context.design.components}
        self.net_of = {}
        for name, net in context.design.nets.items():
            for inst, pin in net["terms"]:
                self.net_of[(inst, pin)] = name

    def direction(self, inst, pin):
        macro = self.masters[inst]
        if pin not in macro.pins:
            raise CannotRun(f"{macro.name} has no pin {pin}")
        return macro.pins[pin]["direction"]

    def loads(self, net):
        return [(inst, pin) for inst, pin in self.context.design.nets.get(net, {"terms": []})["terms"]
                if inst == "PIN" or self.direction(inst, pin) != "OUTPUT"]

    def driver(self, net):
        for inst, pin in self.context.design.nets.get(net, {"terms": []})["terms"]:
            if inst == "PIN" or self.direction(inst, pin) == "OUTPUT":
                return inst, pin
        return None

    def single_path(self, inst):
        macro = self.masters[inst]
        inputs = [p for p, d in macro.pins.items() if d["direction"] == "INPUT"]
        outputs = [p for p, d in macro.pins.items() if d["direction"] == "OUTPUT"]
        if PASS_THROUGH.match(macro.name) and len(inputs) == 1 and len(outputs) == 1:
            return outputs[0]
        return None

    def domain(self, inst, pin, depth=0):
        net = self.net_of.get((inst, pin))
        source = self.driver(net) if net else None
        if source is None or depth > 64:
            return None
        if source[0] == "PIN":
            return source[1]
        macro = self.masters[source[0]]
        if macro.name.startswith("ICG"):
            return self.domain(source[0], "CLK", depth + 1)
        through = self.single_path(source[0])
        if through:
            inputs = [p for p, d in macro.pins.items() if d["direction"] == "INPUT"]
            return self.domain(source[0], inputs[0], depth + 1)
        return f"{source[0]}/{source[1]}"

    def next_stops(self, net, depth=0):
        stops = []
        for inst, pin in self.loads(net):
            if inst == "PIN":
                if pin.startswith("scan_out"):
                    stops.append(("out", pin, None))
                continue
            macro = self.masters[inst]
            if SCAN_FLOP.match(macro.name) and pin == "SI":
                stops.append(("flop", inst, None))
            elif macro.cls.startswith("BLOCK") and pin.startswith("scan_in"):
                stops.append(("block", inst, pin))
            elif depth < 64 and self.single_path(inst):
                output = self.net_of.get((inst, self.single_path(inst)))
                if output:
                    stops += self.next_stops(output, depth + 1)
        return stops


def scan_output(netlist, kind, inst, pin):
    if kind == "flop":
        macro = netlist.masters[inst]
        for name in ("QN", "Q"):
            if name in macro.pins and (inst, name) in netlist.net_of:
                return netlist.net_of[(inst, name)]
        return None
    return netlist.net_of.get((inst, pin.replace("scan_in", "scan_out")))


def check_scan_chains(context):
    netlist = Netlist(context)
    inputs = sorted((pin["name"] for pin in context.design.pins
                     if pin["name"].startswith("scan_in")), key=lambda n: (len(n), n))
    if not inputs:
        raise CannotRun("no scan_in pins")
    flops = {item[0]["name"] for item in context.logic_cells() if SCAN_FLOP.match(item[1].name)}
    seen = {}
    faults = []
    lengths = []
    for port in inputs:
        net = netlist.net_of.get(("PIN", port))
        stops = netlist.next_stops(net) if net else []
        members, blocks, domains = [], [], set()
        while True:
            if len(stops) != 1:
                faults.append(f"{port} {'ends open' if not stops else 'branches'} "
                              f"after {len(members) + len(blocks)} stages")
                break
            kind, inst, pin = stops[0]
            if kind == "out":
                break
            if (inst, pin) in seen:
                faults.append(f"{port} re-enters {inst}, first on {seen[(inst, pin)]}")
                break
            seen[(inst, pin)] = port
            if kind == "flop":
                members.append(inst)
                domains.add(netlist.domain(inst, "CLK"))
            else:
                blocks.append(inst)
                clock = next((p for p in netlist.masters[inst].pins if p.endswith("clk")), None)
                domains.add(netlist.domain(inst, clock) if clock else None)
            output = scan_output(netlist, kind, inst, pin)
            stops = netlist.next_stops(output) if output else []
        if len(domains) > 1:
            faults.append(f"{port} mixes clocks {', '.join(sorted(map(str, domains)))}")
        if len(set(blocks)) > 1:
            faults.append(f"{port} runs through {', '.join(sorted(set(blocks)))}")
        lengths.append(len(members) + len(blocks))
    unchained = flops - {inst for inst, pin in seen if pin is None}
    if unchained:
        faults.append(f"{len(unchained)} of {len(flops)} scan flops on no chain")
    if faults:
        more = f" and {len(faults) - 3} more" if len(faults) > 3 else ""
        return False, f"{'; '.join(faults[:3])}{more}"
    return True, (f"{len(inputs)} chains, {len(flops)} flops, stages "
                  f"{min(lengths)} to {max(lengths)}")


# ============================================================================
# Floorplan stage
# ============================================================================
def floorplan_design(args, scratch):
    if args.floorplan_def:
        return read_def(args.floorplan_def)
    command = args.layout_cmd or os.environ.get("LAYOUT_CMD")
    if not command:
        return None
    if not Path(args.floorplan_db).is_file():
        raise CannotRun(f"{args.floorplan_db} not found")
    output = Path(scratch) / "floorplan.def"
    script = Path(scratch) / "floorplan.tcl"
    script.write_text(f"read_db {Path(args.floorplan_db).resolve()}\nwrite_def {output}\n")
    result = subprocess.run(shlex.split(command) + [str(script)], capture_output=True, text=True,
                            timeout=600)
    if result.returncode != 0 or not output.is_file():
        tail = (result.stdout + result.stderr).strip().splitlines()[-1:] or ["no output"]
        raise CannotRun(f"layout command failed: {tail[0]}")
    return read_def(output)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--def", dest="placed_def")
    parser.add_argument("--floorplan-def")
    parser.add_argument("--floorplan-db")
    parser.add_argument("--layout-cmd")
    parser.add_argument("--settings")
    parser.add_argument("--slice-lef", default=str(SLICE_LEF))
    parser.add_argument("--lef", action="append", default=[])
    args = parser.parse_args()

    build = ROOT / "build" / args.level
    args.placed_def = args.placed_def or str(build / "4_place.def")
    args.floorplan_db = args.floorplan_db or str(build / "2_floorplan.odb")
    settings_path = args.settings or str(ROOT / LEVELS[args.level]["settings"])
    lefs = [str(path) for path in KIT_LEFS] + [str(SENSOR_LEF)]
    if args.level == "atc_top":
        lefs.append(args.slice_lef)
    lefs += args.lef

    print(f"floorplan check {args.level}: {args.placed_def}")
    report = Report()
    try:
        vias = {}
        macros, layers = read_lefs(lefs, vias)
        design = read_def(args.placed_def)
        settings = read_settings(settings_path)
    except CannotRun as error:
        report.line("inputs", False, f"cannot run: {error}")
        return 1
    if design.name != args.level:
        report.line("inputs", False, f"DEF holds {design.name}, not {args.level}")
        return 1

    context = Context(args.level, design, macros, layers, settings, vias)
    site = settings.get("site", "")
    if site not in macros:
        report.line("inputs", False, f"cannot run: no LEF SITE size for '{site}'")
        return 1
    context.site_width, context.site_height = macros[site].width, macros[site].height

    with tempfile.TemporaryDirectory() as scratch:
        try:
            floorplan = floorplan_design(args, scratch)
            report.run("utilization", check_utilization, context, floorplan)
        except (CannotRun, subprocess.TimeoutExpired) as error:
            report.line("utilization", False, f"cannot run: {error}")

    if args.level == "atc_slice":
        report.run("macro_orientation", check_slice_rams, context)
    else:
        report.run("macro_orientation", check_top_macros, context)
    report.run("pin_sides", check_pin_sides, context)
    if args.level == "atc_top":
        report.run("sensor_keepout", check_sensor_keepout, context)
        report.run("plain_channels", check_plain_channels, context)
    report.run("routing_layers", check_routing_layers, context)
    if args.level == "atc_top":
        report.run("m7_reservation", check_m7_reservation, context)
    report.run("slvt_share", check_slvt, context)
    if args.level == "atc_top":
        report.run("aspect_ratio", check_aspect, context)
    report.run("scan_replace", check_scan_replace, context)
    report.run("scan_chains", check_scan_chains, context)

    print(f"floorplan check {args.level}: {report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
