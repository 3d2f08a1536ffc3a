# =============================================================================
#  handoff.py  --  hand-off views of every level, with their manifest
# =============================================================================

import argparse
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time

parser = argparse.ArgumentParser()
parser.add_argument("--build", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--levels", required=True)
parser.add_argument("--corners", default="SS TT FF")
parser.add_argument("--modes", default="func shift")
parser.add_argument("--budgets", default="constraints/budgets_v1.rst constraints/budgets_v2.rst")
parser.add_argument("--budget-constraints", action="append", default=[],
                    help="VERSION=FOLDER of one budget version's constraints")
parser.add_argument("--flat", action="append", default=[], help="NAME=FOLDER of one flat run")
parser.add_argument("--flat-reports", default="func_SS func_FF shift_SS shift_FF")
parser.add_argument("--run", default="handoff")
parser.add_argument("--failed", help="file of the steps that failed before this one, a line each")
args = parser.parse_args()

levels = args.levels.split()
corners = args.corners.split()
modes = args.modes.split()

entries = []
missing = []
if args.failed and os.path.isfile(args.failed):
    with open(args.failed) as stream:
        missing = [line.strip() for line in stream if line.strip()]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def take(source, target, kind, note=""):
    """Copy one view, or note it as missing."""
    if not os.path.isfile(source) or os.path.getsize(source) == 0:
        missing.append(f"{kind}: no {source}")
        return False
    os.makedirs(os.path.dirname(target), exist_ok=True)
    shutil.copyfile(source, target)
    entries.append((target, kind, note, source))
    return True


def same_as(first, target, kind, note):
    """A second name for a view that is the same file, as a hard link."""
    if os.path.exists(target):
        os.remove(target)
    os.link(first, target)
    entries.append((target, kind, note, os.path.relpath(first, args.out)))


# -----------------------------------------------------------------------------
#  Die outline and pins
# -----------------------------------------------------------------------------

def die_polygon(def_file):
    """Corner points of the die in um, from the DEF."""
    units = 1000.0
    with open(def_file) as stream:
        for line in stream:
            found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if found:
                units = float(found.group(1))
            if line.startswith("DIEAREA"):
                points = [(float(x) / units, float(y) / units)
                          for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                if len(points) == 2:
                    (x0, y0), (x1, y1) = points
                    points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
                return points
            if line.startswith("COMPONENTS"):
                break
    return None


def die_edges(points):
    """Each edge of the die with its name: the side of the bounding box it
    lies on, or the notch for an edge inside the box."""
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    edges = []
    for index, (x1, y1) in enumerate(points):
        x2, y2 = points[(index + 1) % len(points)]
        if x1 == x2:
            name = "west" if x1 == min(xs) else "east" if x1 == max(xs) else f"notch, x = {x1:.2f}"
        else:
            name = "south" if y1 == min(ys) else "north" if y1 == max(ys) else f"notch, y = {y1:.2f}"
        edges.append((name, x1, y1, x2, y2))
    return edges


def edge_of(rectangle, edges):
    x0, y0, x1, y1 = rectangle
    for name, ex1, ey1, ex2, ey2 in edges:
        if ex1 == ex2 and x0 - 0.001 <= ex1 <= x1 + 0.001 and min(ey1, ey2) <= y1 and y0 <= max(ey1, ey2):
            return name
        if ey1 == ey2 and y0 - 0.001 <= ey1 <= y1 + 0.001 and min(ex1, ex2) <= x1 and x0 <= max(ex1, ex2):
            return name
    return "inside"


def read_lef(lef_file):
    """Pins with direction, use and shapes, and the blockages by layer."""
    pins = {}
    blockages = {}
    pin = None
    layer = None
    section = None
    with open(lef_file) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "PIN":
                pin = {"name": words[1], "direction": "", "use": "SIGNAL", "shapes": []}
                pins[words[1]] = pin
                section = "pin"
            elif words[0] == "OBS":
                section = "obs"
            elif words[0] == "END" and len(words) == 1 and section == "obs":
                section = None
            elif words[0] == "DIRECTION" and pin is not None and section == "pin":
                pin["direction"] = words[1]
            elif words[0] == "USE" and pin is not None and section == "pin":
                pin["use"] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
                if section == "obs":
                    blockages.setdefault(layer, [])
            elif words[0] == "RECT":
                rectangle = tuple(float(value) for value in words[1:5])
                if section == "pin":
                    pin["shapes"].append((layer, rectangle))
                elif section == "obs":
                    blockages[layer].append(rectangle)
    return pins, blockages


def pin_summary(level, lef_file, def_file):
    points = die_polygon(def_file)
    if points is None:
        missing.append(f"pin summary of {level}: no DIEAREA in {def_file}")
        return None
    edges = die_edges(points)
    pins, blockages = read_lef(lef_file)
    groups = {}
    supplies = []
    for pin in pins.values():
        if pin["use"] in ("POWER", "GROUND"):
            supplies.append(pin)
            continue
        base = re.sub(r"\[\d+\]$", "", pin["name"])
        group = groups.setdefault(base, {"direction": pin["direction"], "count": 0, "sides": set(), "layers": set(),
                                         "xs": [], "ys": []})
        group["count"] += 1
        for layer, rectangle in pin["shapes"]:
            group["layers"].add(layer)
            group["sides"].add(edge_of(rectangle, edges))
            group["xs"].append((rectangle[0] + rectangle[2]) / 2)
            group["ys"].append((rectangle[1] + rectangle[3]) / 2)
    lines = [f"Pins of {level} from its abstract", ""]
    lines.append("Die corners (um): " + " ".join(f"({x:g}, {y:g})" for x, y in points))
    lines.append("")
    lines.append(f"{'Pin or bus':<28} {'Dir':<7} {'Pins':>5}  {'Side':<24} {'Layers':<10} Pin centres (um)")
    for base in sorted(groups):
        group = groups[base]
        span = (f"x {min(group['xs']):.1f} to {max(group['xs']):.1f}, "
                f"y {min(group['ys']):.1f} to {max(group['ys']):.1f}") if group["xs"] else ""
        lines.append(f"{base:<28} {group['direction']:<7} {group['count']:>5}  "
                     f"{', '.join(sorted(group['sides'])):<24} {', '.join(sorted(group['layers'])):<10} {span}")
    lines.append("")
    lines.append(f"{'Supply':<8} {'Layer':<6} {'Straps':>6} {'Width':>7}  Centres (um)")
    for pin in supplies:
        by_layer = {}
        for layer, (x0, y0, x1, y1) in pin["shapes"]:
            by_layer.setdefault(layer, []).append((x0, y0, x1, y1))
        for layer, shapes in sorted(by_layer.items()):
            widths = sorted({round(min(x1 - x0, y1 - y0), 3) for x0, y0, x1, y1 in shapes})
            centres = sorted(round((x0 + x1) / 2 if y1 - y0 > x1 - x0 else (y0 + y1) / 2, 3)
                             for x0, y0, x1, y1 in shapes)
            lines.append(f"{pin['name']:<8} {layer:<6} {len(shapes):>6} {'/'.join(f'{w:g}' for w in widths):>7}  "
                         + " ".join(f"{c:g}" for c in centres))
    lines.append("")
    lines.append("Blockages by layer (um)")
    for layer, rectangles in blockages.items():
        lines.append(f"  {layer:<7} " + "; ".join(" ".join(f"{v:g}" for v in r) for r in rectangles))
    return "\n".join(lines) + "\n"


def chain_summary(level, plan_file):
    if not os.path.isfile(plan_file):
        missing.append(f"chain summary of {level}: no {plan_file}")
        return None
    with open(plan_file) as stream:
        chains = json.load(stream)
    lines = [f"Scan chains of {level}, from the chain plan", ""]
    lines.append(f"{'Scan in':<14} {'Scan out':<14} {'Clock':<9} {'Flops':>6}")
    for chain in chains:
        lines.append(f"{chain['scan_in']:<14} {chain['scan_out']:<14} {chain['clock']:<9} {len(chain['flops']):>6}")
    return "\n".join(lines) + "\n"


# -----------------------------------------------------------------------------
#  Views of each level
# -----------------------------------------------------------------------------

for level in levels:
    source = os.path.join(args.build, level)
    target = os.path.join(args.out, level)
    os.makedirs(target, exist_ok=True)
    take(f"{source}/final.gds", f"{target}/{level}.gds", "GDS")
    take(f"{source}/views/{level}.lef", f"{target}/{level}.lef", "LEF")
    for corner in corners:
        take(f"{source}/views/{level}.{corner}.lib", f"{target}/{level}.{corner}.lib", "Liberty", corner)
        take(f"{source}/views/{level}.{corner}.clocks.rpt", f"{target}/{level}.{corner}.clocks.rpt",
             "clock arrivals", corner)
    take(f"{source}/final.v", f"{target}/{level}.v", "netlist")

    # The kit gives one set of extraction rules, so every corner's SPEF is
    # the same extraction.
    first = f"{target}/{level}.{corners[0]}.spef"
    if take(f"{source}/final.spef", first, "SPEF", f"{corners[0]}, the kit's one RC set"):
        for corner in corners[1:]:
            same_as(first, f"{target}/{level}.{corner}.spef", "SPEF", f"{corner}, the kit's one RC set")
    for mode in modes:
        take(f"constraints/{level}.{mode}.sdc", f"{target}/{level}.{mode}.sdc", "SDC", mode)

    if not os.path.isfile(f"{source}/final.def"):
        missing.append(f"pin summary of {level}: no {source}/final.def")
    elif os.path.isfile(f"{target}/{level}.lef"):
        text = pin_summary(level, f"{target}/{level}.lef", f"{source}/final.def")
        if text:
            with open(f"{target}/{level}.pins.txt", "w") as stream:
                stream.write(text)
            entries.append((f"{target}/{level}.pins.txt", "pin summary", "", f"{level}.lef"))
    text = chain_summary(level, f"{source}/place/scan_chains.json")
    if text:
        with open(f"{target}/{level}.chains.txt", "w") as stream:
            stream.write(text)
        entries.append((f"{target}/{level}.chains.txt", "chain summary", "", f"{source}/place/scan_chains.json"))

for budget in args.budgets.split():
    take(budget, os.path.join(args.out, "budgets", os.path.basename(budget)), "budgets")

# The functional constraints of each level in each budget version. The
# versions differ only in the partitions' inputs registered at the pin.
for version in args.budget_constraints:
    name, folder = version.split("=", 1)
    for level in levels:
        take(os.path.join(folder, f"{level}.func.sdc"),
             os.path.join(args.out, "budgets", name, f"{level}.func.sdc"), "SDC", f"func, {name.replace('_', ' ')}")

# -----------------------------------------------------------------------------
#  Flat timing reports
# -----------------------------------------------------------------------------

# A report counts as built when the timer gave a verdict on all its inputs.
# A failing slack is a result and is handed over as such.
for flat in args.flat:
    name, folder = flat.split("=", 1)
    for report in args.flat_reports.split():
        source = os.path.join(folder, "flat", f"{report}.txt")
        target = os.path.join(args.out, "flat", name, f"{report}.txt")
        if not os.path.isfile(source):
            missing.append(f"flat run {name}: no report {source}")
            continue
        with open(source) as stream:
            text = stream.read()
        lacking = [line for line in text.splitlines()
                   if line.startswith("FAIL missing") or "no verdict" in line]
        if lacking or not re.search(r"^flat \S+ \S+ (PASS|FAIL)", text, re.M):
            missing.append(f"flat run {name}, {report}: " + ("; ".join(lacking) or "no verdict"))
            continue
        take(source, target, "flat timing", name)
        paths = os.path.join(folder, "flat", f"{report}.paths")
        if os.path.isfile(paths):
            take(paths, target.replace(".txt", ".paths"), "flat timing paths", name)
        for line in text.splitlines():
            if " WNS " in line or re.match(r"^flat \S+ \S+ (PASS|FAIL)", line):
                print(f"handoff: flat run {name}: {line}")

# -----------------------------------------------------------------------------
#  Manifest
# -----------------------------------------------------------------------------

def git(*words):
    result = subprocess.run(["git", *words], capture_output=True, text=True)
    return result.stdout.strip() if result.returncode == 0 else "unknown"


commit = git("rev-parse", "--short=7", "HEAD")
changed = git("status", "--porcelain", "--untracked-files=no")
manifest = os.path.join(args.out, "manifest.txt")
with open(manifest, "w") as stream:
    stream.write(f"Hand-off {args.run}, written {time.strftime('%Y-%m-%d %H:%M UTC', time.gmtime())}\n")
    stream.write(f"Checkout {commit}{' with local changes' if changed not in ('', 'unknown') else ''}\n\n")
    stream.write(f"{'File':<44} {'Kind':<18} {'Note':<26} {'Bytes':>11}  SHA-256\n")
    for path, kind, note, source in entries:
        stream.write(f"{os.path.relpath(path, args.out):<44} {kind:<18} {note:<26} "
                     f"{os.path.getsize(path):>11}  {sha256(path)}\n")
    stream.write("\nSources\n")
    for path, kind, note, source in entries:
        stream.write(f"  {os.path.relpath(path, args.out):<44} {source}\n")
    if missing:
        stream.write("\nMissing\n")
        for line in missing:
            stream.write(f"  {line}\n")

print(f"handoff: {len(entries)} files in {args.out}, manifest {manifest}")
if missing:
    print(f"handoff: {len(missing)} missing:")
    for line in missing:
        print(f"  {line}")
    sys.exit(1)
