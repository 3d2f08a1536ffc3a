#!/usr/bin/env python3
# =============================================================================
#  route_budget.py  --  routing demand against tracks by region
# =============================================================================

import argparse
import glob
import gzip
import math
import os
import re
import sys

import numpy

BIN = 1.0
NDR_TRACKS = 2.0
STACK_PITCHES = 3.0
PIN_STUB = 0.57
INFEASIBLE = 1000.0
ESTIMATE_PASSES = 6
ESTIMATE_FANOUT = 32
SMALL = 1e-9
CLOSED = 0.05

# Layers that a class may use, where the layout stages set them. All other
# nets may use every routing layer of the level.
BUS_LAYERS = [
    (re.compile(r"^cw2_span_2_"), ("M5", "M6")),
    (re.compile(r"^cw[23]_span_"), ("M6", "M7")),
]
SLICE_BUS_LAYERS = {2: ("M6", "M7"), 3: ("M6", "M7")}

# Without a placement, cw2 and cw3 turn east over these slices, the
# westmost bit highest, and get a repeater in every channel that they cross
# and one in the column at the turn, as the clock tree stage builds them.
BUS_TURNS = {"cw2": "u_slice1", "cw3": "u_slice0"}
TURN_MARGIN = 2.0

CLASSES = [
    "cw0", "cw1", "cw2", "cw3", "repeater stacks", "configuration", "slice to admission",
    "admission to top", "central logic", "bank controllers", "dequeue port", "register block",
    "cell-write stage", "packet input", "clock", "scan", "reset", "power-grid stacks",
]
CLASS_INDEX = {name: index for index, name in enumerate(CLASSES)}
SIGNAL_CLASSES = [name for name in CLASSES if name not in ("repeater stacks", "power-grid stacks")]

BUFFER_MASTER = re.compile(r"^(BUF|HB|INV|CKINV)")
CLOCK_PINS = {"CLK", "clk", "apb_clk"}
BANK_UNIT = re.compile(r"^u_bank\d$")
CW_UNIT = re.compile(r"^u_cw\d$")


class BudgetError(Exception):
    pass


def fail(message):
    raise BudgetError(message)


def open_text(path):
    try:
        if path.endswith(".gz"):
            return gzip.open(path, "rt")
        return open(path)
    except OSError as error:
        fail("cannot read %s: %s" % (path, error.strerror))


def plain_name(name):
    # DEF escapes brackets and slashes, the netlist marks escaped names
    return name.lstrip("\\").replace("\\", "")


# =============================================================================
#  LEF
# =============================================================================


class Library:
    def __init__(self):
        self.layers = {}
        self.order = []
        self.sizes = {}
        self.pins = {}
        self.obstructions = {}
        self.blocks = set()
        self.vias = {}


def read_lefs(paths):
    library = Library()
    for path in paths:
        read_lef(path, library)
    return library


def read_lef(path, library):
    # Only layers, sizes, block pins and obstructions are taken. Inside a
    # pin's PORT or an OBS block every line must be understood.
    with open_text(path) as stream:
        lines = stream.readlines()
    layer = None
    macro = None
    pin = None
    geometry = None
    shape_layer = None
    via = None
    for number, line in enumerate(lines, 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        where = "%s:%d" % (path, number)
        if via is not None:
            if words[0] == "END":
                via = None
            elif words[0] == "LAYER":
                shape_layer = words[1]
            elif words[0] == "RECT":
                values = [float(v) for v in words[1:5]]
                library.vias[via].append((shape_layer, values))
            continue
        if geometry is not None:
            if words[0] == "END":
                geometry = None
            elif words[0] == "LAYER":
                shape_layer = words[1]
            elif words[0] == "RECT":
                values = [float(v) for v in words[1:5] if v != ";"]
                if len(values) != 4:
                    fail("%s: unparsed RECT" % where)
                if geometry == "obs":
                    library.obstructions.setdefault(macro, []).append((shape_layer, values))
                elif shape_layer is not None:
                    library.pins[macro].setdefault(pin, []).append((shape_layer, values))
            elif words[0] in ("CLASS", "WIDTH", "SPACING", "DESIGNRULEWIDTH"):
                pass
            else:
                fail("%s: unparsed line in %s: %s" % (where, "OBS" if geometry == "obs" else "PORT", line.strip()))
            continue
        if layer is not None:
            if words[0] == "END" and len(words) > 1 and words[1] == layer["name"]:
                library.layers[layer["name"]] = layer
                library.order.append(layer["name"])
                layer = None
            elif words[0] == "TYPE":
                layer["type"] = words[1]
            elif words[0] == "DIRECTION":
                layer["direction"] = words[1]
            elif words[0] == "PITCH" and "pitch" not in layer:
                layer["pitch"] = [float(v) for v in words[1:] if re.fullmatch(r"[\d.]+", v)]
            elif words[0] == "SPACING" and "spacing" not in layer and len(words) == 3:
                layer["spacing"] = float(words[1])
            elif words[0] == "WIDTH" and "width" not in layer and len(words) == 3:
                layer["width"] = float(words[1])
            continue
        if words[0] == "LAYER" and macro is None and len(words) == 2:
            layer = {"name": words[1]}
        elif words[0] == "VIA" and macro is None and len(words) in (2, 3):
            via = words[1]
            library.vias[via] = []
            shape_layer = None
        elif words[0] == "MACRO":
            macro = words[1]
            library.pins[macro] = {}
        elif macro is not None and words[0] == "CLASS" and words[1] in ("BLOCK", "BLOCK;"):
            library.blocks.add(macro)
        elif macro is not None and words[0] == "SIZE":
            library.sizes[macro] = (float(words[1]), float(words[3]))
        elif macro is not None and words[0] == "PIN":
            pin = words[1]
        elif macro in library.blocks and words[0] == "PORT":
            geometry = "port"
            shape_layer = None
        elif macro in library.blocks and words[0] == "OBS":
            geometry = "obs"
            shape_layer = None
        elif macro is not None and words[0] == "END" and len(words) > 1 and words[1] == macro:
            macro = None
            pin = None
    return library


def routing_layer(library, name):
    layer = library.layers.get(name)
    if layer is None or "direction" not in layer or "pitch" not in layer:
        fail("technology LEF gives no direction or pitch for %s" % name)
    # A horizontal layer's tracks are spaced by the pitch's y value.
    pitch = layer["pitch"][-1] if layer["direction"] == "HORIZONTAL" else layer["pitch"][0]
    return {"name": name, "horizontal": layer["direction"] == "HORIZONTAL", "pitch": pitch,
            "spacing": layer.get("spacing", pitch / 2)}


# =============================================================================
#  DEF
# =============================================================================


class Design:
    def __init__(self):
        self.units = 1000.0
        self.die = []
        self.components = {}
        self.placed = {}
        self.pins = {}
        self.vias = {}
        self.special = []
        self.regions = {}
        self.groups = {}
        self.nets = {}
        self.net_use = {}
        self.ndr_nets = set()


def tokens_of(path):
    with open_text(path) as stream:
        for number, line in enumerate(stream, 1):
            if line.lstrip().startswith("#"):
                continue
            words = line.replace(";", " ; ").split()
            for token in words:
                yield token, number
            # A section's END line has no semicolon
            if len(words) == 2 and words[0] == "END":
                yield ";", number


def statements_of(path):
    statement = []
    first = None
    for token, number in tokens_of(path):
        if first is None:
            first = number
        if token == ";":
            yield statement, first
            statement = []
            first = None
        else:
            statement.append(token)
    if statement:
        fail("%s:%d: statement without its closing ';'" % (path, first))


SKIPPED_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "ROW", "TRACKS", "GCELLGRID",
                      "TECHNOLOGY", "HISTORY"}
SKIPPED_SECTIONS = {"NONDEFAULTRULES", "PROPERTYDEFINITIONS", "BLOCKAGES"}
READ_SECTIONS = {"VIAS", "REGIONS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS", "GROUPS"}


def read_def(path, design=None, placement_only=False):
    design = design or Design()
    section = None
    for words, number in statements_of(path):
        where = "%s:%d" % (path, number)
        head = words[0]
        if section is not None:
            if head == "END" and len(words) == 2 and words[1] == section:
                section = None
            elif section in SKIPPED_SECTIONS:
                pass
            elif head != "-":
                fail("%s: unparsed statement in %s: %s" % (where, section, " ".join(words[:6])))
            elif section == "COMPONENTS":
                read_component(design, words, where)
            elif placement_only and section != "COMPONENTS":
                if section == "NETS":
                    read_net(design, words, where)
            elif section == "VIAS":
                read_via(design, words, where)
            elif section == "REGIONS":
                read_region(design, words, where)
            elif section == "PINS":
                read_pin(design, words, where)
            elif section == "SPECIALNETS":
                read_special(design, words, where)
            elif section == "NETS":
                read_net(design, words, where)
            elif section == "GROUPS":
                read_group(design, words, where)
            continue
        if head in SKIPPED_STATEMENTS or head == "END" and words[1:] == ["DESIGN"]:
            continue
        if head == "UNITS":
            design.units = float(words[3])
        elif head == "DIEAREA":
            if not placement_only:
                points = numbers_in(words[1:], where)
                design.die = [(points[i] / design.units, points[i + 1] / design.units)
                              for i in range(0, len(points), 2)]
        elif head in READ_SECTIONS or head in SKIPPED_SECTIONS:
            section = head
            if head == "NETS" and placement_only:
                design.nets = {}
        else:
            fail("%s: unparsed statement: %s" % (where, " ".join(words[:6])))
    if section is not None:
        fail("%s: section %s has no END" % (path, section))
    return design


def numbers_in(words, where):
    values = []
    for word in words:
        if word in ("(", ")"):
            continue
        try:
            values.append(float(word))
        except ValueError:
            fail("%s: expected a number, found %s" % (where, word))
    return values


WIRING_KEYS = {"SHAPE", "STYLE", "MASK"}


def options(words, where, start):
    # Splits '+ KEY value ...' options into (KEY, [values]). The shape and
    # style of a wire stay with its wiring.
    result = []
    index = start
    while index < len(words):
        if words[index] != "+":
            fail("%s: expected '+', found %s" % (where, words[index]))
        end = index + 1
        while end < len(words) and not (words[end] == "+" and end + 1 < len(words)
                                        and words[end + 1] not in WIRING_KEYS):
            end += 1
        result.append((words[index + 1], words[index + 2:end]))
        index = end
    return result


def read_component(design, words, where):
    name, master = plain_name(words[1]), words[2]
    design.components[name] = master
    for key, values in options(words, where, 3):
        if key in ("PLACED", "FIXED", "COVER"):
            if len(values) != 5 or values[0] != "(" or values[3] != ")":
                fail("%s: unparsed placement of %s" % (where, name))
            design.placed[name] = (float(values[1]) / design.units, float(values[2]) / design.units, values[4])
        elif key in ("UNPLACED", "SOURCE", "WEIGHT", "REGION", "HALO", "EEQMASTER", "ROUTEHALO", "PROPERTY"):
            pass
        else:
            fail("%s: unparsed component option %s" % (where, key))


def read_via(design, words, where):
    name = words[1]
    shapes = []
    fields = {}
    for key, values in options(words, where, 2):
        if key == "RECT":
            points = numbers_in(values[1:], where)
            shapes.append((values[0], [v / design.units for v in points]))
        elif key in ("VIARULE", "CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL", "ORIGIN", "OFFSET"):
            fields[key] = values
        else:
            fail("%s: unparsed via option %s" % (where, key))
    if "VIARULE" in fields:
        try:
            cut = [float(v) / design.units for v in fields["CUTSIZE"]]
            spacing = [float(v) / design.units for v in fields["CUTSPACING"]]
            enclosure = [float(v) / design.units for v in fields["ENCLOSURE"]]
            rows, columns = [int(v) for v in fields.get("ROWCOL", ["1", "1"])]
            bottom, _, top = fields["LAYERS"]
        except (KeyError, ValueError):
            fail("%s: via %s lacks a field of its rule" % (where, name))
        width = columns * cut[0] + (columns - 1) * spacing[0]
        height = rows * cut[1] + (rows - 1) * spacing[1]
        for layer, ex, ey in ((bottom, enclosure[0], enclosure[1]), (top, enclosure[2], enclosure[3])):
            half_x, half_y = width / 2 + ex, height / 2 + ey
            shapes.append((layer, [-half_x, -half_y, half_x, half_y]))
    design.vias[name] = shapes


def read_region(design, words, where):
    name = words[1]
    end = words.index("+") if "+" in words else len(words)
    points = numbers_in(words[2:end], where)
    if len(points) < 4:
        fail("%s: region %s has no box" % (where, name))
    boxes = [tuple(v / design.units for v in points[i:i + 4]) for i in range(0, len(points), 4)]
    design.regions[name] = boxes


def read_group(design, words, where):
    name = words[1]
    end = words.index("+") if "+" in words else len(words)
    region = name
    for key, values in options(words, where, end):
        if key == "REGION":
            region = values[0]
        elif key not in ("PROPERTY", "SOFT"):
            fail("%s: unparsed group option %s" % (where, key))
    for member in words[2:end]:
        design.groups[plain_name(member)] = region


def read_pin(design, words, where):
    name = plain_name(words[1])
    pin = {"net": name, "layer": None, "shape": None, "place": None}
    for key, values in options(words, where, 2):
        if key == "NET":
            pin["net"] = plain_name(values[0])
        elif key == "LAYER":
            points = numbers_in([v for v in values[1:] if v not in ("MASK", "SPACING", "DESIGNRULEWIDTH")], where)
            pin["layer"] = values[0]
            pin["shape"] = [v / design.units for v in points[-4:]]
        elif key in ("PLACED", "FIXED", "COVER"):
            if len(values) != 5:
                fail("%s: unparsed placement of pin %s" % (where, name))
            pin["place"] = (float(values[1]) / design.units, float(values[2]) / design.units)
        elif key in ("DIRECTION", "USE", "SPECIAL", "PORT", "POLYGON", "VIA", "SUPPLYSENSITIVITY",
                     "GROUNDSENSITIVITY", "NETEXPR", "ANTENNAPINPARTIALMETALAREA", "ANTENNAPINDIFFAREA"):
            pass
        else:
            fail("%s: unparsed pin option %s" % (where, key))
    design.pins[name] = pin


def wiring(design, values, where, keep):
    # Reads 'LAYER WIDTH [+ SHAPE s] ( x y ) ( x y ) [VIA]' pieces joined by NEW
    pieces = []
    current = []
    for word in values:
        if word == "NEW":
            pieces.append(current)
            current = []
        else:
            current.append(word)
    pieces.append(current)
    for piece in pieces:
        if len(piece) < 2:
            fail("%s: unparsed wire %s" % (where, " ".join(piece)))
        layer = piece[0]
        index = 1
        width = 0.0
        if piece[1] not in ("(", "+"):
            try:
                width = float(piece[1]) / design.units
            except ValueError:
                fail("%s: unparsed wire width %s" % (where, piece[1]))
            index = 2
        points = []
        via = None
        while index < len(piece):
            word = piece[index]
            if word == "+":
                if piece[index + 1] in ("SHAPE", "STYLE", "MASK"):
                    index += 3
                    continue
                fail("%s: unparsed wire option %s" % (where, piece[index + 1]))
            if word == "(":
                close = piece.index(")", index)
                coordinates = piece[index + 1:close]
                if len(coordinates) not in (2, 3):
                    fail("%s: unparsed point" % where)
                x = points[-1][0] if coordinates[0] == "*" else float(coordinates[0]) / design.units
                y = points[-1][1] if coordinates[1] == "*" else float(coordinates[1]) / design.units
                points.append((x, y))
                index = close + 1
                continue
            if word in ("DO", "BY", "STEP"):
                fail("%s: via arrays are not read" % where)
            if word == "RECT" or word == "VIRTUAL":
                fail("%s: unparsed wire element %s" % (where, word))
            via = word
            index += 1
        if keep:
            if via is not None:
                if via not in design.vias:
                    fail("%s: unknown via %s" % (where, via))
                design.special.append(("via", via, points[-1]))
            elif len(points) >= 2:
                for start, end in zip(points, points[1:]):
                    design.special.append(("wire", layer, width, start, end))


def read_special(design, words, where):
    index = words.index("+") if "+" in words else len(words)
    key = None
    for key, values in options(words, where, index):
        if key in ("ROUTED", "FIXED", "COVER", "SHIELD"):
            wiring(design, values, where, True)
        elif key in ("USE", "SOURCE", "WEIGHT", "VOLTAGE", "ORIGINAL", "PATTERN", "ESTCAP", "PROPERTY"):
            pass
        else:
            fail("%s: unparsed special net option %s" % (where, key))


def read_net(design, words, where):
    name = plain_name(words[1])
    index = 2
    pins = []
    while index < len(words) and words[index] == "(":
        close = words.index(")", index)
        member = words[index + 1:close]
        if len(member) != 2:
            fail("%s: unparsed connection of net %s" % (where, name))
        if member[0] == "PIN":
            pins.append((None, plain_name(member[1])))
        else:
            pins.append((plain_name(member[0]), member[1]))
        index = close + 1
    for key, values in options(words, where, index):
        if key == "USE":
            design.net_use[name] = values[0]
        elif key == "NONDEFAULTRULE":
            design.ndr_nets.add(name)
        elif key in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            wiring(design, values, where, False)
        elif key in ("SOURCE", "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP", "PROPERTY", "FIXEDBUMP", "SHIELDNET"):
            pass
        else:
            fail("%s: unparsed net option %s" % (where, key))
    design.nets[name] = pins


# =============================================================================
#  Verilog netlist
# =============================================================================


def verilog_statements(path):
    with open_text(path) as stream:
        text = stream.read()
    text = re.sub(r"/\*.*?\*/", lambda m: "\n" * m.group(0).count("\n"), text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    line = 1
    start = 0
    for match in re.finditer(r";|\bendmodule\b", text):
        statement = text[start:match.end()]
        body = statement.lstrip()
        yield body.rstrip(), line + statement[:len(statement) - len(body)].count("\n")
        line += statement.count("\n")
        start = match.end()
    if text[start:].strip():
        fail("%s:%d: text after the last statement" % (path, line))


NAME = r"(?:\\\S+|[A-Za-z_][\w$]*)"


def expand_expression(expression, widths, where):
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        if not expression.endswith("}"):
            fail("%s: unparsed concatenation" % where)
        parts = split_top(expression[1:-1], where)
        bits = []
        for part in parts:
            bits += expand_expression(part, widths, where)
        return bits
    match = re.fullmatch(r"(\d+)'[bdh]([0-9a-fA-FxXzZ]+)", expression)
    if match:
        return [None] * int(match.group(1))
    match = re.fullmatch(r"(%s)\s*(?:\[(\d+)(?::(\d+))?\])?" % NAME, expression)
    if not match:
        fail("%s: unparsed expression %s" % (where, expression[:60]))
    name = match.group(1).lstrip("\\")
    if match.group(2) is None:
        if name in widths and widths[name] is not None:
            high, low = widths[name]
            return ["%s[%d]" % (name, bit) for bit in range(high, low - 1, -1)]
        return [name]
    high = int(match.group(2))
    low = int(match.group(3)) if match.group(3) is not None else high
    step = -1 if high >= low else 1
    return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]


def split_top(text, where):
    parts = []
    depth = 0
    current = ""
    for char in text:
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        if char == "," and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += char
    if depth != 0:
        fail("%s: unbalanced braces" % where)
    parts.append(current)
    return parts


def read_verilog(path, top, library):
    widths = {}
    instances = {}
    connections = {}
    aliases = []
    in_top = False
    seen_top = False
    for statement, line in verilog_statements(path):
        where = "%s:%d" % (path, line)
        if not statement:
            continue
        if statement.startswith("module"):
            match = re.match(r"module\s+(%s)" % NAME, statement)
            if not match or match.group(1) != top:
                fail("%s: module %s besides the top %s" % (where, match.group(1) if match else "?", top))
            in_top = seen_top = True
            continue
        if statement == "endmodule":
            in_top = False
            continue
        if not in_top:
            fail("%s: statement outside the top module" % where)
        match = re.fullmatch(r"(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s*)?(.+);", statement, re.S)
        if match:
            span = (int(match.group(2)), int(match.group(3))) if match.group(2) is not None else None
            for name in match.group(4).split(","):
                name = name.strip().lstrip("\\").strip()
                widths[name] = span
            continue
        match = re.fullmatch(r"assign\s+(.+?)\s*=\s*(.+);", statement, re.S)
        if match:
            left = expand_expression(match.group(1), widths, where)
            right = expand_expression(match.group(2), widths, where)
            if len(left) != len(right):
                fail("%s: assignment of unequal widths" % where)
            aliases += [(a, b) for a, b in zip(left, right) if a is not None and b is not None]
            continue
        match = re.fullmatch(r"(%s)\s+(%s)\s*\((.*)\)\s*;" % (NAME, NAME), statement, re.S)
        if not match:
            fail("%s: unparsed statement: %s" % (where, " ".join(statement.split())[:80]))
        master = match.group(1)
        name = match.group(2).lstrip("\\")
        instances[name] = master
        body = match.group(3)
        position = 0
        while True:
            port = re.compile(r"\s*\.(\w+)\s*\(").match(body, position)
            if not port:
                if body[position:].strip():
                    fail("%s: unparsed port list of %s" % (where, name))
                break
            start = port.end()
            depth = 1
            end = start
            while depth:
                if end >= len(body):
                    fail("%s: unbalanced port of %s" % (where, name))
                depth += {"(": 1, ")": -1}.get(body[end], 0)
                end += 1
            bits = expand_expression(body[start:end - 1], widths, where)
            pin = port.group(1)
            if len(bits) == 1:
                pin_bits = [pin]
            else:
                pin_bits = block_pin_bits(library, master, pin, len(bits), where)
            for pin_bit, net in zip(pin_bits, bits):
                if net is not None:
                    connections.setdefault(net, []).append((name, pin_bit))
            comma = re.compile(r"\s*,").match(body, end)
            position = comma.end() if comma else end
    if not seen_top:
        fail("%s: module %s not found" % (path, top))
    return instances, connections, aliases


def block_pin_bits(library, master, pin, count, where):
    pins = library.pins.get(master, {})
    indices = sorted((int(m.group(1)) for m in (re.fullmatch(re.escape(pin) + r"\[(\d+)\]", p) for p in pins) if m),
                     reverse=True)
    if len(indices) != count:
        fail("%s: %s.%s has %d bits in the LEF and %d in the netlist" % (where, master, pin, len(indices), count))
    return ["%s[%d]" % (pin, index) for index in indices]


def netlist_from_verilog(path, top, library, design):
    instances, connections, aliases = read_verilog(path, top, library)
    missing = sorted(name for name in instances if name not in design.components)
    if missing:
        fail("netlist and floorplan differ: %d instances missing from the DEF, first %s" % (len(missing), missing[0]))

    # Ports join the net of their name, assignments join two nets
    parent = {}

    def find(net):
        while parent.get(net, net) != net:
            net = parent[net]
        return net

    for a, b in aliases:
        ra, rb = find(a), find(b)
        if ra != rb:
            parent[ra] = rb
    nets = {}
    for net, pins in connections.items():
        nets.setdefault(find(net), []).extend(pins)
    for name in design.pins:
        root = find(name)
        if root in nets or name in connections:
            nets.setdefault(root, []).append((None, name))
    return instances, nets


# =============================================================================
#  Geometry
# =============================================================================


def transform(orient, width, height, x, y):
    if orient == "N":
        return x, y
    if orient == "S":
        return width - x, height - y
    if orient == "FN":
        return width - x, y
    if orient == "FS":
        return x, height - y
    fail("orientation %s is not read" % orient)


def placed_box(library, master, place):
    width, height = library.sizes[master]
    x, y, orient = place
    return (x, y, x + width, y + height)


def pin_point(library, master, place, pin):
    shapes = library.pins.get(master, {}).get(pin)
    if not shapes:
        fail("LEF of %s has no pin %s" % (master, pin))
    layer, (x1, y1, x2, y2) = shapes[0]
    width, height = library.sizes[master]
    px, py = transform(place[2], width, height, (x1 + x2) / 2, (y1 + y2) / 2)
    return place[0] + px, place[1] + py, layer


def die_parts(die):
    # The outline is a rectangle or an L with one notched corner
    xs = sorted({x for x, _ in die})
    ys = sorted({y for _, y in die})
    box = (xs[0], ys[0], xs[-1], ys[-1])
    if len(die) == 4:
        return box, None
    if len(die) != 6 or len(xs) != 3 or len(ys) != 3:
        fail("die outline with %d corners is not read" % len(die))
    corners = {(box[0], box[1]), (box[0], box[3]), (box[2], box[1]), (box[2], box[3])}
    missing = [c for c in corners if c not in set(die)]
    if len(missing) != 1:
        fail("die outline is not an L")
    mx, my = missing[0]
    inner = (xs[1], ys[1])
    notch = (min(mx, inner[0]), min(my, inner[1]), max(mx, inner[0]), max(my, inner[1]))
    return box, notch


def overlaps_1d(low, high, count):
    # Length of [low, high] inside each bin of the grid's axis
    edges = numpy.arange(count + 1) * BIN
    return numpy.clip(numpy.minimum(edges[1:], high) - numpy.maximum(edges[:-1], low), 0.0, None)


class Grid:
    def __init__(self, box, notch, layers):
        self.columns = int(math.ceil(box[2] / BIN))
        self.rows = int(math.ceil(box[3] / BIN))
        self.layers = layers
        self.index = {layer["name"]: i for i, layer in enumerate(layers)}
        shape = (len(layers), self.rows, self.columns)
        self.raw = numpy.zeros(shape)
        self.blocked = numpy.zeros(shape)
        self.use = numpy.zeros(shape)
        self.demand = numpy.zeros((len(CLASSES),) + shape, dtype=numpy.float32)
        area = numpy.outer(overlaps_1d(box[1], box[3], self.rows), overlaps_1d(box[0], box[2], self.columns))
        if notch is not None:
            area -= numpy.outer(overlaps_1d(notch[1], notch[3], self.rows),
                                overlaps_1d(notch[0], notch[2], self.columns))
        self.area = area
        for i, layer in enumerate(layers):
            self.raw[i] = area / layer["pitch"]
        self.free = None

    def rect_weights(self, x1, y1, x2, y2):
        c1 = max(int(math.floor(min(x1, x2) / BIN)), 0)
        c2 = min(int(math.floor(max(x1, x2) / BIN)) + 1, self.columns)
        r1 = max(int(math.floor(min(y1, y2) / BIN)), 0)
        r2 = min(int(math.floor(max(y1, y2) / BIN)) + 1, self.rows)
        if c1 >= c2 or r1 >= r2:
            return None
        edges_x = numpy.arange(c1, c2 + 1) * BIN
        edges_y = numpy.arange(r1, r2 + 1) * BIN
        wx = numpy.clip(numpy.minimum(edges_x[1:], max(x1, x2)) - numpy.maximum(edges_x[:-1], min(x1, x2)), 0, None)
        wy = numpy.clip(numpy.minimum(edges_y[1:], max(y1, y2)) - numpy.maximum(edges_y[:-1], min(y1, y2)), 0, None)
        return slice(r1, r2), slice(c1, c2), numpy.outer(wy, wx)

    def block_area(self, layer, x1, y1, x2, y2, halo):
        # An obstruction or a strap takes the tracks that it covers, widened
        # by one spacing across the layer's direction.
        if layer not in self.index:
            return
        info = self.layers[self.index[layer]]
        if info["horizontal"]:
            y1, y2 = y1 - halo / 2, y2 + halo / 2
        else:
            x1, x2 = x1 - halo / 2, x2 + halo / 2
        found = self.rect_weights(x1, y1, x2, y2)
        if found:
            rows, columns, weights = found
            self.blocked[self.index[layer], rows, columns] += weights / info["pitch"]

    def add_demand(self, klass, layer, x1, y1, x2, y2, tracks_length):
        # Puts a fixed amount of track length, spread over a small box
        if layer not in self.index:
            return
        found = self.rect_weights(x1, y1, x2, y2)
        if found:
            rows, columns, weights = found
            total = weights.sum()
            if total > 0:
                share = weights / total * tracks_length
                self.demand[CLASS_INDEX[klass], self.index[layer], rows, columns] += share
                self.use[self.index[layer], rows, columns] += share

    def finish_capacity(self):
        self.free = numpy.clip(self.raw - self.blocked, 0.0, None)


# =============================================================================
#  Power grid and obstructions
# =============================================================================


def load_grid(grid, design, library, hard):
    # Straps come off the tracks. Via pads come off too, where no strap of
    # the same layer already holds them, and count as the grid's stacks.
    straps = {}
    for item in design.special:
        if item[0] != "wire":
            continue
        _, layer, width, (xa, ya), (xb, yb) = item
        if layer not in grid.index:
            continue
        info = grid.layers[grid.index[layer]]
        half = width / 2
        box = (min(xa, xb) - half, min(ya, yb) - half, max(xa, xb) + half, max(ya, yb) + half)
        grid.block_area(layer, box[0], box[1], box[2], box[3], info["spacing"])
        straps.setdefault(layer, []).append(box)
    index = {}
    for layer, boxes in straps.items():
        table = {}
        for box in boxes:
            for column in range(int(box[0] // 5), int(box[2] // 5) + 1):
                for row in range(int(box[1] // 5), int(box[3] // 5) + 1):
                    table.setdefault((column, row), []).append(box)
        index[layer] = table
    stacks = 0
    for item in design.special:
        if item[0] != "via":
            continue
        _, via, (x, y) = item
        for layer, (x1, y1, x2, y2) in design.vias[via]:
            if layer not in grid.index:
                continue
            box = (x + x1, y + y1, x + x2, y + y2)
            near = index.get(layer, {}).get((int(x // 5), int(y // 5)), [])
            if any(s[0] - 1e-3 <= box[0] and box[2] <= s[2] + 1e-3 and s[1] - 1e-3 <= box[1] and box[3] <= s[3] + 1e-3
                   for s in near):
                continue
            info = grid.layers[grid.index[layer]]
            spacing = info["spacing"]
            length = (box[2] - box[0] + spacing) * (box[3] - box[1] + spacing) / info["pitch"]
            grid.add_demand("power-grid stacks", layer, box[0], box[1], box[2], box[3], length)
            stacks += 1
    for name in hard:
        master = design.components[name]
        place = design.placed[name]
        width, height = library.sizes[master]
        for layer, (x1, y1, x2, y2) in library.obstructions.get(master, []):
            ax, ay = transform(place[2], width, height, x1, y1)
            bx, by = transform(place[2], width, height, x2, y2)
            grid.block_area(layer, place[0] + min(ax, bx), place[1] + min(ay, by),
                            place[0] + max(ax, bx), place[1] + max(ay, by), 0.0)
    grid.finish_capacity()
    return stacks


# =============================================================================
#  Net classes
# =============================================================================


def unit_of(instance):
    if instance is None or "." not in instance or not instance.startswith("u_"):
        return None
    return instance.split(".")[0]


def classify(nets, masters, design):
    # Nets joined through buffers and inverters form one signal, which takes
    # the class of the pins at its ends.
    parent = {net: net for net in nets}

    def find(net):
        root = net
        while parent[root] != root:
            root = parent[root]
        while parent[net] != root:
            parent[net], net = root, parent[net]
        return root

    buffer_nets = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            if instance is not None and BUFFER_MASTER.match(masters.get(instance, "")):
                buffer_nets.setdefault(instance, []).append(net)
    for instance, joined in buffer_nets.items():
        for net in joined[1:]:
            ra, rb = find(joined[0]), find(net)
            if ra != rb:
                parent[ra] = rb
    ends = {}
    for net, pins in nets.items():
        root = find(net)
        entry = ends.setdefault(root, {"pins": [], "clock_use": False, "names": []})
        entry["names"].append(net)
        if design.net_use.get(net) == "CLOCK":
            entry["clock_use"] = True
        for instance, pin in pins:
            if instance is None or not BUFFER_MASTER.match(masters.get(instance, "")):
                entry["pins"].append((instance, pin))
    classes = {}
    for root, entry in ends.items():
        klass = class_of(entry, masters)
        for net in entry["names"]:
            classes[net] = klass
    return classes


def class_of(entry, masters):
    pins = entry["pins"]
    names = entry["names"]
    blocks = [(instance, pin, masters.get(instance, "")) for instance, pin in pins if instance is not None]
    ports = [pin for instance, pin in pins if instance is None]
    if entry["clock_use"] or any(pin in CLOCK_PINS for _, pin, _ in blocks) or \
            any(pin in ("clk", "apb_clk") for pin in ports) or any(pin == "GCLK" for _, pin, _ in blocks):
        return "clock"
    if any(pin == "SE" or pin.startswith("scan_") for _, pin, _ in blocks) or \
            any(pin.startswith("scan_") for pin in ports) or \
            (blocks and all(pin == "SI" for _, pin, _ in blocks)):
        return "scan"
    units = {unit_of(instance) for instance, _, _ in blocks}
    if any(pin == "rst_n" for _, pin, master in blocks if master.startswith("aqm_")) or \
            any(pin in ("rst_n", "apb_rst_n") for pin in ports) or \
            any(unit and "reset" in unit for unit in units):
        return "reset"
    for instance, pin, master in blocks:
        if master == "aqm_slice" and pin.startswith("cw_"):
            return "cw%s" % instance[-1]
    for pin in ports:
        match = re.match(r"cw(\d)_", pin)
        if match:
            return "cw%s" % match.group(1)
    if any(name.startswith("cw") and "_span_" in name for name in names):
        return "cw%s" % [n for n in names if "_span_" in n][0][2]
    if any(master == "aqm_slice" and pin.startswith("pkt_") for _, pin, master in blocks) or \
            any(re.match(r"pkt\d_", pin) for pin in ports):
        return "packet input"
    admit_pins = [pin for _, pin, master in blocks if master == "aqm_admit"]
    if any(pin.startswith("cfg_") for pin in admit_pins):
        return "configuration"
    if any(pin.startswith(("req_", "rsp_")) for _, pin, master in blocks if master in ("aqm_admit", "aqm_slice")):
        return "slice to admission"
    if admit_pins or any(master == "aqm_slice" for _, _, master in blocks):
        return "admission to top"
    if any(unit and BANK_UNIT.match(unit) for unit in units):
        return "bank controllers"
    if "u_dequeue_port" in units or any(pin.startswith("dq_") for pin in ports):
        return "dequeue port"
    if "u_apb" in units or any(pin.startswith("apb_") for pin in ports):
        return "register block"
    if any(unit and CW_UNIT.match(unit) for unit in units):
        return "cell-write stage"
    return "central logic"


def allowed_layers(net, klass, pins, masters, routing):
    for pattern, layers in BUS_LAYERS:
        if pattern.match(net):
            return layers
    if klass in ("cw2", "cw3"):
        for instance, pin in pins:
            if instance is not None and masters.get(instance) == "aqm_slice" and pin.startswith("cw_"):
                return SLICE_BUS_LAYERS[int(klass[2])]
    return routing


# =============================================================================
#  Cell positions
# =============================================================================


def cell_centre(library, master, place):
    width, height = library.sizes.get(master, (0.0, 0.0))
    return place[0] + width / 2, place[1] + height / 2


def pin_positions(nets, masters, design, library, placed):
    # Block, macro and port pins sit where the LEF and DEF put them, a
    # standard cell's pins at its centre.
    positions = {}
    unknown = set()
    for net, pins in nets.items():
        for instance, pin in pins:
            if instance is None:
                port = design.pins.get(pin)
                if port is None or port["place"] is None:
                    fail("port %s has no place in the floorplan" % pin)
                positions[(None, pin)] = port["place"]
                continue
            master = masters.get(instance)
            if master is None:
                fail("net %s names instance %s, which the netlist lacks" % (net, instance))
            place = placed.get(instance)
            if master in library.blocks or master.startswith("fake"):
                if place is None:
                    fail("block %s is not placed in the floorplan" % instance)
                x, y, _ = pin_point(library, master, place, pin)
                positions[(instance, pin)] = (x, y)
            elif place is not None:
                positions[(instance, pin)] = cell_centre(library, master, place)
            else:
                unknown.add(instance)
    return positions, unknown


def estimate_cells(unknown, nets, design, positions, hard_boxes, notch, core):
    # Cells without a place go to the mean of the pins that they meet on
    # nets of at most ESTIMATE_FANOUT pins, held in their unit's region box
    # and kept out of blocks, macros and the notch.
    estimate = {}
    neighbours = {}
    for net, pins in nets.items():
        if len(pins) > ESTIMATE_FANOUT:
            continue
        for instance, pin in pins:
            if instance in unknown:
                neighbours.setdefault(instance, []).extend(p for p in pins if p[0] != instance)
    # A cell that meets a port stands at that port
    fixed = set()
    for net, pins in nets.items():
        if len(pins) > ESTIMATE_FANOUT:
            continue
        ports = [positions[p] for p in pins if p[0] is None]
        if ports:
            for instance, pin in pins:
                if instance in unknown and instance not in fixed:
                    boxes = design.regions.get(design.groups.get(instance))
                    estimate[instance] = settle(ports[0][0], ports[0][1], boxes, hard_boxes, notch)
                    fixed.add(instance)
    for _ in range(ESTIMATE_PASSES):
        updated = {}
        for instance in unknown - fixed:
            points = []
            for other in neighbours.get(instance, []):
                if other in positions:
                    points.append(positions[other])
                elif other[0] in estimate:
                    points.append(estimate[other[0]])
            if not points:
                continue
            x = sum(p[0] for p in points) / len(points)
            y = sum(p[1] for p in points) / len(points)
            updated[instance] = settle(x, y, design.regions.get(design.groups.get(instance)), hard_boxes, notch)
        estimate.update(updated)
    centre = ((core[0] + core[2]) / 2, (core[1] + core[3]) / 2)
    for instance in unknown:
        if instance not in estimate:
            boxes = design.regions.get(design.groups.get(instance))
            if boxes:
                box = boxes[0]
                estimate[instance] = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
            else:
                estimate[instance] = settle(centre[0], centre[1], None, hard_boxes, notch)
    for net, pins in nets.items():
        for instance, pin in pins:
            if instance in estimate:
                positions[(instance, pin)] = estimate[instance]
    return len(unknown)


def settle(x, y, boxes, hard_boxes, notch):
    if boxes:
        box = boxes[0]
        return min(max(x, box[0]), box[2]), min(max(y, box[1]), box[3])
    for box in hard_boxes:
        if box[0] < x < box[2] and box[1] < y < box[3]:
            moves = [(x - box[0], box[0] - 0.5, y), (box[2] - x, box[2] + 0.5, y),
                     (y - box[1], x, box[1] - 0.5), (box[3] - y, x, box[3] + 0.5)]
            _, x, y = min(moves)
    if notch is not None and notch[0] < x < notch[2] and notch[1] < y < notch[3]:
        if x - notch[0] < y - notch[1]:
            x = notch[0] - 0.5
        else:
            y = notch[1] - 0.5
    return x, y


# =============================================================================
#  Routing model
# =============================================================================


def spanning_tree(points):
    # Prim's tree under the Manhattan distance
    count = len(points)
    if count < 2:
        return []
    xs = numpy.array([p[0] for p in points])
    ys = numpy.array([p[1] for p in points])
    inside = numpy.zeros(count, dtype=bool)
    inside[0] = True
    best = numpy.abs(xs - xs[0]) + numpy.abs(ys - ys[0])
    source = numpy.zeros(count, dtype=int)
    best[0] = numpy.inf
    edges = []
    for _ in range(count - 1):
        k = int(numpy.argmin(best))
        edges.append((points[source[k]], points[k]))
        inside[k] = True
        best[k] = numpy.inf
        distance = numpy.abs(xs - xs[k]) + numpy.abs(ys - ys[k])
        closer = (~inside) & (distance < best)
        best[closer] = distance[closer]
        source[closer] = k
    return edges


class Router:
    def __init__(self, grid, corridors_x, corridors_y):
        self.grid = grid
        self.corridors_x = corridors_x
        self.corridors_y = corridors_y
        self.unroutable = 0

    def layer_sets(self, allowed):
        horizontal = [self.grid.index[name] for name in allowed
                      if name in self.grid.index and self.grid.layers[self.grid.index[name]]["horizontal"]]
        vertical = [self.grid.index[name] for name in allowed
                    if name in self.grid.index and not self.grid.layers[self.grid.index[name]]["horizontal"]]
        return horizontal, vertical

    def cells(self, start, end, fixed, horizontal):
        # Bins and lengths of one straight piece
        grid = self.grid
        if horizontal:
            line = min(max(int(fixed / BIN), 0), grid.rows - 1)
            low, high = min(start, end), max(start, end)
            first = max(int(math.floor(low / BIN)), 0)
            last = min(int(math.floor(high / BIN)), grid.columns - 1)
            edges = numpy.arange(first, last + 2) * BIN
            lengths = numpy.clip(numpy.minimum(edges[1:], high) - numpy.maximum(edges[:-1], low), 0, None)
            return (slice(line, line + 1), slice(first, last + 1)), lengths[None, :]
        line = min(max(int(fixed / BIN), 0), grid.columns - 1)
        low, high = min(start, end), max(start, end)
        first = max(int(math.floor(low / BIN)), 0)
        last = min(int(math.floor(high / BIN)), grid.rows - 1)
        edges = numpy.arange(first, last + 2) * BIN
        lengths = numpy.clip(numpy.minimum(edges[1:], high) - numpy.maximum(edges[:-1], low), 0, None)
        return (slice(first, last + 1), slice(line, line + 1)), lengths[:, None]

    def piece_cost(self, piece, layers):
        (start, end, fixed, horizontal) = piece
        if abs(end - start) < SMALL:
            return 0.0
        where, lengths = self.cells(start, end, fixed, horizontal)
        capacity = sum(self.grid.free[(i,) + where] for i in layers) if layers else numpy.zeros_like(lengths)
        used = sum(self.grid.use[(i,) + where] for i in layers) if layers else numpy.zeros_like(lengths)
        blocked = capacity <= SMALL
        ratio = numpy.where(blocked, INFEASIBLE, used / numpy.where(blocked, 1.0, capacity))
        return float((lengths * (1.0 + ratio)).sum())

    def deposit(self, piece, layers, klass, tracks):
        (start, end, fixed, horizontal) = piece
        if abs(end - start) < SMALL:
            return
        grid = self.grid
        where, lengths = self.cells(start, end, fixed, horizontal)
        if not layers:
            self.unroutable += 1
            return
        free = [numpy.clip(grid.free[(i,) + where] - grid.use[(i,) + where], 0, None) + 1e-3 * grid.free[(i,) + where]
                for i in layers]
        total = sum(free)
        for i, share in zip(layers, free):
            weight = numpy.where(total > SMALL, share / numpy.where(total > SMALL, total, 1.0), 1.0 / len(layers))
            amount = (lengths * weight * tracks).astype(numpy.float32)
            grid.demand[(CLASS_INDEX[klass], i) + where] += amount
            grid.use[(i,) + where] += amount

    def follow(self, route, allowed, klass, tracks):
        horizontal, vertical = self.layer_sets(allowed)
        for piece in route:
            self.deposit(piece, horizontal if piece[3] else vertical, klass, tracks)

    def candidates(self, a, b):
        (xa, ya), (xb, yb) = a, b
        if abs(ya - yb) < SMALL or abs(xa - xb) < SMALL:
            return [[(xa, xb, ya, True), (ya, yb, xb, False)]]
        return [[(xa, xb, ya, True), (ya, yb, xb, False)],
                [(ya, yb, xa, False), (xa, xb, yb, True)]]

    def detours(self, a, b):
        (xa, ya), (xb, yb) = a, b
        routes = [[(ya, y, xa, False), (xa, xb, y, True), (y, yb, xb, False)] for y in self.corridors_y]
        routes += [[(xa, x, ya, True), (ya, yb, x, False), (x, xb, yb, True)] for x in self.corridors_x]
        return routes

    def route(self, a, b, allowed, klass, tracks):
        horizontal, vertical = self.layer_sets(allowed)

        def cost(route):
            return sum(self.piece_cost(p, horizontal if p[3] else vertical) for p in route)

        options = [(cost(r), n, r) for n, r in enumerate(self.candidates(a, b))]
        best = min(options)
        if best[0] >= INFEASIBLE:
            detours = [(cost(r), n + 2, r) for n, r in enumerate(self.detours(a, b))]
            if detours:
                best = min([best] + detours)
        if best[0] >= INFEASIBLE:
            self.unroutable += 1
        for piece in best[2]:
            self.deposit(piece, horizontal if piece[3] else vertical, klass, tracks)
        return best[2]


def bus_turns(design, library, regions, corridors_x):
    turns = {}
    channels = [area for name, area in regions if name.startswith("channel")]
    for klass, name in BUS_TURNS.items():
        if name not in design.placed:
            continue
        master = design.components[name]
        place = design.placed[name]
        xs = [pin_point(library, master, place, pin)[0] for pin in library.pins[master] if pin.startswith("cw_")]
        turns[klass] = {"box": placed_box(library, master, place), "west": min(xs), "east": max(xs),
                        "column": corridors_x[0], "channels": channels}
    return turns


def turn_route(turn, upper, lower):
    box = turn["box"]
    share = (turn["east"] - upper[0]) / max(turn["east"] - turn["west"], SMALL)
    y = box[1] + TURN_MARGIN + min(max(share, 0.0), 1.0) * (box[3] - box[1] - 2 * TURN_MARGIN)
    route = [(upper[1], y, upper[0], False), (upper[0], lower[0], y, True), (y, lower[1], lower[0], False)]
    stacks = [(upper[0], (area[1] + area[3]) / 2) for area in turn["channels"]
              if area[0] <= upper[0] <= area[2] and y < (area[1] + area[3]) / 2 < upper[1]]
    stacks.append((turn["column"], y))
    return route, stacks


# =============================================================================
#  Regions
# =============================================================================


def hard_blocks(design, library):
    partitions, banks = [], []
    for name, master in design.components.items():
        if name not in design.placed:
            continue
        if master in library.blocks and master.startswith("aqm_"):
            partitions.append((name, placed_box(library, master, design.placed[name])))
        elif master in library.blocks or master.startswith("fake"):
            banks.append((name, placed_box(library, master, design.placed[name])))
    if not partitions:
        fail("the floorplan places no partition")
    return sorted(partitions, key=lambda p: p[1][1]), sorted(banks, key=lambda b: b[1][0])


def short(name):
    return name[2:] if name.startswith("u_") else name


def plan_regions(design, library, box, notch, set_name):
    partitions, banks = hard_blocks(design, library)
    west = min(p[1][0] for p in partitions)
    east = max(p[1][2] for p in partitions)
    south = min(p[1][1] for p in partitions)
    north = max(p[1][3] for p in partitions)
    notch_x, notch_y = (notch[0], notch[1]) if notch else (box[2], box[3])
    regions = []
    if banks:
        bank_west = min(b[1][0] for b in banks)
        bank_east = max(b[1][2] for b in banks)
        bank_south = min(b[1][1] for b in banks)
        bank_north = max(b[1][3] for b in banks)
    else:
        bank_west = bank_east = notch_x
        bank_south = bank_north = south
    if set_name == "router":
        regions += [
            ("west edge", (0.0, south, west, north)),
            ("column south", (east, south, bank_west, bank_north)),
            ("column north", (east, bank_north, notch_x, north)),
            ("banks", (bank_west, bank_south, bank_east, bank_north)),
            ("elbow", (bank_west, bank_north, box[2], notch_y)),
            ("south strip", (0.0, 0.0, box[2], south)),
        ]
        regions += [("over %s" % name, area) for name, area in partitions]
    else:
        regions += [
            ("column north", (east, notch_y, notch_x, north)),
            ("column south", (east, south, bank_west, notch_y)),
            ("west edge", (0.0, south, west, north)),
            ("south strip", (0.0, 0.0, box[2], south)),
            ("north strip", (0.0, north, notch_x, box[3])),
            ("elbow", (bank_west, bank_north, box[2], notch_y)),
        ]
        # Banks that abut form one group; the gaps between groups and the
        # strip east of the last are the pin channels.
        groups = []
        for name, area in banks:
            if groups and area[0] - groups[-1][1][2] < 0.5:
                groups[-1] = (groups[-1][0] + [name], (groups[-1][1][0], min(groups[-1][1][1], area[1]),
                                                       area[2], max(groups[-1][1][3], area[3])))
            else:
                groups.append(([name], area))
        for (names, area), following in zip(groups, groups[1:] + [None]):
            label = "/".join(short(n).split(".")[0].replace("bank", "") for n in names)
            regions.append(("over banks %s" % label, area))
            right = following[1][0] if following else box[2]
            if right - area[2] > 0.5:
                label_right = ("banks %s" % "/".join(short(n).split(".")[0].replace("bank", "")
                                                      for n in following[0])) if following else "east edge"
                regions.append(("pin channel %s | %s" % (label, label_right),
                                (area[2], bank_south, right, bank_north)))
        regions += [("over %s" % short(name), area) for name, area in partitions]
    for lower, upper in zip(partitions, partitions[1:]):
        regions.append(("channel %s/%s" % (short(lower[0]), short(upper[0])),
                        (west, lower[1][3], east, upper[1][1])))
    corridors_y = sorted({(area[1] + area[3]) / 2 for name, area in regions if name.startswith("channel")} |
                         {south / 2, (north + box[3]) / 2})
    corridors_x = sorted({(east + notch_x) / 2} |
                         {(area[0] + area[2]) / 2 for name, area in regions if name.startswith("pin channel")})
    return regions, corridors_x, corridors_y, [b for _, b in partitions] + [b for _, b in banks]


def region_sums(grid, area, array):
    found = grid.rect_weights(*area)
    if not found:
        return 0.0
    rows, columns, weights = found
    return float((array[rows, columns] * weights).sum() / (BIN * BIN))


def worst_cut(grid, area, layer_index, demand):
    # The fullest line across the region at right angles to the layer
    found = grid.rect_weights(*area)
    if not found:
        return 0.0
    rows, columns, weights = found
    used = demand[rows, columns] * weights
    free = grid.free[layer_index, rows, columns] * weights
    axis = 0 if grid.layers[layer_index]["horizontal"] else 1
    raw = grid.raw[layer_index, rows, columns] * weights
    used_line = used.sum(axis=axis)
    free_line = free.sum(axis=axis)
    raw_line = raw.sum(axis=axis)
    # Lines that an obstruction nearly closes carry only pin access
    open_lines = free_line > CLOSED * raw_line
    if not open_lines.any():
        return 0.0
    return float((used_line[open_lines] / free_line[open_lines]).max())


# =============================================================================
#  Reports of the router
# =============================================================================


def read_congestion(path):
    # Overflowed gcell edges of the router, with their direction, box and nets
    records = []
    current = None
    with open_text(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.strip()
            if not text:
                continue
            match = re.fullmatch(r"violation type: (Horizontal|Vertical) congestion", text)
            if match:
                current = {"horizontal": match.group(1) == "Horizontal"}
                records.append(current)
                continue
            if current is None:
                fail("%s:%d: unparsed line %s" % (path, number, text[:60]))
            if text.startswith("srcs:"):
                current["nets"] = [word[4:] for word in text.split()[1:] if word.startswith("net:")]
                continue
            match = re.fullmatch(r"comment: capacity:(\d+) usage:(\d+) congestion:(\d+)", text)
            if match:
                current["overflow"] = int(match.group(3))
                continue
            match = re.fullmatch(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer \S+", text)
            if match:
                current["box"] = tuple(float(v) for v in match.groups())
                continue
            fail("%s:%d: unparsed line %s" % (path, number, text[:60]))
    for record in records:
        if "box" not in record or "overflow" not in record:
            fail("%s: a congestion record lacks its box or amount" % path)
    return records


def read_layer_report(path):
    loads = {}
    with open_text(path) as stream:
        lines = [line.rstrip("\n") for line in stream if line.strip()]
    if not lines or not lines[0].startswith("Region"):
        fail("%s: no header line" % path)
    header = lines[0].split()[1:]
    for number, line in enumerate(lines[1:], 2):
        match = re.fullmatch(r"(.+?)((?:\s+\d+%)+)", line)
        if not match or len(match.group(2).split()) != len(header):
            fail("%s:%d: unparsed line %s" % (path, number, line[:60]))
        values = [float(v.rstrip("%")) / 100 for v in match.group(2).split()]
        loads[match.group(1).strip()] = dict(zip(header, values))
    return loads


# =============================================================================
#  Dequeue loop
# =============================================================================


def wire_rc(platform):
    path = os.path.join(platform, "setRC.tcl")
    with open_text(path) as stream:
        for line in stream:
            match = re.match(r"\s*set_wire_rc\s+-signal\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", line)
            if match:
                return float(match.group(1)), float(match.group(2))
    fail("%s has no set_wire_rc -signal line" % path)


def driver_figures(liberty, cell):
    # Drive resistance from the delay table's slope against load at a 20 ps
    # input slew, with the input capacitance and the delay at no load.
    with open_text(liberty) as stream:
        text = stream.read()
    start = text.find("cell (%s)" % cell)
    if start < 0:
        fail("%s has no cell %s" % (liberty, cell))
    body = text[start:text.find("\ncell (", start + 10)]
    capacitance = re.search(r"pin \(A\)\s*\{[^}]*?\bcapacitance : ([\d.]+);", body, re.S)
    tables = re.findall(r"cell_(?:rise|fall) \(\w+\) \{\s*index_1 \(\"([^\"]+)\"\);\s*index_2 \(\"([^\"]+)\"\);"
                        r"\s*values \(([^;]+)\);", body, re.S)
    if not capacitance or len(tables) < 2:
        fail("%s: cell %s lacks its input capacitance or delay tables" % (liberty, cell))
    resistances, intrinsic = [], []
    for slews, loads, values in tables[:2]:
        slews = [float(v) for v in slews.split(",")]
        loads = [float(v) for v in loads.split(",")]
        rows = [[float(v) for v in row.split(",")] for row in re.findall(r"\"([^\"]+)\"", values)]
        row = rows[min(range(len(slews)), key=lambda i: abs(slews[i] - 20.0))]
        resistances.append((row[3] - row[2]) / (loads[3] - loads[2]))
        intrinsic.append(row[0] - resistances[-1] * loads[0])
    return sum(resistances) / 2, float(capacitance.group(1)), sum(intrinsic) / 2


def wire_delays(length, r, c, resistance, capacitance, intrinsic):
    # Unrepeated: driver into the distributed wire and one gate load.
    # Repeated: the best whole number of equal stages of the same driver.
    unrepeated = intrinsic + 0.69 * resistance * (c * length + capacitance) + \
        r * length * (0.38 * c * length + 0.69 * capacitance)
    best = unrepeated
    for stages in range(2, 40):
        span = length / stages
        stage = intrinsic + 0.69 * resistance * (c * span + capacitance) + r * span * (0.38 * c * span + 0.69 * capacitance)
        best = min(best, stages * stage)
    return unrepeated, best


def loop_table(design, library, box, platform, liberty, driver):
    partitions, banks = hard_blocks(design, library)
    admit = [name for name, _ in partitions if design.components[name] == "aqm_admit"]
    if len(admit) != 1 or len(banks) != 4:
        fail("the loop table needs one admission partition and four banks")
    admit = admit[0]
    admit_master = design.components[admit]

    def mean_pin(master, place, prefix):
        points = [pin_point(library, master, place, pin)[:2]
                  for pin in library.pins[master] if re.fullmatch(re.escape(prefix) + r"\[\d+\]", pin)]
        if not points:
            fail("LEF of %s has no pins %s" % (master, prefix))
        return sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points)

    head = mean_pin(admit_master, design.placed[admit], "hd_ptr")
    next_pin = mean_pin(admit_master, design.placed[admit], "nx_ptr")
    master = design.components[banks[0][0]]
    width, height = library.sizes[master]
    core_east = box[2] - 1.08
    bank_x = [design.placed[name][0] for name, _ in banks]
    bank_y = design.placed[banks[0][0]][1]

    # Decoder beside the read pins, as far out as the floorplan's read boxes
    offsets = []
    for name, area in banks:
        unit = name.split(".")[0]
        boxes = design.regions.get("%s_read" % unit)
        if boxes:
            pin_x = area[0] if design.placed[name][2] in ("N", "FS") else area[2]
            offsets.append(abs((boxes[0][0] + boxes[0][2]) / 2 - pin_x))
    decoder_offset = sum(offsets) / len(offsets) if offsets else 4.5

    # Face-to-face: the pairs' pins meet in one channel each, and the
    # channel that the east strip held moves between banks 2 and 3.
    channel = bank_x[2] - (bank_x[1] + width)
    east_strip = core_east - (bank_x[3] + width)
    facing_x = [bank_x[0], bank_x[0] + width + channel, bank_x[0] + 2 * width + channel,
                bank_x[0] + 3 * width + channel + east_strip]
    arrangements = [
        ("back to back (present)", bank_x, ["west", "east", "west", "east"]),
        ("face to face", facing_x, ["east", "west", "east", "west"]),
    ]
    r, c = wire_rc(platform)
    resistance, capacitance, intrinsic = driver_figures(liberty, driver)
    rows = []
    for arrangement, xs, sides in arrangements:
        for read_north in (True, False):
            for index in range(4):
                orient = {("west", True): "FS", ("east", True): "S", ("west", False): "N", ("east", False): "FN"}[
                    (sides[index], read_north)]
                place = (xs[index], bank_y, orient)
                address = mean_pin(master, place, "addr_in")
                read = mean_pin(master, place, "rd_out")
                side = -1 if sides[index] == "west" else 1
                decoder = (read[0] + side * decoder_offset, read[1])
                to_address = abs(address[0] - head[0]) + abs(address[1] - head[1])
                to_decoder = abs(decoder[0] - read[0]) + abs(decoder[1] - read[1])
                back = abs(next_pin[0] - decoder[0]) + abs(next_pin[1] - decoder[1])
                rows.append({"arrangement": arrangement, "read_north": read_north, "bank": index, "orient": orient,
                             "address": to_address, "read": to_decoder + back,
                             "address_delay": wire_delays(to_address, r, c, resistance, capacitance, intrinsic),
                             "read_delay": wire_delays(to_decoder + back, r, c, resistance, capacitance, intrinsic)})
    return rows, {"r": r, "c": c, "resistance": resistance, "capacitance": capacitance, "intrinsic": intrinsic,
                  "head": head, "next": next_pin, "decoder_offset": decoder_offset}


def print_loop(rows, figures, driver):
    print()
    print("Dequeue loop")
    print("  wire %.4f kohm/um, %.4f fF/um (set_wire_rc -signal); driver %s %.2f kohm, %.2f fF in, %.1f ps"
          % (figures["r"], figures["c"], driver, figures["resistance"], figures["capacitance"], figures["intrinsic"]))
    print("  hd_ptr pins at (%.1f, %.1f) um, nx_ptr pins at (%.1f, %.1f) um, decoder %.1f um beside the read pins"
          % (figures["head"] + figures["next"] + (figures["decoder_offset"],)))
    print("  %-24s %-12s %-4s %-3s %9s %9s %9s %19s %19s" % ("Banks", "Near u_admit", "Bank", "Or.", "E0 wire", "E1 wire",
                                                             "Loop", "E0 delay ps", "E1 delay ps"))
    print("  %-24s %-12s %-4s %-3s %9s %9s %9s %19s %19s" % ("", "", "", "", "um", "um", "um", "bare / repeated",
                                                             "bare / repeated"))
    for row in rows:
        print("  %-24s %-12s %-4d %-3s %9.1f %9.1f %9.1f %9.1f / %7.1f %9.1f / %7.1f"
              % (row["arrangement"], "read data" if row["read_north"] else "address", row["bank"], row["orient"],
                 row["address"], row["read"], row["address"] + row["read"], row["address_delay"][0],
                 row["address_delay"][1], row["read_delay"][0], row["read_delay"][1]))
    print("  %-24s %-12s %9s %9s %9s %19s" % ("Banks", "Near u_admit", "worst E0", "worst E1", "worst", "repeated E0+E1"))
    for arrangement in dict.fromkeys(row["arrangement"] for row in rows):
        for read_north in (True, False):
            chosen = [r for r in rows if r["arrangement"] == arrangement and r["read_north"] == read_north]
            e0 = max(r["address_delay"][1] for r in chosen)
            e1 = max(r["read_delay"][1] for r in chosen)
            print("  %-24s %-12s %9.1f %9.1f %9.1f %19.1f"
                  % (arrangement, "read data" if read_north else "address", e0, e1, max(e0, e1), e0 + e1))


# =============================================================================
#  Main
# =============================================================================


def layer_names(text, library):
    low, high = text.split("-")
    order = [name for name in library.order if library.layers[name].get("type") == "ROUTING"]
    if low not in order or high not in order:
        fail("routing layers %s are not in the technology LEF" % text)
    return order[order.index(low):order.index(high) + 1]


def main():
    parser = argparse.ArgumentParser(description="Routing demand against tracks by region")
    parser.add_argument("--top", default="aqm_top")
    parser.add_argument("--netlist", required=True, help="Verilog netlist, or a DEF whose NETS are read")
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan stage")
    parser.add_argument("--placed", help="DEF that places the cells")
    parser.add_argument("--lef", nargs="*", default=None)
    parser.add_argument("--layers", default="M2-M7")
    parser.add_argument("--regions", choices=("plan", "router"), default="plan")
    parser.add_argument("--congestion", help="the router's congestion report of the same layout")
    parser.add_argument("--compare", help="the route stage's load report by region and layer")
    parser.add_argument("--loop", action="store_true", help="also print the dequeue loop's wires")
    parser.add_argument("--liberty", help="slow liberty file that holds the loop's driver")
    parser.add_argument("--driver", default="BUFx4f_ASAP7_75t_L")
    parser.add_argument("--contributors", type=int, default=3)
    args = parser.parse_args()

    platform = os.environ.get("PLATFORM_DIR", "")
    lefs = args.lef if args.lef is not None else sorted(glob.glob(os.path.join(platform, "lef", "*.lef")))
    lefs += os.environ.get("BLOCK_LEFS", "").split()
    if not lefs:
        fail("no LEF given (PLATFORM_DIR or --lef)")
    library = read_lefs(lefs)
    layers = [routing_layer(library, name) for name in layer_names(args.layers, library)]

    design = Design()
    design.vias.update(library.vias)
    design = read_def(args.floorplan, design)
    if not design.die:
        fail("%s has no DIEAREA" % args.floorplan)
    missing = sorted({m for m in design.components.values() if m not in library.sizes})
    if missing:
        fail("no LEF size for %s" % ", ".join(missing[:5]))
    floorplan_nets = design.nets
    placed = dict(design.placed)
    masters = dict(design.components)
    if args.placed:
        layout = read_def(args.placed, Design(), placement_only=True)
        masters.update(layout.components)
        placed.update(layout.placed)
        extra = sorted({m for m in layout.components.values() if m not in library.sizes})
        if extra:
            fail("no LEF size for %s" % ", ".join(extra[:5]))
        if args.netlist == args.placed:
            design.net_use.update(layout.net_use)
            design.ndr_nets |= layout.ndr_nets
            nets_from_layout = layout.nets
    if args.netlist.endswith(".def"):
        if args.netlist == args.placed:
            nets = nets_from_layout
        elif args.netlist == args.floorplan:
            nets = floorplan_nets
        else:
            other = read_def(args.netlist, Design(), placement_only=True)
            nets = other.nets
            masters.update(other.components)
            design.net_use.update(other.net_use)
            design.ndr_nets |= other.ndr_nets
    else:
        instances, nets = netlist_from_verilog(args.netlist, args.top, library, design)
        for name, master in instances.items():
            if design.components.get(name) != master and name not in placed:
                masters[name] = master
    nets = {name: pins for name, pins in nets.items() if name not in ("VDD", "VSS") and len(pins) > 1}

    congestion = read_congestion(args.congestion) if args.congestion else None
    compare = read_layer_report(args.compare) if args.compare else None
    if args.loop and not args.liberty:
        fail("--loop needs --liberty")

    box, notch = die_parts(design.die)
    regions, corridors_x, corridors_y, hard_boxes = plan_regions(design, library, box, notch, args.regions)
    hard = [name for name, master in design.components.items()
            if name in design.placed and (master in library.blocks or master.startswith("fake"))]

    grid = Grid(box, notch, layers)
    power_stacks = load_grid(grid, design, library, hard)

    positions, unknown = pin_positions(nets, masters, design, library, placed)
    core = (box[0] + 1.08, box[1] + 1.08, box[2] - 1.08, box[3] - 1.08)
    estimated = estimate_cells(unknown, nets, design, positions, hard_boxes, notch, core) if unknown else 0

    classes = classify(nets, masters, design)
    routing = [layer["name"] for layer in layers]
    router = Router(grid, corridors_x, corridors_y)

    # Buses first, as the layout stages build them, then the clock, then
    # the rest in the netlist's order.
    priority = {"cw0": 0, "cw1": 0, "cw2": 0, "cw3": 0, "clock": 1}
    order = sorted(nets, key=lambda net: priority.get(classes[net], 2))
    repeaters = set()
    estimated_repeaters = []
    turns = bus_turns(design, library, regions, corridors_x) if not args.placed else {}
    connections = 0
    for net in order:
        pins = nets[net]
        klass = classes[net]
        points = list(dict.fromkeys(positions[pin] for pin in pins))
        allowed = allowed_layers(net, klass, pins, masters, routing)
        tracks = NDR_TRACKS if net in design.ndr_nets else 1.0
        for a, b in spanning_tree(points):
            turn = turns.get(klass)
            upper, lower = (a, b) if a[1] >= b[1] else (b, a)
            if turn and upper[1] >= turn["box"][3] and lower[1] <= turn["box"][1]:
                route, stacks = turn_route(turn, upper, lower)
                router.follow(route, allowed, klass, tracks)
                estimated_repeaters += stacks
            else:
                router.route(a, b, allowed, klass, tracks)
            connections += 1
        # Buffers that drive a port are the cell-write stage's own, not
        # repeaters of the bus.
        if klass.startswith("cw") and not any(instance is None for instance, _ in pins):
            for instance, pin in pins:
                if instance is not None and BUFFER_MASTER.match(masters.get(instance, "")):
                    repeaters.add(instance)

    # Each repeater pin climbs from M1 to the bus on a V1 to V6 stack,
    # which takes one track of every layer that it passes.
    sites = [cell_centre(library, masters[i], placed[i]) for i in repeaters if i in placed]
    for x, y in sites + estimated_repeaters:
        for layer in layers:
            if layer["name"] == routing[-1]:
                continue
            length = STACK_PITCHES * layer["pitch"]
            for _ in range(2):
                grid.add_demand("repeater stacks", layer["name"], x - 0.1, y - 0.1, x + 0.1, y + 0.1, length)

    # A standard cell's pin takes one gcell of track on each of the two
    # lowest routing layers, which the router reserves for its access.
    access = {}
    for net, pins in nets.items():
        klass = CLASS_INDEX[classes[net]]
        for instance, pin in pins:
            master = masters.get(instance)
            if instance is None or master in library.blocks or master.startswith("fake"):
                continue
            x, y = positions[(instance, pin)]
            access.setdefault(klass, []).append((x, y))
    for klass, points in access.items():
        points = numpy.array(points)
        rows = numpy.clip((points[:, 1] / BIN).astype(int), 0, grid.rows - 1)
        columns = numpy.clip((points[:, 0] / BIN).astype(int), 0, grid.columns - 1)
        for layer in routing[:2]:
            index = grid.index[layer]
            numpy.add.at(grid.demand[klass, index], (rows, columns), PIN_STUB)
            numpy.add.at(grid.use[index], (rows, columns), PIN_STUB)

    report(args, grid, regions, layers, congestion, compare, classes, len(nets), connections, estimated,
           len(sites) + len(estimated_repeaters), power_stacks, router.unroutable)
    if args.loop:
        rows, figures = loop_table(design, library, box, platform, args.liberty, args.driver)
        print_loop(rows, figures, args.driver)


def report(args, grid, regions, layers, congestion, compare, classes, net_count, connections, estimated,
           repeaters, power_stacks, unroutable):
    print("route budget of %s: %d nets, %d two-pin connections, %d cells estimated, %d repeaters, "
          "%d grid via pads, %d connections without a free layer"
          % (args.top, net_count, connections, estimated, repeaters, power_stacks, unroutable))
    print("netlist %s, floorplan %s, placement %s" % (args.netlist, args.floorplan, args.placed or "estimated"))
    signal = [CLASS_INDEX[name] for name in SIGNAL_CLASSES]
    summary = []
    for name, area in regions:
        rows = []
        for i, layer in enumerate(layers):
            horizontal = layer["horizontal"]
            along = (area[2] - area[0]) if horizontal else (area[3] - area[1])
            if along <= SMALL:
                continue
            by_class = [region_sums(grid, area, grid.demand[c, i]) for c in range(len(CLASSES))]
            demand = sum(by_class) / along
            tracks = region_sums(grid, area, grid.free[i]) / along
            raw = region_sums(grid, area, grid.raw[i]) / along
            signal_demand = sum(by_class[c] for c in signal) / along
            ratio = demand / tracks if tracks > SMALL else (math.inf if demand > SMALL else 0.0)
            cut = worst_cut(grid, area, i, grid.demand[:, i].sum(axis=0))
            ranked = sorted(((v, CLASSES[c]) for c, v in enumerate(by_class) if v > SMALL), reverse=True)
            total = sum(by_class) or 1.0
            top = ", ".join("%s %.0f%%" % (klass, 100 * v / total) for v, klass in ranked[:args.contributors])
            rows.append((layer["name"], "H" if horizontal else "V", demand, tracks, raw, ratio, cut,
                         signal_demand / raw if raw > SMALL else 0.0, top))
        summary.append((name, area, rows))

    print()
    print("Ratio of demand to free tracks by region and layer (worst line across the region in brackets)")
    names = [layer["name"] for layer in layers]
    print("%-34s %s" % ("Region", " ".join("%13s" % n for n in names)))
    for name, area, rows in summary:
        cells = {row[0]: row for row in rows}
        text = []
        for layer_name in names:
            row = cells.get(layer_name)
            if row is None or row[3] <= CLOSED * row[4]:
                text.append("%13s" % "-")
            else:
                text.append("%13s" % ("%s (%s)" % (percent(row[5]), percent(row[6]))))
        print("%-34s %s" % (name, " ".join(text)))

    if congestion is not None:
        print()
        print("Router's overflow by region (a gcell edge counts in the first region that holds its centre)")
        print("%-34s %10s %10s %10s   %s" % ("Region", "horizontal", "vertical", "total", "nets of the overflowed edges"))
        counted = set()
        totals = [0, 0]
        for name, area, _ in summary:
            amounts = [0, 0]
            nets = {}
            for index, record in enumerate(congestion):
                if index in counted:
                    continue
                x = (record["box"][0] + record["box"][2]) / 2
                y = (record["box"][1] + record["box"][3]) / 2
                if area[0] <= x < area[2] and area[1] <= y < area[3]:
                    counted.add(index)
                    amounts[0 if record["horizontal"] else 1] += record["overflow"]
                    for net in record.get("nets", []):
                        klass = classes.get(net, "other")
                        nets[klass] = nets.get(klass, 0) + 1
            totals[0] += amounts[0]
            totals[1] += amounts[1]
            count = sum(nets.values()) or 1
            ranked = sorted(((v, k) for k, v in nets.items()), reverse=True)[:args.contributors]
            print("%-34s %10d %10d %10d   %s" % (name, amounts[0], amounts[1], sum(amounts),
                                                 ", ".join("%s %.0f%%" % (k, 100 * v / count) for v, k in ranked)))
        rest = [0, 0]
        for index, record in enumerate(congestion):
            if index not in counted:
                rest[0 if record["horizontal"] else 1] += record["overflow"]
        print("%-34s %10d %10d %10d" % ("elsewhere", rest[0], rest[1], sum(rest)))
        print("%-34s %10d %10d %10d" % ("total", totals[0] + rest[0], totals[1] + rest[1], sum(totals) + sum(rest)))

    if compare is not None:
        print()
        print("Signal demand over all tracks, model against the route stage's report")
        print("%-34s %s" % ("Region", " ".join("%13s" % n for n in names)))
        for name, area, rows in summary:
            if name not in compare:
                continue
            cells = {row[0]: row for row in rows}
            text = []
            for layer_name in names:
                row = cells.get(layer_name)
                router_value = compare[name].get(layer_name)
                model = row[7] if row else 0.0
                text.append("%13s" % ("%s/%s" % (percent(model), percent(router_value) if router_value is not None
                                                  else "-")))
            print("%-34s %s" % (name, " ".join(text)))

    print()
    for name, area, rows in summary:
        print("%s  x %.2f to %.2f, y %.2f to %.2f um" % ((name,) + tuple(area[i] for i in (0, 2, 1, 3))))
        print("  %-5s %-3s %9s %9s %8s %8s  %s" % ("Layer", "Dir", "Demand", "Tracks", "Ratio", "Worst", "Top contributors"))
        for layer_name, direction, demand, tracks, raw, ratio, cut, _, top in rows:
            if tracks <= CLOSED * raw:
                print("  %-5s %-3s %9.1f %9s %8s %8s  %s" % (layer_name, direction, demand, "closed", "-", "-", top))
                continue
            print("  %-5s %-3s %9.1f %9.1f %8s %8s  %s" % (layer_name, direction, demand, tracks, percent(ratio),
                                                           percent(cut), top))
        print()


def percent(value):
    if value is None:
        return "-"
    if math.isinf(value):
        return "inf"
    return "%.0f%%" % (100 * value)


if __name__ == "__main__":
    try:
        main()
    except BudgetError as error:
        print("route_budget: %s" % error, file=sys.stderr)
        sys.exit(1)
