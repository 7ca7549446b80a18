#!/usr/bin/env python3
"""Pin table of a placed layout."""

import argparse
import csv
import re
import sys

EDGES = ("south", "north", "west", "east")
EDGE_AXIS = {"south": "x", "north": "x", "west": "y", "east": "y"}
BIT = re.compile(r"^(.*)\[(\d+)\]$")
GAP_PITCHES = 3.0


class LayoutError(Exception):
    pass


def read_pins(path):
    try:
        text = open(path).read()
    except OSError as fault:
        raise LayoutError(f"cannot read {path}: {fault}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;(.*?)^END PINS", text, re.M | re.S)
    if not (units and die and section):
        raise LayoutError(f"{path} has no units, die area or PINS section")
    scale = int(units.group(1))
    die_box = [int(value) / scale for value in die.groups()]

    # Split the section into one entry a pin
    entries = re.split(r"^\s*- ", section.group(2), flags=re.M)[1:]
    if len(entries) != int(section.group(1)):
        raise LayoutError(f"PINS declares {section.group(1)} pins and holds {len(entries)}")

    pins = []
    for entry in entries:
        name = entry.split()[0].replace("\\", "")
        if re.search(r"\+ USE (POWER|GROUND)", entry):
            continue
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        shape = re.search(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if not (direction and shape and place):
            raise LayoutError(f"pin {name} has no direction, shape or placement")
        if place.group(3) != "N":
            raise LayoutError(f"pin {name} has orientation {place.group(3)}, only N is read")
        origin_x, origin_y = (int(value) / scale for value in place.groups()[:2])
        lx, ly, ux, uy = (int(value) / scale for value in shape.groups()[1:])
        box = (origin_x + lx, origin_y + ly, origin_x + ux, origin_y + uy)
        pins.append({
            "name": name,
            "direction": direction.group(1).lower(),
            "layer": shape.group(1),
            "edge": edge_of(name, box, die_box),
            "x": (box[0] + box[2]) / 2,
            "y": (box[1] + box[3]) / 2,
        })
    return die_box, pins


def edge_of(name, box, die):
    touching = []
    if abs(box[1] - die[1]) < 1e-3:
        touching.append("south")
    if abs(box[3] - die[3]) < 1e-3:
        touching.append("north")
    if abs(box[0] - die[0]) < 1e-3:
        touching.append("west")
    if abs(box[2] - die[2]) < 1e-3:
        touching.append("east")
    if len(touching) != 1:
        raise LayoutError(f"pin {name} touches {len(touching)} edges of the die")
    return touching[0]


def split_name(name):
    match = BIT.match(name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None


def runs(pins, axis):
    """Group pins in edge order into runs of one port, or of two ports alternating."""
    parts = [split_name(pin["name"]) for pin in pins]

    # End a run at a gap of several pin pitches, such as between two lane pairs
    gaps = sorted(b[axis] - a[axis] for a, b in zip(pins, pins[1:]))
    widest = GAP_PITCHES * gaps[len(gaps) // 2] if gaps else 0.0

    def joined(j, k):
        return (pins[k]["layer"] == pins[j]["layer"]
                and all(pins[m + 1][axis] - pins[m][axis] <= widest for m in range(j, k)))

    groups = []
    i = 0
    while i < len(pins):
        base, index = parts[i]

        # Measure a plain run of consecutive bits
        plain = 1
        if index is not None and i + 1 < len(pins):
            next_base, next_index = parts[i + 1]
            step = (next_index - index) if next_base == base and next_index is not None else 0
            if step in (1, -1):
                while (i + plain < len(pins) and parts[i + plain][0] == base
                       and parts[i + plain][1] == index + plain * step
                       and joined(i, i + plain)):
                    plain += 1

        # Measure a run of two ports whose bits alternate
        paired = 0
        if index is not None and i + 1 < len(pins) and parts[i + 1][0] != base and parts[i + 1][1] == index:
            paired = 2
            while (i + paired + 1 < len(pins)
                   and parts[i + paired] == (base, parts[i + paired - 2][1] + 1)
                   and parts[i + paired + 1] == (parts[i + 1][0], parts[i + paired - 2][1] + 1)
                   and joined(i, i + paired + 1)):
                paired += 2

        if paired >= 4 and paired > plain:
            groups.append(("paired", pins[i:i + paired], parts[i:i + paired]))
            i += paired
        else:
            groups.append(("plain", pins[i:i + plain], parts[i:i + plain]))
            i += plain
    return groups


def label(kind, parts):
    base, first = parts[0]
    if kind == "paired":
        other = parts[1][0]
        last = parts[-1][1]
        return f"``{base}[k]`` then ``{other}[k]``, k = {first} to {last}"
    if first is None:
        return f"``{base}``"
    if len(parts) == 1:
        return f"``{base}[{first}]``"
    return f"``{base}[{first}:{parts[-1][1]}]``"


def write_csv(path, pins):
    with open(path, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["pin", "direction", "edge", "layer", "x_um", "y_um"])
        for pin in pins:
            writer.writerow([pin["name"], pin["direction"], pin["edge"], pin["layer"],
                             f"{pin['x']:.3f}", f"{pin['y']:.3f}"])


def write_rst(path, source, pins):
    lines = [f".. Pin tables written by scripts/pin_table.py from {source}", ""]
    for edge in EDGES:
        on_edge = [pin for pin in pins if pin["edge"] == edge]
        if not on_edge:
            continue
        axis = EDGE_AXIS[edge]
        order = "west to east" if axis == "x" else "south to north"
        lines += [f".. list-table:: {edge.capitalize()} edge, {order}",
                  "   :header-rows: 1",
                  "   :widths: 52 10 10 14 14",
                  "",
                  "   * - Pins",
                  "     - Count",
                  "     - Layer",
                  f"     - First {axis} (um)",
                  f"     - Last {axis} (um)"]
        for kind, group, parts in runs(on_edge, axis):
            lines += [f"   * - {label(kind, parts)}",
                      f"     - {len(group)}",
                      f"     - {group[0]['layer']}",
                      f"     - {group[0][axis]:.3f}",
                      f"     - {group[-1][axis]:.3f}" if len(group) > 1 else "     -"]
        lines.append("")
    with open(path, "w") as stream:
        stream.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--csv")
    parser.add_argument("--rst")
    args = parser.parse_args()
    if not (args.csv or args.rst):
        parser.error("name --csv, --rst or both")

    try:
        die, pins = read_pins(args.layout)
    except LayoutError as fault:
        print(f"pin_table: FAIL, {fault}")
        return 1
    if not pins:
        print(f"pin_table: FAIL, {args.layout} has no signal pins")
        return 1

    # Order every edge along its axis
    pins.sort(key=lambda pin: (EDGES.index(pin["edge"]), pin[EDGE_AXIS[pin["edge"]]]))
    for edge in EDGES:
        count = sum(1 for pin in pins if pin["edge"] == edge)
        print(f"pin_table: {edge}: {count} pins")
    print(f"pin_table: die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um")

    if args.csv:
        write_csv(args.csv, pins)
        print(f"pin_table: wrote {args.csv}")
    if args.rst:
        write_rst(args.rst, args.layout, pins)
        print(f"pin_table: wrote {args.rst}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
