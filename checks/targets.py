#!/usr/bin/env python3
# =============================================================================
#  targets.py  --  layout targets that sign-off does not measure
# =============================================================================

import argparse
import glob
import os
import re
import sys

# =============================================================================
#  Bars
# =============================================================================

# Starting utilization of each level (specification, section 8.1). The top's
# outline is set by its west arm, so there the value is a ceiling.
UTILIZATION = {"aqm_slice": 0.54, "aqm_admit": 0.52, "aqm_top": 0.52}
UTILIZATION_CEILING = {"aqm_top"}

# The partitions' core height comes in whole row pairs of 0.54 um, each about
# 0.9% of their core, so a partition's start is held to one point either way.
UTILIZATION_TOLERANCE = 0.01

CHANNEL_MAX_UM = 12.0
SLVT_SHARE_MAX = 0.25
IR_DROP_MAX_PCT = 3.0

PHYSICAL_ONLY = re.compile(r"^(FILLER|DECAP|TAPCELL)")
FILL_ONLY = re.compile(r"^(FILLER|DECAP)")
SLVT = re.compile(r"_ASAP7_75t_SL$")


class Failure(Exception):
    pass


# =============================================================================
#  Readers
# =============================================================================


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if not size:
                raise Failure("%s: macro %s has no SIZE" % (path, name))
            sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_def(path):
    if not os.path.exists(path):
        raise Failure("missing layout %s" % path)
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    outline = re.search(r"^DIEAREA(.*?);", text, re.M)
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not (units and outline and section):
        raise Failure("%s: no UNITS, DIEAREA or COMPONENTS section" % path)
    scale = float(units.group(1))
    points = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", outline.group(1))]
    if len(points) == 2:
        (x1, y1), (x2, y2) = points
        points = [(x1, y1), (x2, y1), (x2, y2), (x1, y2)]
    if len(points) < 4:
        raise Failure("%s: DIEAREA not read" % path)

    rows = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) ", text, re.M)]

    components = {}
    entries = [entry.strip() for entry in section.group(2).split(";") if entry.strip()]
    for entry in entries:
        match = re.match(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            raise Failure("%s: component entry not read: %s" % (path, entry[:80]))
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        components[name] = {
            "master": master,
            "place": (int(place.group(2)) / scale, int(place.group(3)) / scale) if place else None,
            "orient": place.group(4) if place else None,
        }
    if len(components) != int(section.group(1)):
        raise Failure("%s: %d components read of %s" % (path, len(components), section.group(1)))
    return {"outline": points, "rows": rows, "components": components}


def read_netlist_masters(path, known):
    if not os.path.exists(path):
        raise Failure("missing netlist %s" % path)
    counts = {}
    for master in re.findall(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", open(path).read(), re.M):
        if master in known:
            counts[master] = counts.get(master, 0) + 1
    if not counts:
        raise Failure("%s: no known cell found" % path)
    return counts


def read_ir_reports(run):
    reports = {}
    paths = sorted(glob.glob(os.path.join(run, "ir", "*.log")))
    if not paths:
        raise Failure("no IR report in %s/ir" % run)
    for path in paths:
        text = open(path).read()
        net = re.search(r"^Net\s+:\s+(\S+)\s*$", text, re.M)
        percent = re.search(r"^Percentage drop\s*:\s*([\d.eE+-]+)\s*%\s*$", text, re.M)
        worst = re.search(r"^Worstcase IR drop\s*:\s*([\d.eE+-]+)\s*V\s*$", text, re.M)
        if not (net and percent and worst):
            raise Failure("%s: no Net, Percentage drop or Worstcase IR drop line" % path)
        reports[net.group(1)] = (float(percent.group(1)), float(worst.group(1)) * 1000, path)
    return reports


# =============================================================================
#  Geometry
# =============================================================================


def area_of(polygon):
    return abs(sum(x1 * y2 - x2 * y1 for (x1, y1), (x2, y2) in zip(polygon, polygon[1:] + polygon[:1]))) / 2


def inset(polygon, margin_x, margin_y):
    signed = sum(x1 * y2 - x2 * y1 for (x1, y1), (x2, y2) in zip(polygon, polygon[1:] + polygon[:1]))
    if signed < 0:
        polygon = polygon[::-1]
    edges = []
    for (x1, y1), (x2, y2) in zip(polygon, polygon[1:] + polygon[:1]):
        if y1 == y2:
            edges.append(("h", y1 + (margin_y if x2 > x1 else -margin_y)))
        elif x1 == x2:
            edges.append(("v", x1 - (margin_x if y2 > y1 else -margin_x)))
        else:
            raise Failure("outline is not rectilinear")
    points = []
    for index, (kind, value) in enumerate(edges):
        following_kind, following_value = edges[(index + 1) % len(edges)]
        if kind == following_kind:
            raise Failure("outline has collinear edges")
        points.append((value, following_value) if kind == "v" else (following_value, value))
    return points


def core_of(design):
    if not design["rows"]:
        raise Failure("layout has no rows")
    outline = design["outline"]
    margin_x = min(x for x, _ in design["rows"]) - min(x for x, _ in outline)
    margin_y = min(y for _, y in design["rows"]) - min(y for _, y in outline)
    return inset(outline, margin_x, margin_y)


def size_of_level(design):
    xs = [x for x, _ in design["outline"]]
    ys = [y for _, y in design["outline"]]
    return max(xs) - min(xs), max(ys) - min(ys)


def footprint(component, size):
    width, height = size
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["place"]
    return x, y, x + width, y + height


# =============================================================================
#  Areas
# =============================================================================


def layout_area(level, designs, sizes, levels):
    cells = 0.0
    macros = 0.0
    for component in designs[level]["components"].values():
        master = component["master"]
        if master in levels:
            inner_cells, inner_macros = layout_area(master, designs, sizes, levels)
            cells += inner_cells
            macros += inner_macros
        elif FILL_ONLY.match(master):
            continue
        elif master not in sizes:
            raise Failure("%s: no LEF size for %s" % (level, master))
        elif master.startswith("fake"):
            macros += sizes[master][0] * sizes[master][1]
        else:
            cells += sizes[master][0] * sizes[master][1]
    return cells, macros


def synthesis_area(level, netlists, sizes, levels):
    area = 0.0
    for master, count in netlists[level].items():
        if master in levels:
            area += count * synthesis_area(master, netlists, sizes, levels)
        else:
            area += count * sizes[master][0] * sizes[master][1]
    return area


# =============================================================================
#  Targets
# =============================================================================


class Report:
    def __init__(self):
        self.failures = 0

    def line(self, verdict, name, figure, bar):
        print("%-4s  %-26s  %s (bar: %s)" % (verdict, name, figure, bar))
        if verdict == "FAIL":
            self.failures += 1

    def failed(self, name, reason, bar):
        self.line("FAIL", name, reason, bar)


def check_utilization(report, level, top, designs, netlists, sizes, levels):
    name = "utilization:%s" % level
    target = UTILIZATION[level]
    if level in UTILIZATION_CEILING:
        bar = "start at most %.0f%%, specification section 8.1" % (target * 100)
    else:
        bar = "start %.0f%% within %.0f point, specification section 8.1" % (target * 100, UTILIZATION_TOLERANCE * 100)
    try:
        core = area_of(core_of(designs[level]))
        cells, macros = layout_area(level, designs, sizes, levels)
        start = synthesis_area(level, netlists, sizes, levels) / core
    except (Failure, KeyError) as error:
        report.failed(name, "not judged: %s" % error, bar)
        return
    final = (cells + macros) / core
    if level in UTILIZATION_CEILING:
        passed = start <= target
    else:
        passed = abs(start - target) <= UTILIZATION_TOLERANCE
    figure = "start %.1f%% (synthesis area over the final core of %.0f um2), final %.1f%% (%.0f um2 cells, %.0f um2 SRAMs)" % (
        start * 100, core, final * 100, cells, macros)
    report.line("PASS" if passed else "FAIL", name, figure, bar)


def check_channels(report, top, designs, levels):
    name = "channels:%s" % top
    bar = "at most %.0f um between partitions" % CHANNEL_MAX_UM
    boxes = {}
    try:
        for instance, component in designs[top]["components"].items():
            if component["master"] in levels:
                if component["place"] is None:
                    raise Failure("%s is not placed" % instance)
                boxes[instance] = footprint(component, size_of_level(designs[component["master"]]))
    except (Failure, KeyError) as error:
        report.failed(name, "not judged: %s" % error, bar)
        return
    if len(boxes) < 2:
        report.failed(name, "not judged: %d partitions placed at the top" % len(boxes), bar)
        return

    channels = []
    overlaps = []
    names = sorted(boxes)
    for first_index, first in enumerate(names):
        for second in names[first_index + 1:]:
            a, b = boxes[first], boxes[second]
            x_overlap = min(a[2], b[2]) - max(a[0], b[0])
            y_overlap = min(a[3], b[3]) - max(a[1], b[1])
            if x_overlap > 0 and y_overlap > 0:
                overlaps.append((first, second))
                continue
            if x_overlap > 0:
                low, high = (a, b) if a[1] < b[1] else (b, a)
                gap, strip = high[1] - low[3], (max(a[0], b[0]), low[3], min(a[2], b[2]), high[1])
            elif y_overlap > 0:
                low, high = (a, b) if a[0] < b[0] else (b, a)
                gap, strip = high[0] - low[2], (low[2], max(a[1], b[1]), high[0], min(a[3], b[3]))
            else:
                continue
            # A pair with another partition between them faces no common channel.
            blocked = any(min(box[2], strip[2]) > max(box[0], strip[0]) and min(box[3], strip[3]) > max(box[1], strip[1])
                          for other, box in boxes.items() if other not in (first, second))
            if not blocked:
                channels.append((gap, first, second))
    if overlaps:
        report.failed(name, "partitions overlap: %s" % ", ".join("%s and %s" % pair for pair in overlaps), bar)
        return
    if not channels:
        report.failed(name, "not judged: no two partitions face each other", bar)
        return
    widest = max(channels)
    listing = ", ".join("%s-%s %.2f" % (first, second, gap) for gap, first, second in sorted(channels, key=lambda c: c[1:]))
    figure = "widest %.2f um between %s and %s (%s)" % (widest[0], widest[1], widest[2], listing)
    report.line("PASS" if widest[0] <= CHANNEL_MAX_UM else "FAIL", name, figure, bar)


def check_slvt(report, level, designs):
    name = "slvt:%s" % level
    bar = "at most %.0f%% of the level's own cells, specification section 10.2" % (SLVT_SHARE_MAX * 100)
    if level not in designs:
        report.failed(name, "not judged: no layout", bar)
        return
    cells = [c["master"] for c in designs[level]["components"].values()
             if "_ASAP7_75t_" in c["master"] and not PHYSICAL_ONLY.match(c["master"])]
    if not cells:
        report.failed(name, "not judged: no standard cell in the layout", bar)
        return
    slvt = sum(1 for master in cells if SLVT.search(master))
    share = slvt / len(cells)
    figure = "%.1f%% (%d SLVT of %d cells, fill and taps left out)" % (share * 100, slvt, len(cells))
    report.line("PASS" if share <= SLVT_SHARE_MAX else "FAIL", name, figure, bar)


def check_ir(report, top, partitions, runs):
    bar = "top plus partition at most %.0f%% per rail, specification section 10.1" % IR_DROP_MAX_PCT
    try:
        top_reports = read_ir_reports(runs[top])
    except Failure as error:
        for partition in partitions:
            report.failed("ir:%s+%s" % (top, partition), "not judged: %s" % error, bar)
        return
    for partition in partitions:
        name = "ir:%s+%s" % (top, partition)
        try:
            partition_reports = read_ir_reports(runs[partition])
        except Failure as error:
            report.failed(name, "not judged: %s" % error, bar)
            continue
        rails = sorted(set(top_reports) | set(partition_reports))
        missing = [rail for rail in rails if rail not in top_reports or rail not in partition_reports]
        if missing:
            report.failed(name, "not judged: rail %s not reported at both levels" % " ".join(missing), bar)
            continue
        # The two worst drops are added, which bounds the drop at any place
        # inside the partition, wherever the top's worst place lies.
        worst = max(rails, key=lambda rail: top_reports[rail][0] + partition_reports[rail][0])
        total = top_reports[worst][0] + partition_reports[worst][0]
        figure = "%.2f%% on %s (top %.2f%%, %s %.2f%%; rails %s)" % (
            total, worst, top_reports[worst][0], partition, partition_reports[worst][0],
            ", ".join("%s %.2f%%" % (rail, top_reports[rail][0] + partition_reports[rail][0]) for rail in rails))
        report.line("PASS" if total <= IR_DROP_MAX_PCT else "FAIL", name, figure, bar)


def check_clock_slew(report, sdc_files):
    name = "clock_slew"
    bar = "the SDC's set_max_transition -clock_path at every clock-tree pin"
    limits = []
    missing = [path for path in sdc_files if not os.path.exists(path)]
    if missing or not sdc_files:
        report.failed(name, "not judged: missing constraints %s" % (" ".join(missing) or "(none given)"), bar)
        return
    for path in sdc_files:
        text = re.sub(r"\\\n", " ", open(path).read())
        for number, line in enumerate(text.splitlines(), 1):
            command = line.split("#", 1)[0]
            if re.search(r"\bset_max_transition\b", command) and "-clock_path" in command:
                limits.append("%s: %s" % (os.path.basename(path), command.strip()))
    if not limits:
        report.line("N/A", name, "no constraint file limits the slew on clock paths, so there is no limit to measure "
                    "(%d files read)" % len(sdc_files), bar)
        return
    report.failed(name, "a clock-path slew limit is set (%s), and this script does not measure clock-tree pins"
                  % "; ".join(limits), bar)


# =============================================================================
#  Main
# =============================================================================


def pairs(values, what):
    result = {}
    for value in values:
        if "=" not in value:
            raise SystemExit("%s wants NAME=PATH, not %s" % (what, value))
        key, path = value.split("=", 1)
        result[key] = path
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", default="aqm_top")
    parser.add_argument("--partitions", nargs="*", default=["aqm_slice", "aqm_admit"])
    parser.add_argument("--build", default="build", help="folder holding LEVEL/final.def and LEVEL/synth.v")
    parser.add_argument("--signoff", default="build/signoff", help="folder holding each level's sign-off run")
    parser.add_argument("--level", action="append", default=[], help="LEVEL=FOLDER of final.def and synth.v")
    parser.add_argument("--run", action="append", default=[], help="LEVEL=FOLDER of a sign-off run")
    parser.add_argument("--sdc", nargs="*", default=None, help="constraint files; default constraints/*.sdc")
    parser.add_argument("--targets", default="utilization,channels,slvt,ir,clock_slew")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", ""))
    args = parser.parse_args()

    levels = [args.top] + args.partitions
    folders = {level: os.path.join(args.build, level) for level in levels}
    folders.update(pairs(args.level, "--level"))
    runs = {level: os.path.join(args.signoff, level) for level in levels}
    runs.update(pairs(args.run, "--run"))
    targets = args.targets.split(",")
    report = Report()

    designs = {}
    errors = {}
    for level in levels:
        try:
            designs[level] = read_def(os.path.join(folders[level], "final.def"))
        except Failure as error:
            errors[level] = str(error)

    sizes = {}
    if {"utilization"} & set(targets):
        lefs = sorted(glob.glob(os.path.join(args.platform, "lef", "asap7sc7p5t_28_*_1x_*.lef")))
        lefs += [os.path.join(args.platform, "lef", "%s.lef" % macro)
                 for macro in ("fakeregfile_64x64", "fakeregfile_128x64", "fakeram7_2048x39")]
        try:
            sizes = read_lef_sizes(lefs)
        except (Failure, OSError) as error:
            errors["lef"] = str(error)

    netlists = {}
    if "utilization" in targets:
        for level in levels:
            try:
                netlists[level] = read_netlist_masters(os.path.join(folders[level], "synth.v"), set(sizes) | set(levels))
            except Failure as error:
                errors.setdefault(level, str(error))

    for level in levels:
        if "utilization" in targets:
            if level in errors or "lef" in errors:
                report.failed("utilization:%s" % level, "not judged: %s" % errors.get(level, errors.get("lef")),
                              "specification section 8.1")
            else:
                check_utilization(report, level, args.top, designs, netlists, sizes, levels)
    if "channels" in targets:
        needed = [level for level in levels if level in errors]
        if needed:
            report.failed("channels:%s" % args.top, "not judged: %s" % errors[needed[0]], "at most 12 um")
        else:
            check_channels(report, args.top, designs, levels)
    if "slvt" in targets:
        for level in levels:
            if level in errors and level not in designs:
                report.failed("slvt:%s" % level, "not judged: %s" % errors[level], "at most 25%")
            else:
                check_slvt(report, level, designs)
    if "ir" in targets:
        check_ir(report, args.top, args.partitions, runs)
    if "clock_slew" in targets:
        check_clock_slew(report, args.sdc if args.sdc is not None else sorted(glob.glob("constraints/*.sdc")))

    print("targets: %s" % ("FAIL (%d)" % report.failures if report.failures else "PASS"))
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
