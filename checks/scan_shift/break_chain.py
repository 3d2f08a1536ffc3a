#!/usr/bin/env python3
# =============================================================================
#  break_chain.py  --  netlist copy with two scan inputs swapped
# =============================================================================

import argparse
import json
import re
import sys


def verilog_name(name):
    return name if re.match(r"^[A-Za-z_][A-Za-z0-9_$]*$", name) else "\\" + name + " "


def scan_input(text, name):
    match = re.search(r"(?m)^\s*SDFH\w+\s+" + re.escape(verilog_name(name)) + r"\s*\(", text)
    if match is None:
        sys.exit("break_chain: no flop %s" % name)
    end = text.index(");", match.end())
    pin = re.compile(r"\.SI\(([^()]*)\)").search(text, match.end(), end)
    if pin is None:
        sys.exit("break_chain: %s has no scan input" % name)
    return pin.start(1), pin.end(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("plan")
    parser.add_argument("out")
    args = parser.parse_args()

    # Flops a third and two thirds along the first chain swap scan inputs.
    # The chain then skips the flops between them, which close into a loop.
    flops = [flop.replace("\\", "") for flop in json.load(open(args.plan))[0]["flops"]]
    first = flops[len(flops) // 3]
    second = flops[2 * len(flops) // 3]

    text = open(args.netlist).read()
    spans = sorted([scan_input(text, first), scan_input(text, second)])
    nets = [text[start:end] for start, end in spans]
    (start_a, end_a), (start_b, end_b) = spans
    text = text[:start_a] + nets[1] + text[end_a:start_b] + nets[0] + text[end_b:]
    open(args.out, "w").write(text)
    print("break_chain: scan inputs of %s and %s swapped (%s, %s)" % (first, second, nets[0].strip(),
                                                                   nets[1].strip()))


if __name__ == "__main__":
    main()
