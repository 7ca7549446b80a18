#!/usr/bin/env python3
"""Probe list of the clock network for the clock switching testbench."""

import argparse
import csv
import re
import sys

CLOCK_PORTS = ("clk_hi", "clk_lo", "scan_clk")
GATES = {
    "gate_rate_hi": "u_clock.u_rate_mux.u_gate_a.u_cell",
    "gate_rate_lo": "u_clock.u_rate_mux.u_gate_b.u_cell",
    "gate_test_rate": "u_clock.u_test_mux.u_gate_a.u_cell",
    "gate_test_scan": "u_clock.u_test_mux.u_gate_b.u_cell",
}
RUNNING = {
    "running_rate_hi": "u_clock.u_rate_mux.running_a",
    "running_rate_lo": "u_clock.u_rate_mux.running_b",
    "running_test_rate": "u_clock.u_test_mux.running_a",
    "running_test_scan": "u_clock.u_test_mux.running_b",
}
PARTNERS = {
    GATES["gate_rate_hi"]: GATES["gate_rate_lo"],
    GATES["gate_rate_lo"]: GATES["gate_rate_hi"],
    GATES["gate_test_rate"]: GATES["gate_test_scan"],
    GATES["gate_test_scan"]: GATES["gate_test_rate"],
}
SYNCHRONIZERS = {
    "sync_clock_rate_hi": "u_clock.u_rate_mux.u_sync_a.q",
    "sync_clock_rate_lo": "u_clock.u_rate_mux.u_sync_b.q",
    "sync_clock_test_rate": "u_clock.u_test_mux.u_sync_a.q",
    "sync_clock_test_scan": "u_clock.u_test_mux.u_sync_b.q",
}
STAGE_HEADER = ["path", "index", "kind", "pin", "cell", "polarity", "slew_in_ps", "delay_rise_ps", "delay_fall_ps",
                "shift_ps", "high_ps", "low_ps", "judged"]
TRUNK_CELL = re.compile(r"clktrunk_(\d+)_(\d+)$")
COMBINATIONAL_OUTPUTS = ("Y", "CON", "SN")
OUTPUTS = COMBINATIONAL_OUTPUTS + ("GCLK", "Q", "QN", "H", "L")
CELL = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
PORT = re.compile(r"^\s*input\s+(?:\[\d+:\d+\]\s+)?(\w+)\s*;", re.M)


def fail(message):
    print(f"switch_probes: {message}", file=sys.stderr)
    sys.exit(1)


def reference(instance, pin):
    if re.fullmatch(r"[A-Za-z_]\w*", instance):
        return f"dut.{instance}.{pin}"
    return f"dut.\\{instance} .{pin}"


def passes_clock(kind):
    return kind.startswith(("BUF", "INV", "CKINV"))


def inverts(kind):
    """Whether a cell of the mux chain inverts the clock, or None for a cell of unknown sense."""
    if kind.startswith(("INV", "CKINV", "NAND", "NOR")):
        return True
    if kind.startswith(("BUF", "ICG", "AND", "OR", "HB")):
        return False
    return None


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    cells = {}
    drivers = {}
    for match in CELL.finditer(text):
        kind, name, body = match.groups()
        name = name.lstrip("\\")
        pins = dict((pin, net.strip().lstrip("\\")) for pin, net in PIN.findall(body))
        cells[name] = (kind, pins)
        for pin in OUTPUTS:
            if pin in pins:
                drivers.setdefault(pins[pin], (name, pin))
    ports = set(PORT.findall(text))
    return cells, drivers, ports


def clock_sources(cells, drivers, ports, start):
    """Clock ports that reach a net through logic and clock gates, and the nets passed.

    The walk ends at flops and memories, and takes only the clock input of
    a clock gate, so a port seen through an enable or a register is not
    counted.
    """
    found = set()
    pending = [start]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in ports:
            found.add(net)
            continue
        if net not in drivers:
            continue
        name, pin = drivers[net]
        kind, pins = cells[name]
        if pin == "GCLK":
            pending.append(pins.get("CLK"))
        elif pin in COMBINATIONAL_OUTPUTS:
            pending.extend(net for input_pin, net in pins.items() if input_pin not in OUTPUTS)
    return found, seen


def find_core_clock(cells, drivers, ports):
    """The test mux output, found as the clock tree's source cell.

    Walk back from every register clock pin through buffers, inverters and
    clock gates. The first other cell on the way is a tree source, and
    core_clk is the one tree source whose clock cone holds the scan clock
    and both rate clocks and no other such source.
    """
    missing = [port for port in CLOCK_PORTS if port not in ports]
    if missing:
        fail(f"no input port {', '.join(missing)} in the netlist")
    source_of_net = {}
    sources = {}
    for name, (kind, pins) in cells.items():
        if "CLK" not in pins or not ("Q" in pins or "QN" in pins):
            continue
        net = pins["CLK"]
        walked = []
        source = None
        while True:
            if net in source_of_net:
                source = source_of_net[net]
                break
            if net in walked:
                fail(f"the clock path of {name} loops at net {net}")
            walked.append(net)
            if net not in drivers:
                break
            driver, pin = drivers[net]
            driver_kind, driver_pins = cells[driver]
            if pin == "GCLK":
                net = driver_pins.get("CLK")
            elif pin == "Y" and passes_clock(driver_kind) and "A" in driver_pins:
                net = driver_pins["A"]
            else:
                source = (driver, pin)
                break
        for net in walked:
            source_of_net[net] = source
        if source is not None:
            sources[source] = sources.get(source, 0) + 1
    candidates = {}
    for (driver, pin), count in sorted(sources.items()):
        reached, cone = clock_sources(cells, drivers, ports, cells[driver][1][pin])
        print(f"switch_probes: tree source {driver}/{pin}, {count} registers, clock cone "
              f"{' '.join(sorted(reached)) or 'empty'}")
        if reached >= set(CLOCK_PORTS):
            candidates[(driver, pin)] = cone

    # Drop a source that another one feeds, such as logic inside the tree
    outputs = {cells[driver][1][pin]: (driver, pin) for driver, pin in candidates}
    for source, cone in list(candidates.items()):
        fed = [outputs[net] for net in cone if net in outputs and outputs[net] != source]
        if fed:
            print(f"switch_probes: tree source {source[0]}/{source[1]} lies below {fed[0][0]}/{fed[0][1]}")
            del candidates[source]
    candidates = sorted(candidates)
    if len(candidates) != 1:
        fail(f"{len(candidates)} tree sources reach {', '.join(CLOCK_PORTS)}, wanted exactly one for core_clk"
             + (f": {', '.join(f'{d}/{p}' for d, p in candidates)}" if candidates else ""))
    return candidates[0]


def mux_chain(cells, drivers, ports, core, core_pin):
    """Every cell output between the clock ports and core_clk, with its sense and the mux gates above it.

    The walk goes back from core_clk through every input of a combining
    cell and the clock input of a clock gate, and ends at the ports.
    """
    nodes = {}
    pending = [(cells[core][1][core_pin], False, 0)]
    while pending:
        net, inverted, depth = pending.pop()
        if net in ports:
            continue
        if net not in drivers:
            fail(f"mux chain net {net} has no driver")
        name, pin = drivers[net]
        kind, pins = cells[name]
        if pin == "GCLK":
            inputs = [pins.get("CLK")]
        elif pin in COMBINATIONAL_OUTPUTS:
            inputs = [input_net for input_pin, input_net in pins.items() if input_pin not in OUTPUTS]
        else:
            fail(f"{kind} {name}/{pin} drives the mux chain, which is not a gate, buffer or logic cell")
        sense = inverts(kind)
        if sense is None:
            fail(f"{kind} {name} in the mux chain inverts or not, which the script cannot tell")
        if name in nodes:
            if nodes[name][1] != inverted:
                fail(f"{name}/{pin} reaches core_clk both inverted and not")
            continue
        if len(nodes) > 64:
            fail("the mux chain holds over 64 cells")
        nodes[name] = (pin, inverted, depth)
        pending.extend((input_net, inverted != sense, depth + 1) for input_net in inputs)

    # Note the mux gates above each node
    gates = {}
    for name in nodes:
        above = set()
        walk = [name]
        while walk:
            cell = walk.pop()
            if cell in GATES.values():
                above.add(cell)
            for input_pin, input_net in cells[cell][1].items():
                if input_pin in OUTPUTS or input_net not in drivers or drivers[input_net][0] not in nodes:
                    continue
                if cells[cell][1].get("GCLK") is not None and input_pin != "CLK":
                    continue
                walk.append(drivers[input_net][0])
        gates[name] = above
    chain = []
    for name, (pin, inverted, depth) in nodes.items():
        if name == core:
            continue
        # A node runs in every mode once both gates of each mux above it are joined
        running = bool(gates[name]) and all(PARTNERS[gate] in gates[name] for gate in gates[name])
        chain.append((name, pin, inverted, running, depth))
    missing = [gate for gate in GATES.values() if gate not in nodes]
    if missing:
        fail(f"clock gate {missing[0]} is not on the mux chain of core_clk")
    chain.sort(key=lambda node: (-node[4], node[0]))
    return [node[:4] for node in chain]


def read_taps(path, cells):
    """Lowest and highest tap of the stage table, by core_clk's high phase."""
    try:
        with open(path) as handle:
            reader = csv.reader(handle)
            header = next(reader, None)
            rows = [dict(zip(header, row)) for row in reader] if header else []
    except OSError as error:
        fail(f"cannot read the stage table: {error}")
    if header != STAGE_HEADER:
        fail(f"{path} has header {header}, wanted {','.join(STAGE_HEADER)}")
    levels = [int(found.group(1)) for name in cells for found in [TRUNK_CELL.match(name)] if found]
    if not levels:
        fail("no clock trunk cell clktrunk_<level>_<index> in the netlist")
    last = max(levels)
    taps = []
    for row in rows:
        if row.get("kind") != "tap":
            continue
        try:
            high = float(row["high_ps"])
        except (TypeError, ValueError):
            fail(f"tap {row.get('pin')} of {path} has no high phase ({row.get('high_ps')})")
        instance, _, pin = row["pin"].rpartition("/")
        found = TRUNK_CELL.match(instance)
        if not found or int(found.group(1)) != last:
            fail(f"tap {row['pin']} of {path} is not a cell of the trunk's last level, clktrunk_{last}_<index>")
        if instance not in cells or cells[instance][1].get(pin) is None or pin != "Y":
            fail(f"tap {row['pin']} of {path} is not an output pin of the netlist")
        taps.append((high, instance, pin))
    if not taps:
        fail(f"no tap rows in {path}")
    print(f"switch_probes: {len(taps)} taps in {path}")
    return min(taps), max(taps)


def trunk_path(cells, drivers, instance, core_net):
    """Buffers and inverters from core_clk down to a tap, each with its inversion."""
    path = [instance]
    net = cells[instance][1].get("A")
    while net != core_net:
        if net is None or net not in drivers:
            fail(f"the path of tap {instance} ends at net {net} before core_clk")
        name, pin = drivers[net]
        kind, pins = cells[name]
        if pin != "Y" or not passes_clock(kind):
            fail(f"the path of tap {instance} passes {kind} {name}, which is not a buffer or inverter")
        if len(path) > 32:
            fail(f"the path of tap {instance} holds over 32 cells")
        path.append(name)
        net = pins.get("A")
    path.reverse()
    stages = []
    inverted = False
    for name in path:
        if cells[name][0].startswith(("INV", "CKINV")):
            inverted = not inverted
        stages.append((name, inverted))
    return stages


def clock_gates(cells, drivers, net, core_net):
    """Clock gates on the path from core_clk down to net, nearest first."""
    found = []
    while net != core_net:
        if net not in drivers:
            fail(f"clock net {net} has no driver on the way to core_clk")
        name, _ = drivers[net]
        kind, pins = cells[name]
        if kind.startswith("ICG"):
            found.append(name)
            net = pins.get("CLK")
        else:
            net = pins.get("A")
        if net is None:
            fail(f"{kind} {name} on a clock path has no clock or A input")
    return found


def read_sinks(path, cells):
    """Register and macro clock pins of the clock report with both phases."""
    sinks = []
    with open(path) as handle:
        for row in csv.DictReader(handle):
            if row.get("kind") not in ("register", "macro"):
                continue
            try:
                high = min(float(row["high_late"]), float(row["high_early"]))
                widest = max(float(row["high_late"]), float(row["high_early"]))
            except (TypeError, ValueError, KeyError):
                fail(f"sink {row.get('pin')} of {path} has no high phase")
            instance, _, pin = row["pin"].rpartition("/")
            if instance not in cells or pin not in cells[instance][1]:
                fail(f"sink {row['pin']} is not in the netlist")
            sinks.append((row["pin"], row["gates"] != "0", high, widest))
    if not sinks:
        fail(f"no sink arrivals in {path}")
    return sinks


def side_checks(sides, value):
    """Phase check of the side probes, judged like the probes on every pulse after the first reset."""
    if not sides:
        fail("no side probe on the mux chain")
    names = ", ".join(f'"{side[0]}"' for side in sides)
    lines = ["// Side probes of the mux chain",
             f"localparam int SIDES = {len(sides)};",
             f"localparam string SIDE_NAMES[SIDES] = '{{{names}}};",
             "wire [SIDES-1:0] side;"]
    for index, (label, instance, pin, inverted) in enumerate(sides):
        lines.append(f"assign side[{index}] = {value(instance, pin, inverted)};")
    lines.extend("""bit side_check_on = 0;
realtime side_last[SIDES] = '{default: -1.0};
real side_min[SIDES][2];
initial begin
  for (int s = 0; s < SIDES; s++) side_min[s] = '{1.0e9, 1.0e9};
  wait (rst_n === 1'b0);
  @(posedge rst_n);
  side_check_on = 1;
end
function automatic void side_edge(int s, logic level_now);
  real width;
  int level;
  if (level_now !== 1'b0 && level_now !== 1'b1) begin
    if (side_check_on) error({"unknown clock ", SIDE_NAMES[s]}, $sformatf("%b", level_now));
    side_last[s] = -1.0;
    return;
  end
  if (side_last[s] >= 0.0 && side_check_on) begin
    width = $realtime - side_last[s];
    level = level_now === 1'b1 ? 0 : 1;
    if (width < side_min[s][level]) side_min[s][level] = width;
    if (width < MIN_PHASE_NS - 1.0e-6)
      error({"phase ", SIDE_NAMES[s]}, $sformatf("%s phase of %0.2f ps, limit %0.0f ps", level ? "high" : "low",
                                                width * 1000.0, MIN_PHASE_NS * 1000.0));
  end
  side_last[s] = $realtime;
endfunction
for (genvar s = 0; s < SIDES; s++) begin : g_side
  always @(side[s]) side_edge(s, side[s]);
end
final begin
  for (int s = 0; s < SIDES; s++) begin
    if (side_min[s][1] < 1.0e8 && side_min[s][0] < 1.0e8) begin
      $display("RESULT side %s_min_phase %0.2f/%0.2f ps high/low", SIDE_NAMES[s], side_min[s][1] * 1000.0,
               side_min[s][0] * 1000.0);
    end else begin
      $display("ERROR no clock %s: no high and low phase over the run", SIDE_NAMES[s]);
      $display("SWITCH FAIL");
    end
  end
end""".splitlines())
    return lines


def probe_name(label, taken):
    """A free probe name, with a number for a label taken before."""
    name = label
    count = 1
    while name in taken:
        count += 1
        name = f"{label}_{count}"
    return name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--corner", nargs=3, action="append", required=True,
                        metavar=("NAME", "STAGE_CSV", "CLOCK_CSV"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read every cell and its pins
    cells, drivers, ports = read_netlist(args.netlist)
    print(f"switch_probes: {len(cells)} cells in {args.netlist}")

    # Find core_clk by its clock cone
    core, core_pin = find_core_clock(cells, drivers, ports)
    core_net = cells[core][1][core_pin]
    print(f"switch_probes: core_clk at {core}/{core_pin}")
    probes = [("core_clk", core, core_pin, False)]
    sides = []

    # Take every node of the mux chain, in core_clk's sense
    # A node that stops while its own mux selects the other side goes to
    # the side probes, which are judged on every pulse they carry but are
    # not required to run in every mode.
    for name, pin, inverted, running in mux_chain(cells, drivers, ports, core, core_pin):
        short = re.sub(r"\bu_", "", re.sub(r"u_clock\.|u_combine\.g_\w+\.|\.u_cell$", "", name))
        label = re.sub(r"\W", "_", short) + ("_inverted" if inverted else "")
        (probes if running else sides).append((label, name, pin, inverted))
        print(f"switch_probes: mux chain {name}/{pin}, {'inverted' if inverted else 'same sense'}, "
              f"{'runs in every mode' if running else 'side probe'}")

    # Take the trunk stages and taps, and the sinks, of every corner
    # Each corner adds its own extremes, so that every corner's simulation
    # measures the same set.
    picked = {}
    stages = {}
    for corner, stage_csv, clock_csv in args.corner:
        lowest, highest = read_taps(stage_csv, cells)
        for label, (high, tap, pin) in (("lowest_tap", lowest), ("highest_tap", highest)):
            path = trunk_path(cells, drivers, tap, core_net)
            print(f"switch_probes: {corner} {label} {tap}/{pin}, {high:.2f} ps high in the stage table, "
                  f"{len(path)} stages from core_clk")
            for depth, (name, inverted) in enumerate(path[:-1]):
                if not inverted:
                    stages[name] = min(depth, stages.get(name, depth))
            if path[-1][1]:
                print(f"switch_probes: {corner} {label} {tap}/{pin} carries core_clk inverted")
            picked.setdefault((tap, pin), []).append(f"{label}_{corner}")

        # Take the sinks with the least high and least low phase, gated and free
        sinks = read_sinks(clock_csv, cells)
        for phase in ("high", "low"):
            for gated in (True, False):
                group = [sink for sink in sinks if sink[1] == gated]
                label = f"least_{phase}_{'gated' if gated else 'free'}_{corner}"
                if not group:
                    fail(f"no {'gated' if gated else 'free'} sink in {clock_csv}")
                if phase == "high":
                    pin, _, high, _ = min(group, key=lambda sink: (sink[2], sink[0]))
                    figure = f"{high:.2f} ps high"
                else:
                    pin, _, _, widest = min(group, key=lambda sink: (-sink[3], sink[0]))
                    figure = f"{widest:.2f} ps of widest high phase"
                instance, _, sink_pin = pin.rpartition("/")
                picked.setdefault((instance, sink_pin), []).append(label)
                print(f"switch_probes: {label} sink {pin}, {figure}")
    for name in sorted(stages, key=lambda name: (stages[name], name)):
        probes.append((re.sub(r"\W", "_", name), name, "Y", False))

    # Probe each picked pin once, under the first corner that picked it
    taken = {probe[0] for probe in probes}
    for (instance, pin), labels in picked.items():
        name = probe_name(labels[0], taken)
        taken.add(name)
        probes.append((name, instance, pin, False))
        if len(labels) > 1:
            print(f"switch_probes: {name} is also {', '.join(labels[1:])}")

    # Find the clock gates between core_clk and each gated sink
    gates = []
    for label, instance, pin, _ in probes:
        if "_gated" not in label:
            continue
        found = clock_gates(cells, drivers, cells[instance][1][pin], core_net)
        if not found:
            fail(f"no clock gate above the {label} sink {instance}/{pin}")
        for gate in found:
            print(f"switch_probes: {label} sink behind clock gate {gate}")
            if gate not in gates:
                gates.append(gate)

    # Write the include
    def value(instance, pin, inverted):
        return ("~" if inverted else "") + reference(instance, pin)

    corners = ", ".join(f"{stage_csv} and {clock_csv}" for _, stage_csv, clock_csv in args.corner)
    lines = [f"// Generated by scripts/switch_probes.py from {args.netlist}, {corners}",
             f"localparam int PROBES = {len(probes)};",
             "localparam string PROBE_NAMES[PROBES] = '{" + ", ".join(f'"{p[0]}"' for p in probes) + "};",
             "localparam string PROBE_PINS[PROBES] = '{" + ", ".join(f'"{p[1]}/{p[2]}"' for p in probes) + "};",
             "wire [PROBES-1:0] probe;"]
    for index, (label, instance, pin, inverted) in enumerate(probes):
        lines.append(f"assign probe[{index}] = {value(instance, pin, inverted)};")
    lines.append("task automatic open_probe_gates();")
    for gate in gates:
        lines.append(f"  force {reference(gate, 'ENA')} = 1'b1;")
    lines.append("endtask")
    lines.extend(side_checks(sides, value))
    for label, instance in GATES.items():
        if instance not in cells:
            fail(f"no clock gate {instance}")
        lines.append(f"wire {label} = {reference(instance, 'GCLK')};")
    for label, prefix in list(RUNNING.items()) + list(SYNCHRONIZERS.items()):
        found = [name for name in cells if name.startswith(prefix + "$") and cells[name][0].startswith(("DFF", "SDF"))]
        if len(found) != 1:
            fail(f"{len(found)} flops for {prefix}")
        pins = cells[found[0]][1]
        if label in SYNCHRONIZERS:
            lines.append(f"wire {label} = {reference(found[0], 'CLK')};")
        elif "QN" in pins:
            lines.append(f"wire {label} = ~{reference(found[0], 'QN')};")
        else:
            lines.append(f"wire {label} = {reference(found[0], 'Q')};")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for label, instance, pin, inverted in probes:
        print(f"switch_probes: probe {label} at {instance}/{pin}{' inverted' if inverted else ''}")
    for label, instance, pin, inverted in sides:
        print(f"switch_probes: side probe {label} at {instance}/{pin}{' inverted' if inverted else ''}")
    print(f"switch_probes: {len(probes)} probes and {len(sides)} side probes written to {args.out}")


if __name__ == "__main__":
    main()
