#!/usr/bin/env python3
# =============================================================================
#  fourstate.py  --  verdict of a four-state reset simulation
# =============================================================================

import argparse
import os
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("name", help="level and kind, as the report names them")
    parser.add_argument("--log", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--expect-failure", action="store_true")
    args = parser.parse_args()

    log = open(args.log).read() if os.path.exists(args.log) else ""
    watches = re.findall(r"^watch (.+?): (\d+) cycles judged, (\d+) unknown$", log, re.M)
    finished = re.search(r"^fourstate finished at cycle (\d+)", log, re.M)

    lines = []
    for output, judged, unknown in watches:
        if int(unknown) > 0:
            first = re.search(r"^unknown %s = \S+ at (\S+ ns)" % re.escape(output), log, re.M)
            lines.append("FAIL fourstate %s %s: %s of %s cycles unknown, first at %s" %
                         (args.name, output, unknown, judged, first.group(1) if first else "?"))
        elif int(judged) == 0:
            lines.append("FAIL fourstate %s %s: never judged" % (args.name, output))
        else:
            lines.append("PASS fourstate %s %s: %s cycles judged, 0 unknown" % (args.name, output, judged))
    if not watches:
        lines.append("FAIL fourstate %s: no output was judged (see %s)" % (args.name, args.log))
    errors = re.search(r"^simulator exit (\d+)", log, re.M)
    if errors:
        lines.append("FAIL fourstate %s: the simulator ended with exit %s (see %s)" %
                     (args.name, errors.group(1), args.log))
    if not finished:
        lines.append("FAIL fourstate %s: the simulation did not finish (see %s)" % (args.name, args.log))

    failed = sum(line.startswith("FAIL") for line in lines)
    if args.expect_failure:
        # The input is broken on purpose, so the check passes only if the
        # simulation ran to its end and saw an unknown output.
        seen = any(int(unknown) > 0 for _, _, unknown in watches)
        verdict = "PASS" if seen and finished and not errors else "FAIL"
        lines = ["%s expected failure, fourstate %s: %d of %d checks failed" %
                 (verdict, args.name, failed, len(lines))] + ["  " + line for line in lines]
    else:
        verdict = "FAIL" if failed else "PASS"
        lines.append("%s fourstate %s: %d outputs, %d failed, %s cycles" %
                     (verdict, args.name, len(watches), failed, finished.group(1) if finished else "?"))
    open(args.report, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if verdict == "FAIL" else 0


if __name__ == "__main__":
    sys.exit(main())
