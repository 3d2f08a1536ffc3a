#!/usr/bin/env python3
# =============================================================================
#  floorplan.py  --  die, macro and pin plan of one level
# =============================================================================

import argparse
import glob
import json
import math
import os
import re
import sys

ROW_HEIGHT = 0.27
SITE_WIDTH = 0.054
TRACKS = {"M4": (0.012, 0.048), "M5": (0.012, 0.048), "M6": (0.016, 0.064)}
PIN_WIDTH = 0.024
PIN_DEPTH = 0.084
NOTCH_INSET = 0.096

# =============================================================================
#  Level settings
# =============================================================================

LEVELS = {
    "aqm_slice": {
        "width": 115.0,
        "utilization": 0.54,
        "core_rows": 222,
        "core_margin": 1.08,
        "routing_layers": ("M2", "M5"),
        "pin_layers": {"west": "M4", "east": "M4", "south": "M5", "north": "M5"},
        "supply_pin_layer": "M5",
        "straps": [
            {"layer": "M5", "width": 0.12, "spacing": 0.072, "pitch": 5.4, "offset": 1.2},
        ],
        "macro_halo": (1.0, 1.0),
        "west_band": 12.0,
        "north_strip": 4.05,
        "place_density": 0.62,
        "max_fanout": 24,
        "setup_margin": 0.0,
    },
    "aqm_admit": {
        "width": 115.0,
        "utilization": 0.52,
        "core_rows": 293,
        "core_margin": 1.08,
        "routing_layers": ("M2", "M6"),
        "pin_layers": {"west": "M4", "east": "M4", "south": "M5", "north": "M5"},
        "supply_pin_layer": "M6",
        "straps": [
            {"layer": "M5", "width": 0.12, "spacing": 0.072, "pitch": 5.4, "offset": 1.2},
            {"layer": "M6", "width": 0.288, "spacing": 0.096, "pitch": 5.4, "offset": 1.2},
        ],
        "macro_halo": (1.0, 1.0),
        "channel": 9.0,
        "east_band": 33.0,
        "config_span": 36.0,
        "place_density": 0.62,
        "max_fanout": 24,
        "setup_margin": 0.0,
    },
    "aqm_top": {
        "aspect": 1.6,
        "utilization": 0.52,
        "core_margin": 1.08,
        "routing_layers": ("M2", "M7"),
        "pin_layers": {"west": "M4", "east": "M4", "south": "M5", "north": "M5"},
        "supply_pin_layer": "M9",
        "straps": [
            {"layer": "M5", "width": 0.12, "spacing": 0.072, "pitch": 5.4, "offset": 1.2},
            # Straps of 1.6 um need 1.0 um between them on M8 and M9, the
            # wide-metal spacing of the technology LEF and the DRC deck. M9
            # carries no signal and sits above every via stack to the cells,
            # so its straps are as wide as the deck allows (M9.W.5) and as
            # close as that spacing allows: at 1.6 um every 25 um the top
            # read 17.91% of drop with the partitions' power (runs/top_route.rst,
            # section 18). M8 keeps its straps, whose via stacks from the M5
            # straps the signal routes of M6 and M7 go round.
            {"layer": "M8", "width": 1.6, "spacing": 1.0, "pitch": 20.0, "offset": 4.0},
            {"layer": "M9", "width": 2.0, "spacing": 1.0, "pitch": 6.0, "offset": 4.0},
        ],
        "macro_halo": (1.0, 1.0),
        "place_density": 0.62,
        "max_fanout": 24,
        # Repair aims 100 ps past zero, because global routes read this top's
        # paths about 200 ps worse than placement wires. 150 and 200 ps added
        # so many buffers that overflow and setup both grew.
        "setup_margin": 100.0,
        "west_margin": 3.5,
        "west_core_margin": 0.216,
        "column": 4.0,
        "south_strip": 14.0,
        "partition_gaps": [8.0, 11.9, 11.9, 8.0],
        "bank_column": 2.0,
        "bank_channel": 13.0,
        "central_units": "u_link_delay u_desc_writer u_free_lists u_pointer_queue",
        "central_growth": 2.4,
        "central_density": 0.6,
        "bank_y": 16.0,
        "routability_driven": True,
        "keep_place_buffers": False,
    },
}

# =============================================================================
#  Netlist and LEF reading
# =============================================================================


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                    name = None
    return sizes


def read_netlist(path, top):
    text = open(path).read()
    start = re.search(r"^module\s+%s\s*\(" % re.escape(top), text, re.M)
    if not start:
        sys.exit("floorplan: module %s not found in %s" % (top, path))
    body = text[start.start():text.index("endmodule", start.start())]
    ports = []
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", body, re.M):
        for name in names.split(","):
            name = name.strip()
            if msb == "":
                ports.append((name, direction, None))
            else:
                for bit in range(int(lsb), int(msb) + 1):
                    ports.append((name, direction, bit))
    instances = re.findall(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", body, re.M)
    keywords = {"module", "input", "output", "inout", "wire", "assign", "reg"}
    instances = [(master, name.lstrip("\\")) for master, name in instances if master not in keywords]
    return ports, instances


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


# =============================================================================
#  Die and core
# =============================================================================


def size_die(settings):
    margin = settings["core_margin"]
    core_width = math.floor((settings["width"] - 2 * margin) / SITE_WIDTH) * SITE_WIDTH
    # The rows were fixed at RTL freeze from the frozen RTL's area at the
    # starting utilization, so later RTL changes move the utilization and not
    # the outline
    core_height = settings["core_rows"] * ROW_HEIGHT
    die = (0.0, 0.0, round(core_width + 2 * margin, 3), round(core_height + 2 * margin, 3))
    core = (margin, margin, round(margin + core_width, 3), round(margin + core_height, 3))
    return die, core


def polygon_area(points):
    area = 0.0
    for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]):
        area += x1 * y2 - x2 * y1
    return abs(area) / 2


def size_top_die(settings, design_area, partition_width):
    # The west arm holds a partition, its west margin and the repeater column
    # beside it, and the arm is half the width of the L. The area at the
    # starting utilization sets the width only where it asks for more.
    arm = settings["west_margin"] + partition_width + settings["column"]
    margin = settings["core_margin"]
    width = max(2 * arm, math.sqrt(design_area / (settings["utilization"] * 0.75 * settings["aspect"])))
    width = math.ceil(width / (2 * SITE_WIDTH)) * 2 * SITE_WIDTH
    height = math.ceil(settings["aspect"] * width / (2 * ROW_HEIGHT)) * 2 * ROW_HEIGHT
    half_x, half_y = round(width / 2, 3), round(height / 2, 3)
    die = [(0.0, 0.0), (width, 0.0), (width, half_y), (half_x, half_y), (half_x, height), (0.0, height)]
    # The core reaches almost to the west edge, so that the port and hold
    # buffers of the packet inputs have rows between their pins and the
    # slices. With the full margin and the halo no row was left there, and
    # the buffers went to the channels, up to 30 um from their pins.
    west = settings.get("west_core_margin", margin)
    core = [(west, margin), (width - margin, margin), (width - margin, half_y - margin),
            (half_x - margin, half_y - margin), (half_x - margin, height - margin), (west, height - margin)]
    die = [(round(x, 3), round(y, 3)) for x, y in die]
    core = [(round(x, 3), round(y, 3)) for x, y in core]
    return die, core


# =============================================================================
#  Macro placement
# =============================================================================


def snap(value, step):
    return round(round(value / step) * step, 3)


def place_slice_macros(settings, core, macros, sizes):
    # Lane i of the holding buffer sits above the cell-write pins of lane i.
    # Each pair faces one channel, so a channel serves two lanes' pins. The row
    # ends flush with the east core edge and leaves the west band to the
    # packet pins.
    # The row stops 15 rows short of the north edge. With signals on M1 to M5
    # it closes every horizontal layer across the slice, and without that strip
    # global routing overflowed below the channel mouths.
    lanes = sorted(macros, key=lambda item: natural_key(item[1]))
    width, height = sizes[lanes[0][0]]
    left = core[0] + settings["west_band"]
    span = core[2] - left
    channel = (span - len(lanes) * width) / (len(lanes) // 2)
    placed = []
    # The macros' pins are on M4, so the row's origin sits on an M4 track.
    pitch = TRACKS["M4"][1]
    y = round(math.floor((core[3] - height - settings["north_strip"]) / pitch + 1e-6) * pitch, 3)
    for index, (master, name) in enumerate(lanes):
        pair, side = divmod(index, 2)
        x = snap(left + pair * (2 * width + channel) + side * (width + channel), SITE_WIDTH)
        # Pairs stand back to back and abut exactly, because a gap of a few
        # nanometres between their obstructions breaks metal spacing.
        if side == 0 and placed:
            x = round(placed[-1]["x"] + width, 3)
        placed.append({"name": name, "master": master, "x": x, "y": y,
                       "orient": "MY" if side == 0 else "R0",
                       "pins": "east" if side == 0 else "west", "lane": index})
    return placed, channel, facing_channels(placed, sizes)


def place_admit_macros(settings, core, macros, sizes):
    # The row runs along the south edge from the west core edge, in the order
    # tail even, tail odd, dequeue-count copy, head even, head odd. The tail
    # pair shares a channel, the copy is read beside the tail state and written
    # beside the even head macro, and the odd head macro faces east towards the
    # bank pins that its unregistered head pointer drives.
    def find(pattern, master):
        found = [m for m in macros if m[0] == master and re.search(pattern, m[1])]
        return sorted(found, key=lambda item: natural_key(item[1]))

    tail = find(r"tail", "fakeregfile_128x64")
    head = find(r"head", "fakeregfile_128x64")
    copy = [m for m in macros if m[0] == "fakeregfile_64x64"]
    if len(tail) != 2 or len(head) != 2 or len(copy) != 1:
        sys.exit("floorplan: expected two tail, two head and one copy macro, found %d %d %d"
                 % (len(tail), len(head), len(copy)))
    order = [(tail[0], "MY"), (tail[1], "R0"), (copy[0], "MY"), (head[0], "R0"), (head[1], "MY")]
    channel = settings["channel"]
    placed = []
    x = core[0]
    abut = False
    # The macros' pins are on M4, so the row's origin sits on an M4 track.
    # The core's edge at 1.080 um is not one, and the router then reached
    # none of the 940 register file pins.
    pitch = TRACKS["M4"][1]
    y = round(math.ceil(core[1] / pitch - 1e-6) * pitch, 3)
    for index, ((master, name), orient) in enumerate(order):
        width = sizes[master][0]
        # Macros with no channel between them abut exactly, as in the slice.
        x_placed = round(placed[-1]["x"] + sizes[placed[-1]["master"]][0], 3) if abut else snap(x, SITE_WIDTH)
        placed.append({"name": name, "master": master, "x": x_placed, "y": y,
                       "orient": orient, "pins": "east" if orient == "MY" else "west"})
        abut = not (orient == "MY" and index < len(order) - 1)
        x = x_placed + width + (0 if abut else channel)
    return placed, channel, facing_channels(placed, sizes)


def facing_channels(placed, sizes):
    # The channel between two pin edges that face each other is kept free of
    # cells during global placement. Filled with logic, its mouth overflowed in
    # global routing, and the legaliser may still put cells there.
    channels = []
    ordered = sorted(placed, key=lambda m: m["x"])
    for left, right in zip(ordered, ordered[1:]):
        if left["pins"] == "east" and right["pins"] == "west":
            width, height = sizes[left["master"]]
            channels.append((round(left["x"] + width, 3), round(max(left["y"], right["y"]), 3),
                             round(right["x"], 3), round(min(left["y"] + height, right["y"] + sizes[right["master"]][1]), 3)))
    return channels


def place_top_blocks(settings, die, instances, sizes):
    # Partitions stack along the west edge from the south strip, slices 0
    # and 1 below the admission partition and 2 and 3 above it, all R0, so
    # every slice is one abstract. The channels beside the admission
    # partition are wider, because the cell-bus repeaters of both southern
    # buses stand there. The banks stand in the south arm as two face-to-face
    # pairs in R180 and MX, with their read data at the top next to the
    # admission partition and each pair's pins in one shared channel. The
    # strip between the pairs' backs holds the logic that serves all four
    # banks.
    blocks = dict((name, master) for master, name in instances if master in ("aqm_slice", "aqm_admit"))
    order = ["u_slice0", "u_slice1", "u_admit", "u_slice2", "u_slice3"]
    if sorted(blocks) != sorted(order):
        sys.exit("floorplan: expected %s, found %s" % (order, sorted(blocks)))
    placed = []
    y = settings["south_strip"]
    gaps = settings["partition_gaps"] + [0.0]
    for name, gap in zip(order, gaps):
        width, height = sizes[blocks[name]]
        placed.append({"name": name, "master": blocks[name], "x": settings["west_margin"], "y": round(y, 3),
                       "orient": "R0", "pins": "west"})
        y += height + gap
    top = die[4][1] - settings["core_margin"]
    if y > top:
        sys.exit("floorplan: the partitions reach %.2f um, above the core at %.2f um" % (y, top))

    banks = sorted((name for master, name in instances if master == "fakeram7_2048x39"), key=natural_key)
    if len(banks) != 4:
        sys.exit("floorplan: expected four banks, found %d" % len(banks))
    width, height = sizes["fakeram7_2048x39"]
    half_x = die[3][0]
    right = die[1][0] - settings["core_margin"]
    left = half_x + settings["bank_column"]
    channel = settings["bank_channel"]
    middle = right - left - len(banks) * width - 2 * channel
    if middle < channel / 2:
        sys.exit("floorplan: %.2f um left between the bank pairs" % middle)
    # The west pair is placed from the column and the east pair from the
    # core's east edge, each on the site grid.
    site = lambda value, rounding: round(rounding(value / SITE_WIDTH) * SITE_WIDTH, 3)
    east_x = site(right - width, math.floor)
    places = [site(left, math.ceil), site(left + width + channel, math.ceil),
              site(east_x - channel - width, math.floor), east_x]
    for index, (name, x) in enumerate(zip(banks, places)):
        orient = "R180" if index % 2 == 0 else "MX"
        placed.append({"name": name, "master": "fakeram7_2048x39", "x": x,
                       "y": settings["bank_y"], "orient": orient, "pins": "east" if orient == "R180" else "west"})
    return placed, channel


def top_regions(settings, die, core, placed, sizes, unit_areas):
    # Units that belong next to their pins are fenced into their strips for
    # global placement:
    # each cell-write stage in the south strip under its arm, the dequeue
    # port above the banks beside the elbow, and the register block in the
    # north strip. The logic that serves all four banks takes the strip
    # between the bank pairs.
    halo = settings["macro_halo"][1]
    half_x, half_y = die[3]
    left, bottom = core[0]
    right = core[1][0]
    partitions_top = max(m["y"] + sizes[m["master"]][1] for m in placed if m["master"].startswith("aqm_"))
    banks_top = max(m["y"] + sizes[m["master"]][1] for m in placed if m["master"] == "fakeram7_2048x39")
    west_strip = (left, bottom, half_x - settings["core_margin"], settings["south_strip"] - halo)
    south_strip = (half_x, bottom, right, settings["bank_y"] - halo)
    return bank_read_regions(settings, half_x, right, placed, sizes) + [
        central_region(settings, placed, sizes, unit_areas),
        ("west_strip", "u_cw0 u_cw1", west_strip),
        ("south_strip", "u_cw2 u_cw3", south_strip),
        ("elbow", "u_dequeue_port", (half_x + settings["bank_column"], banks_top + halo, right,
                                     half_y - settings["core_margin"])),
        ("north_strip", "u_apb", (left, partitions_top + halo, half_x - settings["core_margin"], core[4][1])),
    ]


def central_region(settings, placed, sizes, unit_areas):
    # The link delay, descriptor writer, free lists and pointer queue talk to
    # every bank's controller and, through a few dozen wires, to the
    # admission partition. Left free, they and their loose logic spread into
    # all four channels of the west arm. Their box is the strip between the
    # bank pairs, from the read end of the banks down as far as their area
    # asks. The area is their synthesized area grown by the loose logic and
    # repair buffers that placement added to them in the runs, at a density
    # that leaves room for their wires.
    halo = settings["macro_halo"][0]
    banks = sorted((m for m in placed if m["master"] == "fakeram7_2048x39"), key=lambda m: m["x"])
    width, height = sizes[banks[0]["master"]]
    x1 = banks[1]["x"] + width + halo
    x2 = banks[2]["x"] - halo
    units = settings["central_units"]
    area = sum(unit_areas.get(unit, 0.0) for unit in units.split())
    needed = area * settings["central_growth"] / settings["central_density"]
    top = banks[1]["y"] + height
    bottom = max(banks[1]["y"], top - needed / (x2 - x1))
    return ("central", units, (round(x1, 3), round(bottom, 3), round(x2, 3), round(top, 3)))


def bank_read_regions(settings, half_x, right, placed, sizes):
    # Each bank's controller, its decoder included, is held on its own
    # bank's pin edge, in its half of the pin channel that the pair shares.
    # Left free, the decoders of the inner banks were drawn to their write
    # queues and to the outer columns, and the logic of banks 0 and 1 spread
    # along the channels between the slices. A box for the decoder beside the
    # read pins and one for the rest below it sent the match select, which
    # sits between the two, to the bottom of the bank and back, 140 um on the
    # dequeue loop's next pointer.
    halo = settings["macro_halo"][0]
    banks = sorted((m for m in placed if m["master"] == "fakeram7_2048x39"), key=lambda m: m["x"])
    regions = []
    for index, bank in enumerate(banks):
        width, height = sizes[bank["master"]]
        if bank["orient"] not in ("MX", "R180"):
            sys.exit("floorplan: bank %s in %s has its read pins at the south end" % (bank["name"], bank["orient"]))
        top = bank["y"] + height
        if bank["pins"] == "west":
            edge = bank["x"]
            neighbour = banks[index - 1] if index > 0 else None
            if neighbour is None or neighbour["pins"] != "east":
                sys.exit("floorplan: bank %s faces no bank across its pin channel" % bank["name"])
            box = ((edge + neighbour["x"] + width) / 2, bank["y"], edge - halo, top)
        else:
            edge = bank["x"] + width
            neighbour = banks[index + 1] if index + 1 < len(banks) else None
            if neighbour is None or neighbour["pins"] != "west":
                sys.exit("floorplan: bank %s faces no bank across its pin channel" % bank["name"])
            box = (edge + halo, bank["y"], (edge + neighbour["x"]) / 2, top)
        unit = bank["name"].split(".")[0]
        regions.append(("%s_controller" % unit, unit, tuple(round(v, 3) for v in box)))
    return regions


def top_blockages(settings, die, core, placed, sizes):
    # The column between the partitions and the notch above the elbow
    # leads nowhere: nothing east of it but the notch, and no pin of the
    # admission partition or a slice that the top's logic serves. Cells
    # placed there drew their wires up and down it, and it overflowed in
    # every run, so it takes no cells at all.
    halo = settings["macro_halo"][0]
    notch_x, notch_y = die[3]
    partitions = [m for m in placed if m["master"].startswith("aqm_")]
    east = max(m["x"] + sizes[m["master"]][0] for m in partitions)
    top = max(m["y"] + sizes[m["master"]][1] for m in partitions)
    return [(round(east + halo, 3), round(notch_y, 3), round(core[3][0], 3), round(top + halo, 3))]


def check_admit_band(settings, die, placed, admit_plan):
    # The admission partition's east pins serve the top's logic and banks,
    # which lie east of it only below the notch.
    notch_y = die[3][1]
    admit = next(m for m in placed if m["name"] == "u_admit")
    high = max(y for side, _, _, y in admit_plan["pin_places"].values() if side == "east")
    if admit["y"] + high > notch_y - settings["core_margin"]:
        sys.exit("floorplan: u_admit's east pins reach %.2f um, above the notch at %.2f um"
                 % (admit["y"] + high, notch_y))


# =============================================================================
#  Pin placement
# =============================================================================


def track_positions(layer, low, high, count, blocked=()):
    offset, pitch = TRACKS[layer]
    first = math.ceil((low - offset) / pitch)
    last = math.floor((high - offset) / pitch)
    free = [k for k in range(first, last + 1)
            if not any(a - pitch <= offset + k * pitch <= b + pitch for a, b in blocked)]
    if count > len(free):
        sys.exit("floorplan: %d pins do not fit on %s between %.2f and %.2f" % (count, layer, low, high))
    if count == 0:
        return []
    step = len(free) / count
    return [round(offset + free[int(step * (i + 0.5))] * pitch, 4) for i in range(count)]


def strap_spans(settings, core, layer):
    spans = []
    for strap in settings["straps"]:
        if strap["layer"] != layer:
            continue
        start = core[0] + strap["offset"]
        while start < core[2]:
            spans.append((start, start + 2 * strap["width"] + strap["spacing"]))
            start += strap["pitch"]
    return spans


def bit_name(name, bit):
    return name if bit is None else "%s[%d]" % (name, bit)


def slice_pins(settings, die, core, ports, macros):
    by_name = {}
    for name, direction, bit in ports:
        by_name.setdefault(name, []).append(bit)
    pins = []

    # packet input, west edge, south to north
    # Bits at one offset within the four 16-byte lanes stand together, because
    # the cutter rotates whole lanes and so only mixes those four bits. Each
    # byte's keep bits stand with its data pins, because a keep bit masks its
    # eight data bits before both input registers. Kept at the south end,
    # the keep nets ran up to 50 um along the west band, which they crowded.
    west = ["pkt_tvalid", "pkt_tlast", "pkt_tready"]
    west += ["pkt_tuser[%d]" % b for b in sorted(by_name["pkt_tuser"])]
    for byte in range(16):
        west += ["pkt_tkeep[%d]" % (16 * lane + byte) for lane in range(4)]
        for offset in range(8 * byte, 8 * byte + 8):
            west += ["pkt_tdata[%d]" % (128 * lane + offset) for lane in range(4)]
    for name, y in zip(west, track_positions("M4", core[1], core[3], len(west))):
        pins.append((name, "west", "M4", die[0], y))

    # cell write, south edge, each lane under its macro pair
    spans = strap_spans(settings, core, "M5")
    south = []
    pairs = {}
    for macro in macros:
        pairs.setdefault(macro["lane"] // 2, []).append(macro)
    for pair, members in sorted(pairs.items()):
        low = min(m["x"] for m in members) - (settings["west_band"] / 2 if pair == 0 else 0)
        high = max(m["x"] for m in members) + 8.36
        names = []
        for macro in sorted(members, key=lambda m: m["lane"]):
            names += ["cw_data[%d]" % (64 * macro["lane"] + b) for b in range(64)]
        if pair == len(pairs) - 1:
            names += ["cw_valid"] + ["cw_beat[%d]" % b for b in range(2)]
            names += ["cw_addr[%d]" % b for b in range(13)]
        south.append((names, low, min(high, core[2])))
    for names, low, high in south:
        for name, x in zip(names, track_positions("M5", low, high, len(names), spans)):
            pins.append((name, "south", "M5", x, die[1]))

    # admission and control, east edge below the macro row
    east = ["req_valid", "req_first", "req_last"]
    east += ["req_voq[%d]" % b for b in range(8)] + ["req_dp[%d]" % b for b in range(2)]
    east += ["req_bytes[%d]" % b for b in range(8)]
    east += ["rsp_valid", "rsp_admit"] + ["rsp_addr[%d]" % b for b in range(13)]
    east += ["clk", "rst_n", "enable", "scan_en", "scan_in", "scan_out"]
    top = min(m["y"] for m in macros) - settings["macro_halo"][1]
    for name, y in zip(east, track_positions("M4", core[1] + 4.0, top - 4.0, len(east))):
        pins.append((name, "east", "M4", die[2], y))
    return pins


def admit_pins(settings, die, core, ports, macros):
    by_name = {}
    for name, direction, bit in ports:
        by_name.setdefault(name, []).append(bit)
    pins = []

    def slice_group(index):
        names = ["req_valid[%d]" % index, "req_first[%d]" % index, "req_last[%d]" % index]
        names += ["req_voq[%d]" % (8 * index + b) for b in range(8)]
        names += ["req_dp[%d]" % (2 * index + b) for b in range(2)]
        names += ["req_bytes[%d]" % (8 * index + b) for b in range(8)]
        names += ["rsp_valid[%d]" % index, "rsp_admit[%d]" % index]
        names += ["rsp_addr[%d]" % (13 * index + b) for b in range(13)]
        return names

    # slice ports, south edge for slices 0 and 1, north edge for 2 and 3
    # They sit at the east end, next to the column that brings them in.
    spans = strap_spans(settings, core, "M5")
    row_end = max(m["x"] for m in macros) + 8.36 + settings["macro_halo"][0]
    low = max(row_end, core[2] - 40.0)
    south = slice_group(0) + slice_group(1)
    for name, x in zip(south, track_positions("M5", low, core[2] - 2.0, len(south), spans)):
        pins.append((name, "south", "M5", x, die[1]))
    north = slice_group(3) + slice_group(2)
    for name, x in zip(north, track_positions("M5", low, core[2] - 2.0, len(north), spans)):
        pins.append((name, "north", "M5", x, die[3]))

    # bank side and control, east edge, below the top's notch
    # The top's logic and banks lie east of the partition only below the
    # notch, so every pin that serves them stays in the band that faces
    # them. Pins above it fed a dead-end column beside the notch, which the
    # configuration wires and the spilled logic of the top overflowed.
    def bus(name):
        return [bit_name(name, bit) for bit in sorted(by_name[name], key=lambda b: -1 if b is None else b)]

    east = []
    for name in ("hd_valid", "hd_error", "hd_ptr", "nx_valid", "nx_linked", "nx_uncorr", "nx_ptr",
                 "dq_valid", "dq_voq", "lnk_valid", "lnk_addr", "lnk_next", "lnk_eop", "lnk_trim",
                 "lnk_bytes", "lnk_slice", "lnk_voq", "ptr_valid", "ptr_value", "ptr_credit",
                 "ptr_low", "ptr_return_valid", "ptr_return"):
        east += bus(name)
    east += ["clk", "rst_n", "init_done", "scan_en"] + bus("scan_in") + bus("scan_out")
    band_top = core[1] + settings["east_band"]
    for name, y in zip(east, track_positions("M4", core[1] + 2.0, band_top, len(east))):
        pins.append((name, "east", "M4", die[2], y))

    # configuration, north edge west of the slice ports
    # The register block sits in the top's north strip, and these wires
    # come straight down to them on M7 over the two northern slices.
    config = []
    for name in ("cfg_valid", "cfg_write", "cfg_addr", "cfg_wdata", "cfg_ack", "cfg_hit", "cfg_rdata"):
        config += bus(name)
    for name, x in zip(config, track_positions("M5", low - settings["config_span"] - 4.0, low - 4.0,
                                               len(config), spans)):
        pins.append((name, "north", "M5", x, die[3]))
    return pins


def top_pins(settings, die, core, ports, placed, slice_plan):
    by_name = {}
    for name, direction, bit in ports:
        by_name.setdefault(name, []).append(bit)
    origin = {m["name"]: (m["x"], m["y"]) for m in placed}
    slice_pins = slice_plan["pin_places"]
    pins = []

    def bus(name):
        return [bit_name(name, bit) for bit in sorted(by_name[name], key=lambda b: -1 if b is None else b)]

    # packet input, west edge, level with the pins of each slice
    for index in range(4):
        x0, y0 = origin["u_slice%d" % index]
        for name in by_name:
            if name.startswith("pkt%d_" % index):
                for pin in bus(name):
                    side, layer, _, y = slice_pins[pin.replace("pkt%d_" % index, "pkt_")]
                    pins.append((pin, "west", layer, die[0][0], round(y0 + y, 4)))

    # cell write, south edge
    # Slices 0 and 1 come down the west arm and 2 and 3 down the south arm.
    # The two buses of an arm share the positions of the slice's own pins,
    # one on M5 and one on M7, so neither shifts sideways on its way down.
    half_x = die[3][0]
    for index, layer in ((0, "M5"), (1, "M7"), (2, "M5"), (3, "M7")):
        x0 = origin["u_slice%d" % index][0] + (half_x if index >= 2 else 0.0)
        for name in by_name:
            if name.startswith("cw%d_" % index):
                for pin in bus(name):
                    _, _, x, _ = slice_pins[pin.replace("cw%d_" % index, "cw_")]
                    pins.append((pin, "south", layer, round(x0 + x, 4), die[0][1]))

    # dequeue port on the notch's horizontal edge, clock and reset on its
    # vertical edge, both beside the elbow
    # The router takes the notch for an obstruction, so a pin that touched
    # its edge broke end-of-line spacing there. The pins stop two M5 pitches
    # short of it.
    notch_y = die[3][1]
    dequeue = []
    for name in sorted(by_name):
        if name.startswith("dq_"):
            dequeue += bus(name)
    for name, x in zip(dequeue, track_positions("M5", half_x + 4.0, half_x + 4.0 + 0.4 * len(dequeue),
                                                len(dequeue))):
        pins.append((name, "notch", "M5", x, round(notch_y - NOTCH_INSET - PIN_DEPTH / 2, 4)))
    for name, y in zip(["clk", "rst_n"], track_positions("M4", notch_y + 4.0, notch_y + 8.0, 2)):
        pins.append((name, "notch", "M4", round(half_x - NOTCH_INSET - PIN_DEPTH / 2, 4), y))

    # register access and test, north edge
    north = ["apb_clk", "apb_rst_n"]
    for name in sorted(by_name):
        if name.startswith("apb_") and name not in north:
            north += bus(name)
    north += ["scan_en"] + bus("scan_in") + bus("scan_out")
    for name, x in zip(north, track_positions("M5", core[0][0] + 10.0, half_x - 10.0, len(north))):
        pins.append((name, "north", "M5", x, die[4][1]))
    return pins


# =============================================================================
#  Output
# =============================================================================


def flatten(area):
    return [value for point in pairs(area) for value in point]


def pairs(area):
    if isinstance(area[0], (list, tuple)):
        return list(area)
    return [(area[0], area[1]), (area[2], area[3])]


def tcl_name(name):
    return "{%s}" % name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--lef", nargs="+", default=None)
    parser.add_argument("--block-plans", nargs="*", default=[])
    args = parser.parse_args()

    settings = LEVELS[args.level]
    lefs = args.lef or glob.glob(os.path.join(os.environ["PLATFORM_DIR"], "lef", "*.lef"))
    lefs += os.environ.get("BLOCK_LEFS", "").split()
    sizes = read_lef_sizes(lefs)
    ports, instances = read_netlist(args.netlist, args.level)

    missing = sorted({master for master, _ in instances if master not in sizes})
    if missing:
        sys.exit("floorplan: no LEF size for %s" % ", ".join(missing))
    macros = [(master, name) for master, name in instances if master.startswith("fake")]
    blocks = [(master, name) for master, name in instances if master.startswith("aqm_")]
    macro_area = sum(sizes[m][0] * sizes[m][1] for m, _ in macros)
    cell_area = sum(sizes[m][0] * sizes[m][1] for m, _ in instances) - macro_area
    channels = []
    regions = []
    blockages = []

    if args.level == "aqm_top":
        # The top counts the synthesised area of its partitions, not their
        # outlines.
        plans = {}
        for entry in args.block_plans:
            master, path = entry.split("=")
            plans[master] = json.load(open(path))
        block_area = sum(plans[m]["cell_area"] + plans[m]["macro_area"] for m, _ in blocks)
        cell_area -= sum(sizes[m][0] * sizes[m][1] for m, _ in blocks)
        macro_area += block_area
        die, core = size_top_die(settings, cell_area + macro_area, sizes["aqm_slice"][0])
        placed, channel = place_top_blocks(settings, die, instances, sizes)
        unit_areas = {}
        for master, name in instances:
            if "." in name and master in sizes:
                unit = name.split(".")[0]
                unit_areas[unit] = unit_areas.get(unit, 0.0) + sizes[master][0] * sizes[master][1]
        regions = top_regions(settings, die, core, placed, sizes, unit_areas)
        blockages = top_blockages(settings, die, core, placed, sizes)
        check_admit_band(settings, die, placed, plans["aqm_admit"])
        pins = top_pins(settings, die, core, ports, placed, plans["aqm_slice"])
        core_area = polygon_area(core)
    else:
        die, core = size_die(settings)
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        if args.level == "aqm_slice":
            placed, channel, channels = place_slice_macros(settings, core, macros, sizes)
            pins = slice_pins(settings, die, core, ports, placed)
        else:
            placed, channel, channels = place_admit_macros(settings, core, macros, sizes)
            pins = admit_pins(settings, die, core, ports, placed)

    port_names = {bit_name(n, b) for n, _, b in ports}
    placed_names = [p[0] for p in pins]
    unplaced = sorted(port_names - set(placed_names))
    unknown = sorted(set(placed_names) - port_names)
    if unplaced or unknown or len(placed_names) != len(set(placed_names)):
        sys.exit("floorplan: pin plan and ports differ: unplaced %s, unknown %s" % (unplaced[:8], unknown[:8]))

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "plan.tcl"), "w") as out:
        out.write("set plan_die_area {%s}\n" % " ".join("%.3f" % v for v in flatten(die)))
        out.write("set plan_core_area {%s}\n" % " ".join("%.3f" % v for v in flatten(core)))
        out.write("set plan_routing_layers %s-%s\n" % settings["routing_layers"])
        out.write("set plan_macro_halo {%s %s}\n" % settings["macro_halo"])
        out.write("set plan_supply_pin_layer %s\n" % settings["supply_pin_layer"])
        out.write("set plan_grid %s\n" % ("pdn_top.tcl" if args.level == "aqm_top" else "pdn.tcl"))
        out.write("set plan_place_density %s\n" % settings["place_density"])
        out.write("set plan_max_fanout %s\n" % settings["max_fanout"])
        out.write("set plan_setup_margin %s\n" % settings["setup_margin"])
        if "routability_driven" in settings:
            out.write("set plan_routability_driven %d\n" % settings["routability_driven"])
        if "keep_place_buffers" in settings:
            out.write("set plan_keep_place_buffers %d\n" % settings["keep_place_buffers"])
        out.write("set plan_channels {\n")
        for region in channels:
            out.write("  {%.3f %.3f %.3f %.3f}\n" % region)
        out.write("}\n")
        out.write("set plan_blockages {\n")
        for box in blockages:
            out.write("  {%.3f %.3f %.3f %.3f}\n" % box)
        out.write("}\n")
        out.write("set plan_regions {\n")
        for name, units, box in regions:
            out.write("  {%s {%s} %.3f %.3f %.3f %.3f}\n" % ((name, units) + tuple(box)))
        out.write("}\n")
        out.write("set plan_straps {\n")
        for strap in settings["straps"]:
            out.write("  {%(layer)s %(width)s %(spacing)s %(pitch)s %(offset)s}\n" % strap)
        out.write("}\n")
    with open(os.path.join(args.out, "macros.tcl"), "w") as out:
        # The top lets the placer move each block onto the tracks, because its
        # blocks' pins stood between tracks at the planned places and the
        # router found no way into 4,297 of them.
        exact = "" if args.level == "aqm_top" else " -exact"
        for macro in placed:
            out.write("place_macro -macro_name %s -location {%.3f %.3f} -orientation %s%s\n"
                      % (tcl_name(macro["name"]), macro["x"], macro["y"], macro["orient"], exact))
    with open(os.path.join(args.out, "pins.tcl"), "w") as out:
        # Snapping moves a pin to the bounding box, which misses the notch, so
        # notch pins are placed by their centres inside its edges.
        for name, side, layer, x, y in pins:
            if side == "notch":
                size = (PIN_WIDTH, PIN_DEPTH) if layer == "M5" else (PIN_DEPTH, PIN_WIDTH)
                out.write("place_pin -pin_name %s -layer %s -location {%.4f %.4f} -pin_size {%.3f %.3f}\n"
                          % ((tcl_name(name), layer, x, y) + size))
            else:
                out.write("place_pin -pin_name %s -layer %s -location {%.4f %.4f} -force_to_die_boundary\n"
                          % (tcl_name(name), layer, x, y))
    plan = {
        "level": args.level, "die": die, "core": core, "cell_area": round(cell_area, 2),
        "macro_area": round(macro_area, 2), "settings": settings, "channel": round(channel, 3),
        "macros": placed, "channels": channels, "regions": regions, "core_area": round(core_area, 2),
        "pins": {name: side for name, side, _, _, _ in pins},
        "pin_places": {name: (side, layer, x, y) for name, side, layer, x, y in pins},
    }
    with open(os.path.join(args.out, "plan.json"), "w") as out:
        json.dump(plan, out, indent=1)
    utilization = (cell_area + macro_area) / core_area
    box = [max(v[0] for v in pairs(die)), max(v[1] for v in pairs(die))]
    print("floorplan: %s die %.2f x %.2f um, core area %.0f um2, %d macros, %d pins, utilization %.3f"
          % (args.level, box[0], box[1], core_area, len(placed), len(pins), utilization))


if __name__ == "__main__":
    main()
