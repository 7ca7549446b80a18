#!/usr/bin/env python3
"""Clock stage tables against the phase bound."""

import argparse
import csv
import math
import pathlib
import re
import sys

HEADER = ["path", "index", "kind", "pin", "cell", "polarity", "slew_in_ps", "delay_rise_ps", "delay_fall_ps",
          "shift_ps", "high_ps", "low_ps", "judged"]
NUMBERS = ["slew_in_ps", "delay_rise_ps", "delay_fall_ps", "shift_ps", "high_ps", "low_ps"]
KINDS = {"port", "portbuf", "mux", "core", "trunk", "pair", "tap", "gate", "tree", "macrobuf", "sink"}
ABOVE_CORE = {"port", "portbuf", "mux"}
TAP_PATHS = ("trunk", "high", "low", "worst")
PATH = re.compile(r"^(root|(trunk|high|low|worst):(\S+))$")
PERIOD_TOLERANCE_PS = 0.02


class InputError(Exception):
    pass


def read_table(path):
    """Return the rows of one stage table, each with its line number."""
    if not path.is_file():
        raise InputError(f"{path} is missing")
    with path.open(newline="") as handle:
        lines = list(csv.reader(handle))
    if not lines:
        raise InputError(f"{path} is empty")
    if lines[0] != HEADER:
        raise InputError(f"{path}:1: header is {','.join(lines[0])}, wanted {','.join(HEADER)}")
    rows = []
    for number, fields in enumerate(lines[1:], 2):
        if len(fields) != len(HEADER):
            raise InputError(f"{path}:{number}: unparsed line of {len(fields)} fields: {','.join(fields)}")
        row = dict(zip(HEADER, fields))
        row["line"] = number
        try:
            row["index"] = int(row["index"])
            for name in NUMBERS:
                row[name] = float(row[name])
                if not math.isfinite(row[name]):
                    raise ValueError(name)
        except ValueError:
            raise InputError(f"{path}:{number}: unparsed line, a number does not read: {','.join(fields)}")
        if not PATH.match(row["path"]) or row["kind"] not in KINDS or not row["pin"] or not row["cell"] \
                or row["polarity"] not in ("same", "inverted") or row["judged"] not in ("yes", "no"):
            raise InputError(f"{path}:{number}: unparsed line: {','.join(fields)}")
        rows.append(row)
    if not rows:
        raise InputError(f"{path} holds a header and no stage")
    return rows


def check_table(path, rows, taps_wanted, bound):
    """Return the problems of one table, its lowest phases and the taps that it covers."""
    problems = []
    paths = {}
    for row in rows:
        paths.setdefault(row["path"], []).append(row)

    # Check the paths and their order
    if "root" not in paths:
        problems.append(f"{path}: no root path")
    elif paths["root"][-1]["kind"] != "core":
        problems.append(f"{path}: the root path ends at {paths['root'][-1]['pin']}, not at core_clk")
    taps = {}
    for name, stages in paths.items():
        if [stage["index"] for stage in stages] != list(range(len(stages))):
            problems.append(f"{path}:{stages[0]['line']}: path {name} is not numbered 0 to {len(stages) - 1}")
        match = PATH.match(name)
        if match.group(2):
            taps.setdefault(match.group(3), set()).add(match.group(2))
    for tap, kinds in sorted(taps.items()):
        missing = [kind for kind in TAP_PATHS if kind not in kinds]
        if missing:
            problems.append(f"{path}: tap {tap} has no {', '.join(missing)} path")
        trunk = paths.get(f"trunk:{tap}", [])
        if trunk and (trunk[-1]["kind"] != "tap" or not trunk[-1]["pin"].startswith(f"{tap}/")):
            problems.append(f"{path}: path trunk:{tap} does not end at its tap")
        for kind in ("high", "low"):
            stages = paths.get(f"{kind}:{tap}", [])
            if stages and stages[-1]["kind"] != "sink":
                problems.append(f"{path}: path {kind}:{tap} does not end at a sink")
    if len(taps) != taps_wanted:
        problems.append(f"{path}: {len(taps)} taps, wanted {taps_wanted}")

    # Check the judged column and the period
    period = rows[0]["high_ps"] + rows[0]["low_ps"]
    for row in rows:
        wanted = "yes" if row["polarity"] == "same" and row["kind"] not in ABOVE_CORE else "no"
        if row["judged"] != wanted:
            problems.append(f"{path}:{row['line']}: {row['pin']} ({row['kind']}, {row['polarity']}) is judged "
                            f"{row['judged']}, wanted {wanted}")
        if abs(row["high_ps"] + row["low_ps"] - period) > PERIOD_TOLERANCE_PS:
            problems.append(f"{path}:{row['line']}: high and low phase of {row['pin']} add up to "
                            f"{row['high_ps'] + row['low_ps']:.2f} ps, not {period:.2f} ps")

    # Judge the phases of every judged pin
    worst_high = (float("inf"), "")
    worst_low = (float("inf"), "")
    short = {}
    for row in rows:
        if row["judged"] != "yes":
            continue
        worst_high = min(worst_high, (row["high_ps"], row["pin"]))
        worst_low = min(worst_low, (row["low_ps"], row["pin"]))
        for phase in ("high", "low"):
            if row[f"{phase}_ps"] < bound:
                short[(row["pin"], phase)] = row[f"{phase}_ps"]
    for (pin, phase), value in sorted(short.items(), key=lambda item: item[1])[:10]:
        problems.append(f"{path}: {pin} has {value:.2f} ps of {phase} phase, under {bound:g} ps")
    if len(short) > 10:
        problems.append(f"{path}: and {len(short) - 10} more phases under {bound:g} ps")
    return problems, worst_high, worst_low, set(taps), len({row["pin"] for row in rows if row["judged"] == "yes"})


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, type=pathlib.Path, help="folder of MODE_CORNER.csv")
    parser.add_argument("--modes", nargs="+", default=["hi", "lo"])
    parser.add_argument("--corners", nargs="+", default=["slow", "typical", "fast"])
    parser.add_argument("--taps", type=int, default=16)
    parser.add_argument("--bound", type=float, default=350.0, help="shortest phase allowed, in ps")
    args = parser.parse_args()

    problems = []
    worst = (float("inf"), "", "", "")
    covered = {}
    for mode in args.modes:
        for corner in args.corners:
            path = args.dir / f"{mode}_{corner}.csv"
            print(f"stage_check: reading {path}")
            try:
                rows = read_table(path)
            except InputError as fault:
                problems.append(str(fault))
                continue
            found, worst_high, worst_low, taps, judged = check_table(path, rows, args.taps, args.bound)
            problems.extend(found)
            covered[path] = taps
            print(f"stage_check: {mode} {corner}: {judged} judged pins, lowest high {worst_high[0]:.2f} ps at "
                  f"{worst_high[1]}, lowest low {worst_low[0]:.2f} ps at {worst_low[1]}")
            worst = min(worst, (worst_high[0], worst_high[1], "high", f"{mode} {corner}"),
                        (worst_low[0], worst_low[1], "low", f"{mode} {corner}"))

    # Every table must cover the taps that any other one names
    every_tap = set().union(*covered.values()) if covered else set()
    for path, taps in covered.items():
        for tap in sorted(every_tap - taps):
            problems.append(f"{path}: tap {tap} is missing")

    for problem in problems:
        print(f"stage_check: {problem}")
    value, pin, phase, run = worst
    figure = "no judged pin read"
    if pin:
        figure = f"worst {phase} phase {value:.2f} ps at {pin} ({run}), margin {value - args.bound:+.2f} ps to {args.bound:g} ps"
    if problems:
        print(f"stage_check: FAIL, {len(problems)} problems, {figure}")
        return 1
    print(f"stage_check: PASS, {figure}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
