#!/usr/bin/env python3
"""Zero pulse limits for every cell path of an SDF file."""

import argparse
import re
import sys

# A path entry as write_sdf gives it, with or without an edge on its input
IOPATH = re.compile(r"\(IOPATH\s+(\(\s*(?:posedge|negedge)\s+(\S+?)\s*\)|\S+)\s+(\S+)\s")
CELL = re.compile(r"^\s*\(CELL\b")


def fail(message):
    print(f"sdf_pulse_limits: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sdf")
    parser.add_argument("out")
    args = parser.parse_args()

    cells = 0
    limits = 0
    depth = 0
    absolute = None
    seen = set()
    pending = []
    try:
        source = open(args.sdf)
    except OSError as error:
        fail(f"cannot read {args.sdf}: {error}")
    with source, open(args.out, "w") as out:
        for line in source:
            out.write(line)
            if CELL.match(line):
                cells += 1
                seen = set()
            found = IOPATH.search(line)
            if found:
                source_pin = found.group(2) or found.group(1)
                if (source_pin, found.group(3)) not in seen:
                    seen.add((source_pin, found.group(3)))
                    pending.append((source_pin, found.group(3)))
            depth += line.count("(") - line.count(")")
            if line.lstrip().startswith("(ABSOLUTE"):
                absolute = depth
            elif absolute is not None and depth < absolute:
                absolute = None

            # Add the limits where the path entry, and any COND around it, has closed
            if pending and depth == absolute:
                indent = " " * depth
                for source_pin, output in pending:
                    out.write(f"{indent}(PATHPULSE {source_pin} {output} (0) (0))\n")
                limits += len(pending)
                pending = []
        if pending or depth != 0:
            fail(f"{args.sdf} ends inside an entry, {depth} parentheses open")
    if cells == 0:
        fail(f"no CELL entry in {args.sdf}")
    if limits == 0:
        fail(f"no IOPATH entry in {args.sdf}")
    print(f"sdf_pulse_limits: {limits} paths of {cells} cells given zero pulse limits, written to {args.out}")


if __name__ == "__main__":
    main()
