#!/usr/bin/env python3
"""Clock cell delays from the platform's Liberty files."""

import argparse
import gzip
import os
import re
import sys

import numpy as np

LIBRARIES = (("INVBUF", "220122"), ("SIMPLE", "211120"), ("SEQ", "220123"))
CELLS = re.compile(r"^(BUFx(4|6f|8|12f|16f|24)|INVx(4|6|8|11|13)|NAND2x(1|1p5|2)|NOR2x(1|1p5|2)|ICGx(2|4|4DC|8DC))_ASAP7")
FLAVORS = {"SLVT": "SL", "LVT": "L", "RVT": "R"}


class InputError(Exception):
    pass


def read_text(path):
    if not os.path.isfile(path):
        raise InputError(f"Liberty file {path} is missing")
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as stream:
        return stream.read()


def block_after(text, start):
    """Return the text of the braced block that opens just before start."""
    depth = 1
    index = start
    while depth:
        if index >= len(text):
            raise InputError("unbalanced braces")
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
        index += 1
    return text[start:index - 1]


def lookup(timing, name, slew, load):
    match = re.search(name + r'\s*\(\s*\w+\s*\)\s*\{\s*index_1\s*\("([^"]+)"\);\s*index_2\s*\("([^"]+)"\);'
                      r'\s*values\s*\(([^;]+)\);', timing)
    if not match:
        raise InputError(f"no {name} table")
    slews = np.array([float(value) for value in match.group(1).split(",")])
    loads = np.array([float(value) for value in match.group(2).split(",")])
    rows = [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]+)"', match.group(3))]
    by_slew = [np.interp(load, loads, row) for row in rows]
    return float(np.interp(slew, slews, by_slew))


def clock_arc(cell):
    """Return the timing block from the clock or data input to the output."""
    related = "CLK" if "ICG" in cell["name"] else "A"
    for match in re.finditer(r"timing\s*\(\s*\)\s*\{", cell["text"]):
        timing = block_after(cell["text"], match.end())
        pin = re.search(r'related_pin\s*:\s*"?(\w+)"?', timing)
        kind = re.search(r'timing_type\s*:\s*"?(\w+)"?', timing)
        if pin and pin.group(1) == related and (not kind or kind.group(1) in ("combinational", "rising_edge")):
            if "cell_rise" in timing and "cell_fall" in timing:
                return timing
    raise InputError(f"{cell['name']} has no arc from {related}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms/asap7/lib/NLDM"))
    parser.add_argument("--corner", default="SS", choices=("SS", "TT", "FF"))
    parser.add_argument("--slew", type=float, default=30.0, help="input slew, ps")
    parser.add_argument("--load", type=float, default=12.0, help="output load, fF")
    args = parser.parse_args()

    print(f"clock_cells: {args.corner}, input slew {args.slew} ps, load {args.load} fF", file=sys.stderr)
    print("cell,rise_ps,fall_ps,fall_minus_rise_ps,rise_slew_ps,fall_slew_ps")
    count = 0
    for flavor in FLAVORS:
        for library, version in LIBRARIES:
            suffix = "" if library == "SEQ" else ".gz"
            path = os.path.join(args.lib_dir, f"asap7sc7p5t_{library}_{flavor}_{args.corner}_nldm_{version}.lib{suffix}")
            text = read_text(path)
            for match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
                if not CELLS.match(match.group(1)):
                    continue
                cell = {"name": match.group(1), "text": block_after(text, match.end())}
                timing = clock_arc(cell)
                rise = lookup(timing, "cell_rise", args.slew, args.load)
                fall = lookup(timing, "cell_fall", args.slew, args.load)
                print(f"{cell['name']},{rise:.1f},{fall:.1f},{fall - rise:.1f},"
                      f"{lookup(timing, 'rise_transition', args.slew, args.load):.1f},"
                      f"{lookup(timing, 'fall_transition', args.slew, args.load):.1f}")
                count += 1
    if count == 0:
        raise InputError("no clock cell found")
    print(f"clock_cells: {count} cells", file=sys.stderr)


if __name__ == "__main__":
    try:
        main()
    except InputError as error:
        sys.exit(f"clock_cells: {error}")
