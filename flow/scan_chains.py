#!/usr/bin/env python3
# =============================================================================
#  scan_chains.py  --  scan chain order by location
# =============================================================================

import argparse
import glob
import json
import os
import re
import sys

BAND_HEIGHT = 2.7

# =============================================================================
#  Chain settings
# =============================================================================

# Each chain takes one clock domain, named by its clock port, and a share of
# that domain's flops when the domain has several chains.
CHAINS = {
    "aqm_slice": [("clk", "scan_in", "scan_out")],
    "aqm_admit": [("clk", "scan_in[0]", "scan_out[0]"), ("clk", "scan_in[1]", "scan_out[1]")],
    "aqm_top": [("clk", "scan_in[6]", "scan_out[6]"), ("apb_clk", "scan_in[7]", "scan_out[7]")],
}

# First stages of the two-stage synchronisers, by instance name.
FIRST_STAGE = re.compile(r"first_stage")

# =============================================================================
#  DEF and LEF reading
# =============================================================================


def read_outputs(lef_paths):
    outputs = {}
    for path in lef_paths:
        master = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin and words[1] == "OUTPUT":
                    outputs.setdefault(master, set()).add(pin)
    return outputs


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry, re.S)
        if match:
            name, master, x, y = match.groups()
            components[name] = (master, int(x) / units, int(y) / units)
    ports = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for entry in section.split(";\n"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+).*?DIRECTION\s+(\w+)", entry, re.S)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if match:
            ports[match.group(1)] = (match.group(2), match.group(3),
                                     int(place.group(2)) / units if place else None,
                                     int(place.group(1)) / units if place else None)
    nets = {}
    pin_net = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    for entry in section.split(";\n"):
        match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        net = match.group(1)
        members = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2))
        nets[net] = members
        for inst, pin in members:
            pin_net[(inst, pin)] = net
    return components, ports, nets, pin_net


# =============================================================================
#  Clock domains
# =============================================================================


def clock_root(flop, components, ports, nets, pin_net, outputs):
    net = pin_net.get((flop, "CLK"))
    for _ in range(32):
        if net is None:
            return None
        driver = None
        for inst, pin in nets[net]:
            if inst == "PIN":
                if ports.get(pin, (None, "", None, None))[1] == "INPUT":
                    return pin
            elif pin in outputs.get(components[inst][0], ()):
                driver = (inst, pin)
        if driver is None:
            return None
        master = components[driver[0]][0]
        if master.startswith("ICG"):
            net = pin_net.get((driver[0], "CLK"))
        elif re.match(r"(BUF|INV|HB)", master):
            net = pin_net.get((driver[0], "A"))
        else:
            return "net:" + net
    return None


def second_stage(flop, scan_flops, components, nets, pin_net, outputs):
    net = pin_net.get((flop, "QN"))
    for _ in range(8):
        if net is None:
            return None
        loads = [(inst, pin) for inst, pin in nets[net]
                 if inst != "PIN" and inst != flop and pin not in outputs.get(components[inst][0], ())]
        for inst, pin in loads:
            if inst in scan_flops and pin == "D":
                return inst
        inverters = [inst for inst, pin in loads if re.match(r"(BUF|INV)", components[inst][0])]
        if len(inverters) != 1:
            return None
        net = pin_net.get((inverters[0], "Y"))
    return None


# =============================================================================
#  Order by location
# =============================================================================


def centre(unit, components):
    _, x, y = components[unit[0]]
    return x, y


def serpentine(units, components, start):
    # Bands run from the edge nearer the scan input, and the first band from
    # its end nearer the input, so that the chain does not begin with a wire
    # across the die.
    start_x, start_y = start
    bands = {}
    for unit in units:
        x, y = centre(unit, components)
        bands.setdefault(int(y // BAND_HEIGHT), []).append(unit)
    heights = sorted(centre(unit, components)[1] for unit in units)
    widths = sorted(centre(unit, components)[0] for unit in units)
    downwards = start_y is not None and heights and start_y > heights[len(heights) // 2]
    westwards = start_x is not None and widths and start_x > widths[len(widths) // 2]
    order = []
    for index, band in enumerate(sorted(bands, reverse=downwards)):
        members = sorted(bands[band], key=lambda unit: centre(unit, components)[0],
                         reverse=(index % 2 == 1) != westwards)
        order += members
    return order


def split(units, count):
    total = sum(len(unit) for unit in units)
    chains = [[] for _ in range(count)]
    taken = 0
    for unit in units:
        index = min(count - 1, taken * count // total)
        chains[index].append(unit)
        taken += len(unit)
    return chains


def nearest(units, components, point):
    x, y = point
    if x is None or y is None:
        return None
    return min(units, key=lambda unit: abs(centre(unit, components)[0] - x) + abs(centre(unit, components)[1] - y))


def end_at_ports(units, components, first, last):
    # The functional paths from the scan input to the chain's first flop and
    # from its last flop to the scan output are timed against the port
    # budgets, so the units nearest each port take the two ends. The shift
    # path to and from them is timed only at the shift clock.
    head = nearest(units, components, first)
    rest = [unit for unit in units if unit is not head] if head is not None else list(units)
    tail = nearest(rest, components, last) if rest else None
    rest = [unit for unit in rest if unit is not tail] if tail is not None else rest
    return ([head] if head is not None else []) + rest + ([tail] if tail is not None else [])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(CHAINS))
    parser.add_argument("def_file")
    parser.add_argument("out")
    parser.add_argument("--lef", nargs="+", default=None)
    args = parser.parse_args()

    lefs = args.lef or glob.glob(os.path.join(os.environ["PLATFORM_DIR"], "lef", "*.lef"))
    outputs = read_outputs(lefs)
    components, ports, nets, pin_net = read_def(args.def_file)
    scan_flops = {name for name, (master, _, _) in components.items() if master.startswith("SDFH")}

    domains = {}
    for flop in sorted(scan_flops):
        domains.setdefault(clock_root(flop, components, ports, nets, pin_net, outputs), []).append(flop)
    wanted = {clock for clock, _, _ in CHAINS[args.level]}
    stray = {clock: len(flops) for clock, flops in domains.items() if clock not in wanted}
    if stray:
        sys.exit("scan_chains: flops outside the chained domains: %s" % stray)

    # A first stage travels with its second stage, so that the chain neither
    # ends on it nor feeds its output to any flop but that second stage.
    chains = []
    for clock in sorted(wanted):
        flops = set(domains.get(clock, []))
        units = []
        partners = set()
        for flop in sorted(flops):
            if FIRST_STAGE.search(flop.replace("\\", "")):
                partner = second_stage(flop, flops, components, nets, pin_net, outputs)
                if partner is None:
                    sys.exit("scan_chains: no second stage found behind %s" % flop)
                units.append([flop, partner])
                partners.add(partner)
        units += [[flop] for flop in sorted(flops - partners - {u[0] for u in units})]
        ports_of = [(scan_in, scan_out) for c, scan_in, scan_out in CHAINS[args.level] if c == clock]
        place = {name: (ports.get(name, (None,) * 4)[3], ports.get(name, (None,) * 4)[2])
                 for pair in ports_of for name in pair}
        order = serpentine(units, components, place[ports_of[0][0]])
        for (scan_in, scan_out), members in zip(ports_of, split(order, len(ports_of))):
            members = end_at_ports(members, components, place[scan_in], place[scan_out])
            flops = [flop for unit in members for flop in unit]
            chains.append({"clock": clock, "scan_in": scan_in, "scan_out": scan_out, "flops": flops})

    with open(args.out, "w") as out:
        out.write("set scan_chains {\n")
        for chain in chains:
            out.write("  {%s {%s} {%s} {\n" % (chain["clock"], chain["scan_in"], chain["scan_out"]))
            for flop in chain["flops"]:
                out.write("    {%s}\n" % flop)
            out.write("  }}\n")
        out.write("}\n")
    with open(os.path.splitext(args.out)[0] + ".json", "w") as out:
        json.dump(chains, out, indent=1)
    for chain in chains:
        print("scan_chains: %s chain %s to %s, %d flops" % (chain["clock"], chain["scan_in"], chain["scan_out"],
                                                            len(chain["flops"])))


if __name__ == "__main__":
    main()
