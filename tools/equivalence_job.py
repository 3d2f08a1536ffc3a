#!/usr/bin/env python3
# ==============================================================================
# equivalence_job.py
# Inputs and job file of one equivalence check
# ==============================================================================

import argparse
import os
import re
import shutil
import string
import sys


# Register by register first. The kit's flops store the complement of D by
# their Liberty, so a paired register may hold the complement of its partner.
# The settled job frees the registers and is run only where pairing gives no
# answer.
JOBS = {
    "paired": "registers: paired\npolarity: either\ncontrols: plain",
    "settled": "mode: settled",
}


def remove_ports(text, top, names):
    """Turns the named outputs of the netlist's top into plain wires."""
    for name in names:
        pattern = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)" + re.escape(name) + r"\s*;", re.M)
        text, count = pattern.subn(r"\1wire\2" + name + ";", text, count=1)
        if count != 1:
            sys.exit(f"equivalence_job: no output {name} in the netlist")
        header = re.compile(r"(module\s+" + re.escape(top) + r"\s*\()([^;]*?)(\);)", re.S)
        match = header.search(text)
        ports = [port.strip() for port in match.group(2).split(",")]
        kept = [port for port in ports if port != name]
        if len(kept) == len(ports):
            sys.exit(f"equivalence_job: {name} is not in the netlist's port list")
        text = text[:match.start(2)] + ", ".join(kept) + text[match.end(2):]
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--template", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", required=True)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--clocks", required=True)
    parser.add_argument("--libs", required=True)
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[])
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, default=3600)
    args = parser.parse_args()

    # Inputs one folder below the job, on real paths
    folder = os.path.realpath(args.folder)
    inputs = os.path.join(folder, "in")
    with open(args.netlist) as source:
        netlist = source.read()
    with open(os.path.join(inputs, "net.v"), "w") as target:
        target.write(remove_ports(netlist, args.top, args.remove_port))
    shutil.copytree(os.path.realpath(args.stages), os.path.join(inputs, "stages"))

    # Job file
    clocks = args.clocks.split()
    constants = dict(pair.split("=") for pair in args.constant)
    fields = {
        "top": args.top,
        "libs": ", ".join(f"'{os.path.realpath(lib)}'" for lib in args.libs.split()),
        "clocks": ", ".join(f"'{clock}'" for clock in clocks),
        "constants": ", ".join(f"{name}: {value}" for name, value in constants.items()),
        # Glitches and crossings between clocks are left to the timer and the
        # crossing check, since the checker's pulse rule refuses several clocks.
        "clock_rule": "control_rule: off" if len(clocks) > 1 else "",
        "threads": args.threads,
        "wall": args.wall,
    }
    with open(args.template) as source:
        template = string.Template(source.read())
    for name, registers in JOBS.items():
        job = template.substitute(fields, name=name, registers=registers)
        with open(os.path.join(folder, f"{name}.yaml"), "w") as target:
            target.write(job)


if __name__ == "__main__":
    main()
