#!/usr/bin/env python3
# =============================================================================
#  unreset.py  --  copy of an RTL file with one register left unreset
# =============================================================================

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("register")
    parser.add_argument("out")
    args = parser.parse_args()

    lines = open(args.source).read().split("\n")
    assignment = re.compile(r"^\s*%s\s*<=\s*[^;]+;\s*$" % re.escape(args.register))
    reset_branch = re.compile(r"^\s*if\s*\(\s*!\s*\w*rst_n\s*\)\s*begin")

    # The first assignment of the register inside a reset branch goes.
    removed = None
    inside = False
    for index, line in enumerate(lines):
        if reset_branch.match(line):
            inside = True
        elif inside and re.match(r"^\s*end\b", line):
            inside = False
        elif inside and assignment.match(line):
            removed = index
            break
    if removed is None:
        sys.exit("unreset: no reset of %s in %s" % (args.register, args.source))

    print("unreset: %s line %d removed: %s" % (args.source, removed + 1, lines[removed].strip()))
    del lines[removed]
    open(args.out, "w").write("\n".join(lines))


if __name__ == "__main__":
    main()
