#!/usr/bin/env python3
"""Zero pulse limits for every cell path of an SDF file."""

import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from switch_probes import COMBINATIONAL_OUTPUTS, read_netlist  # noqa: E402

# A path entry as write_sdf gives it, with or without an edge on its input
IOPATH = re.compile(r"\(IOPATH\s+(\(\s*(?:posedge|negedge)\s+(\S+?)\s*\)|\S+)\s+(\S+)\s")
CELL = re.compile(r"^\s*\(CELL\b")
INSTANCE = re.compile(r"^\s*\(INSTANCE\s+(\S+?)\s*\)")


def fail(message):
    print(f"sdf_pulse_limits: {message}", file=sys.stderr)
    sys.exit(1)


def clock_network(path, clock_ports):
    """Cells between the clock ports and the register clock pins, gates and logic of the mux chain included."""
    cells, drivers, ports = read_netlist(path)
    missing = [port for port in clock_ports if port not in ports]
    if missing:
        fail(f"no input port {', '.join(missing)} in {path}")
    loads = {}
    for name, (kind, pins) in cells.items():
        for pin, net in pins.items():
            loads.setdefault(net, []).append((name, pin))
    found = set()
    pending = list(clock_ports)
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in loads.get(net, []):
            kind, pins = cells[name]
            if "GCLK" in pins:
                if pin == "CLK":
                    found.add(name)
                    pending.append(pins["GCLK"])
            elif pin not in COMBINATIONAL_OUTPUTS and not ("Q" in pins or "QN" in pins):
                outputs = [pins[output] for output in COMBINATIONAL_OUTPUTS if output in pins]
                if outputs:
                    found.add(name)
                    pending.extend(outputs)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sdf")
    parser.add_argument("out")
    parser.add_argument("--netlist", help="limit the change to the clock network of this netlist")
    parser.add_argument("--clock-ports", nargs="+", default=["clk_hi", "clk_lo", "scan_clk"])
    args = parser.parse_args()

    # Find the cells of the clock network
    network = None
    if args.netlist:
        network = clock_network(args.netlist, args.clock_ports)
        if not network:
            fail(f"no cell on the clock network of {args.netlist}")
        print(f"sdf_pulse_limits: {len(network)} cells on the clock network of {args.netlist}")

    cells = 0
    matched = 0
    chosen = False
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
                chosen = network is None
            named = INSTANCE.match(line)
            if named and network is not None:
                chosen = named.group(1).replace("\\", "") in network
                matched += chosen
            found = IOPATH.search(line)
            if found and chosen:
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
    if network is not None and matched != len(network):
        fail(f"{len(network) - matched} cells of the clock network have no entry in {args.sdf}")
    print(f"sdf_pulse_limits: {limits} paths of {matched if network is not None else cells} cells "
          f"given zero pulse limits, written to {args.out}")


if __name__ == "__main__":
    main()
