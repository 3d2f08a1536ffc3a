#!/usr/bin/env python3
# =============================================================================
#  kit_cells.py  --  kit cell models for every threshold voltage
# =============================================================================

import argparse
import glob
import os
import re

# The kit ships its behavioural models for RVT only. The LVT and SLVT cells
# have the same function, so their models are the RVT text under the other
# suffix. The primitives are repeated in several of the kit's files and are
# written once.
SUFFIXES = ("R", "L", "SL")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("platform")
    parser.add_argument("out")
    args = parser.parse_args()

    primitives = {}
    modules = {}
    for path in sorted(glob.glob(os.path.join(args.platform, "verilog", "stdcell", "*.v"))):
        text = open(path).read()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.M | re.S):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^module\s+(\w+).*?^endmodule", text, re.M | re.S):
            modules.setdefault(match.group(1), match.group(0))
    if not modules:
        raise SystemExit("kit_cells: no cell models under %s" % args.platform)

    with open(args.out, "w") as out:
        out.write("`timescale 1ns/1ps\n\n")
        for text in primitives.values():
            out.write(text + "\n\n")
        for suffix in SUFFIXES:
            for text in modules.values():
                out.write(text.replace("_ASAP7_75t_R", "_ASAP7_75t_" + suffix) + "\n\n")
    print("kit_cells: %d cells in %d threshold voltages" % (len(modules), len(SUFFIXES)))


if __name__ == "__main__":
    main()
