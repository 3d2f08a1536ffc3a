#!/usr/bin/env python3
# =============================================================================
#  signoff_inputs.py  --  built files that the sign-off configurations read
# =============================================================================
#
# make signoff builds exactly these files, level by level, before the whole
# runs, so that a file named in a configuration and not made by the layout
# step stops make rather than showing up as a missing file in a report.
#
#   signoff_inputs.py [--level LEVEL] [--out DIR] signoff/LEVEL.toml ...
#
# With --level only the files in that level's build folder are printed, from
# every configuration given. --out prints them under DIR instead of build/.

import argparse
import os
import sys
import tomllib

BUILD = "build"


def read_configuration(path, seen):
    if path in seen:
        sys.exit(f"signoff_inputs: {path} is included twice")
    seen.add(path)
    try:
        with open(path, "rb") as handle:
            data = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        sys.exit(f"signoff_inputs: {path}: {error}")
    parts = [data]
    include = data.get("include", [])
    for name in [include] if isinstance(include, str) else include:
        parts.extend(read_configuration(name, seen))
    return parts


def named_files(path):
    parts = read_configuration(path, set())
    variables = {}
    for part in parts:
        variables.update(part.get("vars", {}))
    files = []
    for part in parts:
        files.extend(part.get("files", {}).values())
        for macro in part.get("macro", []):
            files.extend(macro[key] for key in ("lef", "gds") if key in macro)
            lib = macro.get("lib", {})
            files.extend(lib.values() if isinstance(lib, dict) else [lib])
    for name, text in variables.items():
        files = [item.replace(f"${name}", str(text)) for item in files]
    unresolved = [item for item in files if "$" in item or "*" in item]
    if unresolved:
        sys.exit(f"signoff_inputs: {path}: cannot resolve {', '.join(unresolved)}")
    return [os.path.normpath(item) for item in files if os.path.normpath(item).startswith(BUILD + os.sep)]


def main():
    parser = argparse.ArgumentParser(description="built files that sign-off configurations read")
    parser.add_argument("configurations", nargs="+")
    parser.add_argument("--level", help="only files in this level's build folder")
    parser.add_argument("--out", help="print the files under this folder instead of build/")
    args = parser.parse_args()

    files = []
    for path in args.configurations:
        named = named_files(path)
        if not named:
            sys.exit(f"signoff_inputs: {path} names no file under {BUILD}/")
        files.extend(named)

    if args.level:
        files = [item for item in files if item.split(os.sep)[1] == args.level]
        if not files:
            sys.exit(f"signoff_inputs: no configuration names a file of {args.level}")
    if args.out:
        files = [os.path.join(args.out, os.path.relpath(item, BUILD)) for item in files]
    print(" ".join(dict.fromkeys(files)))


if __name__ == "__main__":
    main()
