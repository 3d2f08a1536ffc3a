#!/usr/bin/env python3
# =============================================================================
#  check_floorplan.py  --  placed design against the floorplan and scan targets
# =============================================================================

import argparse
import glob
import json
import os
import re
import sys

# =============================================================================
#  Targets
# =============================================================================

# These restate the design's floorplan and scan targets. They are kept
# apart from the flow's own settings, which are held to them below.
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

TARGETS = {
    "aqm_slice": {
        "die_width": 115.0,
        "utilization": 0.54,
        "top_layer": "M5",
        "supply_pin_layer": "M5",
        "macros": {"fakeregfile_64x64": 8},
        "orientations": {"fakeregfile_64x64": {"N", "FN"}},
        "pin_sides": [(r"^pkt_", "west"), (r"^cw_", "south"), (r"^(req|rsp)_", "east")],
        "chains": 1,
    },
    "aqm_admit": {
        "die_width": 115.0,
        "utilization": 0.52,
        "top_layer": "M6",
        "supply_pin_layer": "M6",
        "macros": {"fakeregfile_128x64": 4, "fakeregfile_64x64": 1},
        "orientations": {"fakeregfile_128x64": {"N", "FN"}, "fakeregfile_64x64": {"N", "FN"}},
        "pin_sides": [(r"^(req|rsp)_", "slice"), (r"^(hd|nx|dq|lnk|ptr)_", "east"), (r"^cfg_", "north")],
        "chains": 2,
    },
    # The top's outline is set by its west arm, a slice and the repeater
    # column, so its starting utilization is a ceiling.
    "aqm_top": {
        "die_width": 245.0,
        "utilization": 0.52,
        "utilization_ceiling": True,
        "top_layer": "M7",
        "supply_pin_layer": "M9",
        "macros": {"aqm_slice": 4, "aqm_admit": 1, "fakeram7_2048x39": 4},
        "orientations": {"aqm_slice": {"N"}, "aqm_admit": {"N"}, "fakeram7_2048x39": {"FS", "S"}},
        "pin_sides": [(r"^pkt\d_", "west"), (r"^cw\d_", "south"), (r"^dq_", "notch"), (r"^(apb|scan)_", "north"),
                      (r"^(clk|rst_n)$", "notch")],
        "chains": 2,
    },
}

# Slices 0 and 1 lie south of the admission partition and 2 and 3 north, so
# each packed slice bus sits on the edge of its slice.
SLICE_BUS_WIDTHS = {"req_valid": 1, "req_first": 1, "req_last": 1, "req_voq": 8, "req_dp": 2,
                    "req_bytes": 8, "rsp_valid": 1, "rsp_admit": 1, "rsp_addr": 13}
SLICE_SIDES = ["south", "south", "north", "north"]

# Macro pins lie on the LEF's west edge, so these orientations put them east.
PINS_EAST = {"FN", "S"}
MACRO_HALO = 1.0
TAP_DISTANCE = 30.0
CHANNEL_MIN = 5.0
PLACED_UTILIZATION_MAX = 0.75
SCAN_FANOUT_MAX = 32
FIRST_STAGE = re.compile(r"first_stage")


# =============================================================================
#  Readers
# =============================================================================


def read_lef(paths):
    sizes, outputs = {}, {}
    for path in paths:
        master = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master, pin = words[1], None
                elif words[0] == "SIZE" and master:
                    sizes[master] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin and words[1] == "OUTPUT":
                    outputs.setdefault(master, set()).add(pin)
    return sizes, outputs


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    line = re.search(r"DIEAREA(.*?);", text).group(1)
    points = [(int(x) / units, int(y) / units) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
    if len(points) == 2:
        (x1, y1), (x2, y2) = points
        points = [(x1, y1), (x2, y1), (x2, y2), (x1, y2)]
    die = [min(p[0] for p in points), min(p[1] for p in points), max(p[0] for p in points), max(p[1] for p in points)]
    design = {"die": die, "outline": points, "components": {}, "pins": {}, "nets": {}, "special_layers": set(), "rows": []}
    for x, y in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+)", text, re.M):
        design["rows"].append((int(x) / units, int(y) / units))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|UNPLACED)\s*(?:\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+))?",
                          entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            place = (int(x) / units, int(y) / units) if x is not None else None
            design["components"][name] = {"master": master, "status": status, "place": place, "orient": orient}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for entry in re.split(r"\n\s*-\s+", section):
        head = re.match(r"\s*-?\s*(\S+)\s+\+\s+NET\s+(\S+)", entry)
        if not head:
            continue
        layers = re.findall(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        places = re.findall(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        design["pins"][head.group(1)] = {
            "net": head.group(2), "special": "+ SPECIAL" in entry,
            "layers": sorted({layer for layer, *_ in layers}),
            "place": (int(places[0][0]) / units, int(places[0][1]) / units) if places else None,
        }
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    for entry in section.split(";\n"):
        match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if match:
            design["nets"][match.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2))
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if special:
        design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW|SHAPE \w+)?\s+(M\d|Pad)\s+\d+", special.group(1)))
    return design


# =============================================================================
#  Checks
# =============================================================================


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, name, passed, detail):
        print("%-5s %-22s %s" % ("pass" if passed else "FAIL", name, detail))
        if not passed:
            self.failures += 1


def layer_index(layer):
    return LAYER_ORDER.index(layer)


def footprint(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["place"]
    return x, y, x + width, y + height


def check_settings(report, level, target, plan):
    settings = plan["settings"]
    report.check("settings:utilization", abs(settings["utilization"] - target["utilization"]) < 1e-6,
                 "floorplan sized at %.2f, target %.2f" % (settings["utilization"], target["utilization"]))
    report.check("settings:top_layer", settings["routing_layers"][1] == target["top_layer"],
                 "signals up to %s, target %s" % (settings["routing_layers"][1], target["top_layer"]))
    report.check("settings:supply_pins", settings["supply_pin_layer"] == target["supply_pin_layer"],
                 "supply pins on %s, target %s" % (settings["supply_pin_layer"], target["supply_pin_layer"]))
    strap_layers = [strap["layer"] for strap in settings["straps"]]
    report.check("settings:strap_layers",
                 all(layer_index(l) <= layer_index(target["supply_pin_layer"]) for l in strap_layers),
                 "straps on %s, up to %s" % (" ".join(strap_layers), target["supply_pin_layer"]))
    halo = min(settings["macro_halo"])
    report.check("settings:halo", halo >= MACRO_HALO, "macro halo %.2f um, target at least %.2f" % (halo, MACRO_HALO))


def core_polygon(plan):
    core = plan["core"]
    if isinstance(core[0], (list, tuple)):
        return [tuple(p) for p in core]
    return [(core[0], core[1]), (core[2], core[1]), (core[2], core[3]), (core[0], core[3])]


def inside(point, polygon):
    x, y = point
    crossings = 0
    for (x1, y1), (x2, y2) in zip(polygon, polygon[1:] + polygon[:1]):
        if (y1 > y) != (y2 > y) and x < x1 + (y - y1) * (x2 - x1) / (y2 - y1):
            crossings += 1
    return crossings % 2 == 1


def area_of(polygon):
    return abs(sum(x1 * y2 - x2 * y1 for (x1, y1), (x2, y2) in zip(polygon, polygon[1:] + polygon[:1]))) / 2


def check_outline(report, target, plan, design, sizes):
    die = design["die"]
    width = die[2] - die[0]
    report.check("outline:width", abs(width - target["die_width"]) <= 0.5,
                 "die %.2f x %.2f um, planned width %.1f" % (width, die[3] - die[1], target["die_width"]))
    core_area = area_of(core_polygon(plan))
    start = (plan["cell_area"] + plan["macro_area"]) / core_area
    if target.get("utilization_ceiling"):
        passed = start <= target["utilization"] + 0.01
    else:
        passed = abs(start - target["utilization"]) <= 0.01
    report.check("utilization:start", passed, "synthesis area over core %.3f, target %.2f%s" % (
        start, target["utilization"], " at most" if target.get("utilization_ceiling") else ""))
    placed = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in design["components"].values()
                 if c["master"] not in target["macros"] or c["master"].startswith("fake"))
    placed += plan["macro_area"] - sum(sizes[m][0] * sizes[m][1] * n for m, n in target["macros"].items()
                                       if m.startswith("fake"))
    report.check("utilization:placed", placed / core_area <= PLACED_UTILIZATION_MAX,
                 "placed area over core %.3f, at most %.2f" % (placed / core_area, PLACED_UTILIZATION_MAX))


def check_macros(report, target, plan, design, sizes):
    core = core_polygon(plan)
    macros = {n: c for n, c in design["components"].items() if c["master"] in target["macros"]}
    counts = {}
    for component in macros.values():
        counts[component["master"]] = counts.get(component["master"], 0) + 1
    report.check("macros:count", counts == target["macros"], "found %s" % counts)

    boxes = {n: footprint(c, sizes) for n, c in macros.items()}
    wrong = [n for n, c in macros.items()
             if c["orient"] not in target["orientations"][c["master"]] or c["status"] not in ("FIXED", "FIRM")]
    report.check("macros:orientation", not wrong, "planned orientations and fixed; wrong: %s" % (wrong[:4] or "none"))
    outside = [n for n, b in boxes.items()
               if not all(inside(corner, core) for corner in ((b[0] + 1e-3, b[1] + 1e-3), (b[2] - 1e-3, b[1] + 1e-3),
                                                              (b[2] - 1e-3, b[3] - 1e-3), (b[0] + 1e-3, b[3] - 1e-3)))]
    report.check("macros:inside_core", not outside, "outside: %s" % (outside[:4] or "none"))
    names = sorted(boxes)
    overlaps = [(a, b) for i, a in enumerate(names) for b in names[i + 1:]
                if boxes[a][0] < boxes[b][2] - 1e-3 and boxes[b][0] < boxes[a][2] - 1e-3
                and boxes[a][1] < boxes[b][3] - 1e-3 and boxes[b][1] < boxes[a][3] - 1e-3]
    report.check("macros:overlap", not overlaps, "overlapping pairs: %d" % len(overlaps))

    # The pin edge faces logic: a channel at least CHANNEL_MIN wide, not a
    # core edge or another macro's back.
    blocked = []
    for name, component in macros.items():
        if not component["master"].startswith("fake"):
            continue
        box = boxes[name]
        west = component["orient"] not in PINS_EAST
        edge = box[0] if west else box[2]
        limit = min(x for x, _ in core) if west else max(x for x, _ in core)
        for other, ob in boxes.items():
            if other != name and ob[1] < box[3] and box[1] < ob[3]:
                if west and ob[2] <= edge + 1e-3:
                    limit = max(limit, ob[2])
                if not west and ob[0] >= edge - 1e-3:
                    limit = min(limit, ob[0])
        if abs(edge - limit) < CHANNEL_MIN:
            blocked.append(name)
    report.check("macros:pins_face_logic", not blocked, "pin edges with under %.0f um of channel: %s"
                 % (CHANNEL_MIN, blocked[:4] or "none"))

    # Keep-out around every macro
    intruders = 0
    for name, component in design["components"].items():
        if component["master"] in target["macros"] or component["place"] is None:
            continue
        cell = footprint(component, sizes)
        for box in boxes.values():
            if (cell[0] < box[2] + MACRO_HALO - 1e-3 and box[0] - MACRO_HALO + 1e-3 < cell[2]
                    and cell[1] < box[3] + MACRO_HALO - 1e-3 and box[1] - MACRO_HALO + 1e-3 < cell[3]):
                intruders += 1
                break
    report.check("keepout:macros", intruders == 0, "cells within %.1f um of a macro: %d" % (MACRO_HALO, intruders))


def check_taps(report, design, sizes):
    # Every cell has a tap in its own row within the kit's distance, so no
    # row piece beside a macro is left without one.
    taps, cells = {}, []
    for component in design["components"].values():
        if component["place"] is None or sizes[component["master"]][1] > 0.3:
            continue
        x, y = component["place"]
        centre = x + sizes[component["master"]][0] / 2
        if component["master"].startswith("TAPCELL"):
            taps.setdefault(round(y, 3), []).append(centre)
        else:
            cells.append((round(y, 3), centre))
    far = 0
    worst = 0.0
    for y, centre in cells:
        distance = min((abs(centre - tap) for tap in taps.get(y, [])), default=float("inf"))
        worst = max(worst, distance)
        far += distance > TAP_DISTANCE
    report.check("taps:distance", far == 0, "%d cells, farthest %.1f um from a tap in its row, at most %.0f"
                 % (len(cells), worst, TAP_DISTANCE))


def check_pins(report, target, design):
    die = design["die"]
    outline = design["outline"]

    def edge_name(a, b):
        if a[1] == b[1]:
            if a[1] == die[1]:
                return "south"
            return "north" if a[1] == die[3] else "notch"
        if a[0] == die[0]:
            return "west"
        return "east" if a[0] == die[2] else "notch"

    def distance(point, a, b):
        x = min(max(point[0], min(a[0], b[0])), max(a[0], b[0]))
        y = min(max(point[1], min(a[1], b[1])), max(a[1], b[1]))
        return abs(point[0] - x) + abs(point[1] - y)

    sides = {}
    for name, pin in design["pins"].items():
        if pin["special"] or pin["place"] is None:
            continue
        edges = list(zip(outline, outline[1:] + outline[:1]))
        a, b = min(edges, key=lambda edge: distance(pin["place"], *edge))
        sides[name] = edge_name(a, b)
    wrong = []
    for name, side in sides.items():
        for pattern, wanted in target["pin_sides"]:
            if re.search(pattern, name):
                if wanted == "slice":
                    bus, bit = re.match(r"(\w+)\[(\d+)\]$", name).groups()
                    wanted = SLICE_SIDES[int(bit) // SLICE_BUS_WIDTHS[bus]]
                if side != wanted:
                    wrong.append("%s on %s" % (name, side))
                break
    report.check("pins:sides", not wrong, "%d signal pins, misplaced: %s" % (len(sides), wrong[:4] or "none"))
    unplaced = [n for n, p in design["pins"].items() if not p["special"] and p["place"] is None]
    report.check("pins:placed", not unplaced, "unplaced: %s" % (unplaced[:4] or "none"))
    top = layer_index(target["top_layer"])
    high = [n for n, p in design["pins"].items() if not p["special"] and any(layer_index(l) > top for l in p["layers"])]
    report.check("layers:pins", not high, "pins above %s: %s" % (target["top_layer"], high[:4] or "none"))
    supply = [p for p in design["pins"].values() if p["special"]]
    layers = sorted({l for p in supply for l in p["layers"]})
    report.check("layers:supply_pins", len(supply) >= 2 and layers == [target["supply_pin_layer"]],
                 "supply pins on %s" % (" ".join(layers) or "nothing"))
    grid = sorted(design["special_layers"], key=layer_index)
    report.check("layers:grid", bool(grid) and grid[-1] == target["supply_pin_layer"], "grid on %s" % " ".join(grid))


def check_scan(report, target, design, chains, outputs):
    components, nets = design["components"], design["nets"]
    pin_net = {}
    for net, members in nets.items():
        for inst, pin in members:
            pin_net[(inst, pin)] = net
    port_net = {name: pin["net"] for name, pin in design["pins"].items()}

    plain = [n for n, c in components.items() if re.match(r"(DFF|DHL|DLL|ASYNC)", c["master"])]
    report.check("scan:twins", not plain, "flops without a scan twin: %d %s" % (len(plain), plain[:3]))
    report.check("scan:chains", len(chains) == target["chains"], "%d chains, target %d" % (len(chains), target["chains"]))
    def clock_root(flop):
        net = pin_net.get((flop, "CLK"))
        for _ in range(32):
            drivers = [(i, p) for i, p in nets.get(net, [])
                       if i != "PIN" and p in outputs.get(components[i]["master"], ())]
            if not drivers:
                ports = [p for i, p in nets.get(net, []) if i == "PIN"]
                return ports[0] if ports else None
            inst = drivers[0][0]
            master = components[inst]["master"]
            if master.startswith("ICG"):
                net = pin_net.get((inst, "CLK"))
            elif re.match(r"(BUF|INV|HB)", master):
                net = pin_net.get((inst, "A"))
            else:
                return None
        return None

    mixed = []
    for chain in chains:
        roots = {clock_root(flop) for flop in chain["flops"]}
        if roots != {chain["clock"]}:
            mixed.append("%s: %s" % (chain["scan_in"], sorted(str(r) for r in roots)))
    report.check("scan:one_domain", not mixed, "chains with flops of another clock: %s" % (mixed or "none"))

    scan_flops = {n for n, c in components.items() if c["master"].startswith("SDFH")}
    chained = [flop for chain in chains for flop in chain["flops"]]
    report.check("scan:coverage", sorted(chained) == sorted(scan_flops),
                 "%d scan flops, %d in chains, %d missing, %d extra" % (
                     len(scan_flops), len(chained), len(scan_flops - set(chained)), len(set(chained) - scan_flops)))

    # Each link as the netlist has it, through the buffers and inverter pairs
    # that repair may have put in
    def source(net):
        inversions = 0
        for _ in range(16):
            drivers = [(i, p) for i, p in nets.get(net, []) if i != "PIN" and p in outputs.get(components[i]["master"], ())]
            if not drivers:
                return ("PIN", tuple(p for i, p in nets.get(net, []) if i == "PIN"), inversions % 2)
            inst, pin = drivers[0]
            if not re.match(r"(BUF|HB|INV)", components[inst]["master"]):
                return (inst, pin, inversions % 2)
            inversions += components[inst]["master"].startswith("INV")
            net = pin_net.get((inst, "A"))
        return None

    broken = []
    for chain in chains:
        expected = ("PIN", (chain["scan_in"],), 0)
        for flop in chain["flops"]:
            if source(pin_net.get((flop, "SI"))) != expected:
                broken.append(flop)
            expected = (flop, "QN", 0)
        if source(port_net.get(chain["scan_out"])) != expected:
            broken.append(chain["scan_out"])
    report.check("scan:links", not broken, "broken links: %d %s" % (len(broken), broken[:3]))

    ends = [chain["flops"][-1] for chain in chains if FIRST_STAGE.search(chain["flops"][-1])]
    report.check("scan:synchroniser_end", not ends, "chains ending on a first stage: %s" % (ends or "none"))

    # scan_en reaches every SE pin through a tree of buffers
    loads, leaves, worst = 0, [], 0
    pending = [port_net["scan_en"]]
    while pending:
        net = pending.pop()
        members = [(i, p) for i, p in nets.get(net, []) if i != "PIN"]
        sinks = [(i, p) for i, p in members if p not in outputs.get(components[i]["master"], ())]
        worst = max(worst, len(sinks))
        for inst, pin in sinks:
            if re.match(r"(BUF|HB|INV)", components[inst]["master"]):
                pending.append(pin_net.get((inst, "Y")))
            else:
                leaves.append((inst, pin))
        loads += 1
    se = [l for l in leaves if l[1] == "SE"]
    report.check("scan:enable_tree", worst <= SCAN_FANOUT_MAX and len([l for l in se if l[0] in scan_flops]) == len(scan_flops),
                 "%d nets, largest fanout %d (at most %d), %d SE pins reached" % (loads, worst, SCAN_FANOUT_MAX, len(se)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(TARGETS))
    parser.add_argument("place_dir")
    parser.add_argument("--def", dest="def_file", default=None)
    parser.add_argument("--lef", nargs="+", default=None)
    args = parser.parse_args()

    target = TARGETS[args.level]
    lefs = args.lef or glob.glob(os.path.join(os.environ["PLATFORM_DIR"], "lef", "*.lef"))
    lefs += os.environ.get("BLOCK_LEFS", "").split()
    sizes, outputs = read_lef(lefs)
    plan = json.load(open(os.path.join(args.place_dir, "plan.json")))
    design = read_def(args.def_file or os.path.join(args.place_dir, "5_place.def"))
    chains = json.load(open(os.path.join(args.place_dir, "scan_chains.json")))

    report = Report()
    report.check("level", plan["level"] == args.level, "plan of %s" % plan["level"])
    check_settings(report, args.level, target, plan)
    check_outline(report, target, plan, design, sizes)
    check_macros(report, target, plan, design, sizes)
    check_taps(report, design, sizes)
    check_pins(report, target, design)
    check_scan(report, target, design, chains, outputs)
    print("%s: %d failed" % (args.level, report.failures))
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
