#!/usr/bin/env python3
"""Layout targets that the sign-off command does not measure."""

import argparse
import os
import pathlib
import re
import sys

SKEW_MAX_PS = 60.0
INSERTION_MAX_PS = 450.0
PHASE_MIN_PS = 350.0
SLVT_SHARE_MAX = 25.0
CHAIN_MAX = 1000
UTILIZATION_TARGET = 62.0
MODES = ("hi", "lo")
CORNERS = ("slow", "fast", "typical")
CLOCK_FIGURES = ("sinks", "insertion_max_ps", "insertion_min_ps", "skew_ps", "high_phase_min_ps",
                 "low_phase_min_ps", "clock_slew_max_ps", "end")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(SL|L|R)$")
CELL_LEFS = ("asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef")
PASS_THROUGH = re.compile(r"^(BUF|HB|INV|CKINV)")


class InputError(Exception):
    pass


class Table:
    def __init__(self):
        self.rows = []
        self.failed = 0
        self.passed = 0

    def add(self, target, limit, measured, verdict):
        self.rows.append((target, limit, measured, verdict))
        if verdict == "FAIL":
            self.failed += 1
        elif verdict == "pass":
            self.passed += 1

    def print(self):
        headings = ("target", "limit", "measured", "result")
        widths = [max(len(str(row[i])) for row in self.rows + [headings]) for i in range(4)]
        for row in [headings, tuple("-" * w for w in widths)] + self.rows:
            print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())


def plain(name):
    return name.replace("\\", "")


def read_clock_report(path, mode, corner):
    """Return the figures of one clock report as {figure: {key: value}}."""
    if not os.path.isfile(path):
        raise InputError(f"clock report {path} is missing")
    figures = {}
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if not fields or fields[0] != "clock_report" or not all("=" in field for field in fields[1:]):
            raise InputError(f"{path}:{number}: unparsed line: {line}")
        entry = dict(field.split("=", 1) for field in fields[1:])
        if entry.get("mode") != mode or entry.get("corner") != corner or "figure" not in entry:
            raise InputError(f"{path}:{number}: not a {mode} {corner} figure: {line}")
        figures[entry["figure"]] = entry
    missing = [name for name in CLOCK_FIGURES if name not in figures]
    if missing:
        raise InputError(f"{path}: no {', '.join(missing)} (an unfinished run)")
    if figures["end"].get("value") != "complete":
        raise InputError(f"{path}: the run did not complete")
    for name in CLOCK_FIGURES[:-1]:
        try:
            figures[name]["value"] = float(figures[name]["value"])
        except ValueError:
            raise InputError(f"{path}: {name} is not a number: {figures[name]['value']}") from None
    for key in ("other_clock", "off_tree"):
        if not figures["sinks"].get(key, "").isdigit():
            raise InputError(f"{path}: the sink count gives no {key}")
    return figures


def clock_slew_limit(sdc_files):
    """Return the tightest clock-path slew limit that the constraints set, or None."""
    limit = None
    todo = list(sdc_files)
    seen = set()
    while todo:
        path = todo.pop(0)
        if path in seen:
            continue
        seen.add(path)
        if not os.path.isfile(path):
            raise InputError(f"constraints {path} are missing")
        for line in pathlib.Path(path).read_text().splitlines():
            line = line.split("#", 1)[0]
            sourced = re.match(r"^\s*source\s+(\S+\.sdc)\s*$", line)
            if sourced:
                todo.append(sourced.group(1))
            if not re.match(r"^\s*set_max_transition\b", line) or "-clock_path" not in line:
                continue
            value = re.search(r"\s(\d+(?:\.\d+)?)(?:\s|$)", line)
            if not value:
                raise InputError(f"{path}: unparsed clock slew limit: {line.strip()}")
            limit = float(value.group(1)) if limit is None else min(limit, float(value.group(1)))
    return limit


def read_settings(path):
    if not os.path.isfile(path):
        raise InputError(f"settings {path} are missing")
    settings = {}
    for line in pathlib.Path(path).read_text().splitlines():
        match = re.match(r"^\s*(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_sizes(lef_dir, masters):
    """Return the width and height of each master, from the platform's LEFs."""
    paths = [os.path.join(lef_dir, name) for name in CELL_LEFS]
    paths += [os.path.join(lef_dir, f"{master}.lef") for master in masters if not VT_SUFFIX.search(master)]
    sizes = {}
    for path in paths:
        if not os.path.isfile(path):
            raise InputError(f"LEF {path} is missing")
        text = pathlib.Path(path).read_text()
        for match in re.finditer(r"^MACRO (\S+)\s*\n(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def statements(lines):
    """Yield each statement of a DEF section, up to its closing semicolon."""
    current = []
    for line in lines:
        stripped = line.strip()
        if stripped.startswith("END "):
            return
        current.append(stripped)
        if stripped.endswith(";"):
            yield " ".join(current)
            current = []


def read_def(path):
    """Return the die, the masters of the components and the connections of the nets."""
    if not os.path.isfile(path):
        raise InputError(f"layout {path} is missing")
    units = None
    die = None
    components = {}
    nets = {}
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS "):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA ") and units:
                die = [int(value) / units for value in re.findall(r"-?\d+", line)]
            elif line.startswith("COMPONENTS "):
                for statement in statements(stream):
                    fields = statement.split()
                    if len(fields) < 3 or fields[0] != "-":
                        raise InputError(f"{path}: unparsed component: {statement[:80]}")
                    components[plain(fields[1])] = fields[2]
            elif line.startswith("NETS "):
                for statement in statements(stream):
                    fields = statement.split()
                    if len(fields) < 2 or fields[0] != "-":
                        raise InputError(f"{path}: unparsed net: {statement[:80]}")
                    head = statement.split(" + ", 1)[0]
                    nets[plain(fields[1])] = [(plain(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
    if not components or not nets or not die or len(die) != 4:
        raise InputError(f"{path}: no die, components or nets")
    return die, components, nets


def trace_chains(components, nets):
    """Follow each chain from its scan input, and return the flops of each."""
    net_of = {}
    for net, terminals in nets.items():
        for terminal in terminals:
            net_of[terminal] = net
    ports = {pin: net for net, terminals in nets.items() for inst, pin in terminals if inst == "PIN"}
    chains = sorted(int(re.search(r"\d+", port).group()) for port in ports if port.startswith("scan_in["))

    def next_stops(net):
        """Scan inputs and scan outputs behind a net, through buffers and inverters."""
        stops = []
        todo = [net]
        seen = set()
        while todo:
            current = todo.pop()
            if current in seen or len(seen) > 4096:
                continue
            seen.add(current)
            for inst, pin in nets.get(current, []):
                if inst == "PIN":
                    if pin.startswith("scan_out["):
                        stops.append((inst, pin))
                    continue
                master = components.get(inst, "")
                if master.startswith("SDF") and pin == "SI":
                    stops.append((inst, pin))
                elif PASS_THROUGH.match(master) and pin == "A" and (inst, "Y") in net_of:
                    todo.append(net_of[(inst, "Y")])
        return stops

    found = {}
    faults = []
    for chain in chains:
        net = ports[f"scan_in[{chain}]"]
        flops = []
        while True:
            stops = next_stops(net)
            if len(stops) != 1:
                faults.append(f"chain {chain} reaches {len(stops)} scan inputs or outputs after {len(flops)} flops")
                break
            inst, pin = stops[0]
            if inst == "PIN":
                if pin != f"scan_out[{chain}]":
                    faults.append(f"chain {chain} ends at {pin}")
                break
            if inst in flops or len(flops) > 10 * CHAIN_MAX:
                faults.append(f"chain {chain} loops at {inst}")
                break
            flops.append(inst)
            net = net_of.get((inst, "QN"))
            if net is None:
                faults.append(f"chain {chain} stops at {inst}, whose QN drives nothing")
                break
        found[chain] = flops
    return found, faults


def clock_rows(table, reports, slew_limit):
    def add(label, figure, limit, bound=None, below=True):
        for mode in MODES:
            values = [reports[(mode, corner)][figure]["value"] for corner in CORNERS]
            measured = ", ".join(f"{value:.1f} {corner}" for value, corner in zip(values, CORNERS))
            if bound is None:
                verdict = "report"
            elif below:
                verdict = "pass" if max(values) <= bound else "FAIL"
            else:
                verdict = "pass" if min(values) >= bound else "FAIL"
            table.add(f"{label}, {mode} (ps)", limit, measured, verdict)

    add("clock skew", "skew_ps", f"<= {SKEW_MAX_PS:.0f}", SKEW_MAX_PS)
    add("insertion delay", "insertion_max_ps", f"<= {INSERTION_MAX_PS:.0f}", INSERTION_MAX_PS)
    add("least insertion delay", "insertion_min_ps", "report")
    add("core_clk high phase", "high_phase_min_ps", f">= {PHASE_MIN_PS:.0f}", PHASE_MIN_PS, below=False)
    add("core_clk low phase", "low_phase_min_ps", f">= {PHASE_MIN_PS:.0f}", PHASE_MIN_PS, below=False)
    if slew_limit is None:
        add("clock tree slew", "clock_slew_max_ps", "none in the SDC")
    else:
        add("clock tree slew", "clock_slew_max_ps", f"<= {slew_limit:g}", slew_limit)

    faults = []
    for (mode, corner), figures in sorted(reports.items()):
        sinks = figures["sinks"]
        if int(sinks["other_clock"]) or int(sinks["off_tree"]):
            faults.append(f"{mode}/{corner}: {sinks.get('other_clock')} sinks on another clock, "
                          f"{sinks.get('off_tree')} clock pins off the tree")
    counts = {figures["sinks"]["value"] for figures in reports.values()}
    if len(counts) != 1:
        faults.append(f"the reports count different sinks: {sorted(counts)}")
    first = reports[(MODES[0], CORNERS[0])]["sinks"]
    table.add("tree sinks", "every clock pin", (f"{first['value']:.0f} ({first.get('macros')} macro pins, "
              f"{first.get('gated')} behind clock gates)" if not faults else "; ".join(faults)),
              "FAIL" if faults else "pass")
    sources = sorted({figures["end"].get("parasitics", "?") for figures in reports.values()})
    table.add("clock parasitics", "report", ", ".join(sources), "report")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--clock-dir", required=True, help="folder of the clock reports, MODE_CORNER.txt")
    parser.add_argument("--database", required=True, help="database that the clock reports must come from")
    parser.add_argument("--def", dest="def_file", required=True, help="final layout")
    parser.add_argument("--config", required=True, help="flow settings (flow/config.mk)")
    parser.add_argument("--sdc", nargs="+", required=True, help="mode constraints, for a clock slew limit")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lef"))
    args = parser.parse_args()

    table = Table()
    errors = []

    # Read the clock reports
    reports = {}
    print(f"targets: reading clock reports in {args.clock_dir}")
    try:
        if not os.path.isfile(args.database):
            raise InputError(f"database {args.database} is missing")
        mtime = str(int(os.path.getmtime(args.database)))
        for mode in MODES:
            for corner in CORNERS:
                path = os.path.join(args.clock_dir, f"{mode}_{corner}.txt")
                figures = read_clock_report(path, mode, corner)
                end = figures["end"]
                if os.path.abspath(end.get("database", "")) != os.path.abspath(args.database) or end.get("database_mtime") != mtime:
                    raise InputError(f"{path} is from {end.get('database')} of {end.get('database_mtime')}, "
                                     f"not {args.database} of {mtime}: run the clock report again")
                reports[(mode, corner)] = figures
        slew_limit = clock_slew_limit(args.sdc)
        clock_rows(table, reports, slew_limit)
    except InputError as error:
        errors.append(str(error))
        table.add("clock figures", "all modes and corners", "unread", "FAIL")

    # Judge the cells, utilization and chains of the layout
    print(f"targets: reading {args.def_file}")
    try:
        die, components, nets = read_def(args.def_file)
        settings = read_settings(args.config)
        wanted = [float(value) for value in settings.get("DIE_AREA", "").split()]
        if len(wanted) != 4 or any(abs(a - b) > 0.001 for a, b in zip(wanted, die)):
            raise InputError(f"the layout's die {' '.join(f'{v:g}' for v in die)} is not DIE_AREA "
                             f"{settings.get('DIE_AREA')} of {args.config}")
        masters = sorted(set(components.values()))
        sizes = read_sizes(args.lef_dir, masters)
        unknown = [master for master in masters if master not in sizes]
        if unknown:
            raise InputError(f"no LEF size for {', '.join(unknown[:5])}")

        cells = [master for master in components.values() if VT_SUFFIX.search(master) and not PHYSICAL.match(master)]
        macros = [master for master in components.values() if not VT_SUFFIX.search(master)]
        slvt = sum(1 for master in cells if VT_SUFFIX.search(master).group(1) == "SL")
        share = 100.0 * slvt / len(cells) if cells else 100.0
        table.add("SLVT share of cells", f"<= {SLVT_SHARE_MAX:.0f}%", f"{share:.1f}% ({slvt} of {len(cells)})",
                  "pass" if cells and share <= SLVT_SHARE_MAX else "FAIL")

        core = [float(value) for value in settings.get("CORE_AREA", "").split()]
        if len(core) != 4:
            raise InputError(f"{args.config}: CORE_AREA is unset or unparsed")
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        cell_area = sum(sizes[master][0] * sizes[master][1] for master in cells)
        macro_area = sum(sizes[master][0] * sizes[master][1] for master in macros)
        table.add("utilization", f"{UTILIZATION_TARGET:.0f}% at RTL freeze",
                  f"{100.0 * (cell_area + macro_area) / core_area:.1f}% (cells {cell_area:.0f} um2, "
                  f"macros {macro_area:.0f} um2, core {core_area:.0f} um2)", "report")

        print("targets: tracing the scan chains")
        chains, faults = trace_chains(components, nets)
        lengths = [len(flops) for flops in chains.values()]
        scan_flops = {name for name, master in components.items() if master.startswith("SDF")}
        stitched = {flop for flops in chains.values() for flop in flops}
        over = [chain for chain, flops in chains.items() if len(flops) > CHAIN_MAX]
        faults += [f"chain {chain} holds {len(chains[chain])} flops" for chain in over]
        if not chains:
            faults.append("no scan_in port")
        if scan_flops - stitched:
            faults.append(f"{len(scan_flops - stitched)} scan flops in no chain")
        summary = (f"{len(chains)} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops, "
                   f"{len(stitched)} of {len(scan_flops)} scan flops")
        table.add("scan chain length (flops)", f"<= {CHAIN_MAX}", summary if not faults else f"{summary}; {faults[0]}",
                  "FAIL" if faults else "pass")
        errors += faults[1:6]
    except InputError as error:
        errors.append(str(error))
        table.add("layout targets", "SLVT, chains", "unread", "FAIL")

    table.print()
    for error in errors:
        print(f"targets: {error}")
    print(f"{table.passed} passed, {table.failed} failed")
    return 1 if table.failed else 0


if __name__ == "__main__":
    sys.exit(main())
