#!/usr/bin/env python3
"""Clock network reduction of a flat netlist."""

import argparse
import gzip
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
WIRE = re.compile(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*$", re.S)
INVERTER = re.compile(r"^(INV|CKINV)")
BUFFER = re.compile(r"^(BUF|HB)")
NAME = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?")
FUNCTION = re.compile(r"[\w!*+() ]*")


class Netlist:
    def __init__(self, text):
        start = text.index("(", re.search(r"\bmodule\b", text).end())
        header_end = text.index(";", start) + 1
        self.header = text[:header_end]
        body_end = text.rindex("endmodule")
        self.trailer = text[body_end:]
        self.declarations = []
        self.instances = {}
        for statement in text[header_end:body_end].split(";"):
            if not statement.strip():
                continue
            match = INSTANCE.match(statement)
            if match and match.group(1) not in ("input", "output", "wire", "inout"):
                pins = {pin: net for pin, net in CONNECTION.findall(match.group(3))}
                self.instances[match.group(2)] = [match.group(1), pins]
            else:
                self.declarations.append(statement)

    def drivers(self, outputs):
        """Map each net to the instance and pin that drive it."""
        result = {}
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                if pin in outputs.get(master, ()):
                    result[net] = (name, pin)
        return result

    def loads(self):
        result = {}
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                result.setdefault(net, []).append((name, pin))
        return result

    def text(self):
        used = set()
        for master, pins in self.instances.values():
            for net in pins.values():
                used.update(name.split("[")[0] if not name.startswith("\\") else name for name in NAME.findall(net))
        parts = [self.header]
        for statement in self.declarations:
            match = WIRE.match(statement)
            if match and match.group(1) not in used:
                continue
            parts.append(statement + ";")
        for name, (master, pins) in self.instances.items():
            connections = ",\n    ".join(f".{pin}({net}{' ' if net.startswith(chr(92)) else ''})" for pin, net in pins.items())
            parts.append(f"\n {master} {name} ({connections});")
        parts.append("\n" + self.trailer)
        return "".join(parts)


def read_cells(liberty_files):
    """Map each cell of the libraries to its output pins, each with its
    function, or None for a pin of a sequential cell or macro."""
    result = {}
    for path in liberty_files:
        with (gzip.open(path, "rt") if path.endswith(".gz") else open(path)) as library:
            text = library.read()
        for cell in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text):
            end = text.find("\n  cell", cell.end())
            body = text[cell.end():end if end > 0 else len(text)]
            sequential = re.search(r"\b(ff|latch|clock_gating_integrated_cell|memory)\b", body) is not None
            pins = {}
            for pin in re.finditer(r"\b(?:pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)\s*\{([^{}]*)", body):
                if not re.search(r"direction\s*:\s*\"?output", pin.group(2)):
                    continue
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin.group(2))
                pins[pin.group(1)] = function.group(1) if function and not sequential else None
            result[cell.group(1)] = pins
    return result


def replace_net(netlist, old, new, skip=()):
    """Move every pin on net old, other than those of the skipped instances, to net new."""
    moved = 0
    for name, (master, pins) in netlist.instances.items():
        if name in skip:
            continue
        for pin, net in pins.items():
            if net == old:
                pins[pin] = new
                moved += 1
            elif net.startswith("{") and old in NAME.findall(net):
                pins[pin] = NAME.sub(lambda match: new if match.group(0) == old else match.group(0), net)
                moved += 1
    return moved


def remove_trunk(netlist, pattern):
    """Remove the inverters whose names match pattern, joining every net an even
    number of them from the root to the root."""
    trunk = {name for name in netlist.instances if re.fullmatch(pattern, name)}
    if not trunk:
        raise SystemExit(f"clock_reduce: no instance matches {pattern}")
    for name in trunk:
        master = netlist.instances[name][0]
        if not INVERTER.match(master):
            raise SystemExit(f"clock_reduce: {name} is a {master}, not an inverter")
    outputs = {netlist.instances[name][1]["Y"]: name for name in trunk}
    roots = {netlist.instances[name][1]["A"] for name in trunk} - set(outputs)
    if len(roots) != 1:
        raise SystemExit(f"clock_reduce: the trunk has {len(roots)} roots, wanted one")
    root = roots.pop()

    # Find the parity of every trunk net from the root
    loads = netlist.loads()
    parity = {root: 0}
    pending = [root]
    while pending:
        net = pending.pop()
        for name, pin in loads.get(net, []):
            if name in trunk and pin == "A":
                output = netlist.instances[name][1]["Y"]
                parity[output] = parity[net] + 1
                pending.append(output)
    unreached = set(outputs) - set(parity)
    if unreached:
        raise SystemExit(f"clock_reduce: {len(unreached)} trunk nets are not reached from {root}")

    # Refuse an odd net with a load outside the trunk
    for name, (master, pins) in netlist.instances.items():
        if name in trunk:
            continue
        for net in pins.values():
            odd = [part for part in NAME.findall(net) if parity.get(part, 0) % 2]
            if odd:
                raise SystemExit(f"clock_reduce: {odd[0]} inverts the clock and drives {name}")

    # Move the loads of even nets to the root
    moved = 0
    for net, count in parity.items():
        if net != root:
            moved += replace_net(netlist, net, root, skip=trunk)
    for name in trunk:
        del netlist.instances[name]
    print(f"clock_reduce: removed {len(trunk)} inverters between {root} and {moved} pins", file=sys.stderr)
    return root


def source(netlist, drivers, net):
    """Follow a net back through buffers and inverters to the net that feeds
    them, and give that net with the count of inverters modulo two."""
    inverted = 0
    while net in drivers:
        name, pin = drivers[net]
        master, pins = netlist.instances[name]
        if INVERTER.match(master):
            inverted ^= 1
        elif not BUFFER.match(master):
            break
        net = pins["A"]
    return f"{'!' if inverted else ''}{net}"


def cut_leaves(netlist, cells, drivers, net, depth, leaves):
    """Collect the nets at which the logic cone of a net is cut, depth cells
    back, looking through buffers and inverters."""
    base = source(netlist, drivers, net).lstrip("!")
    driver = drivers.get(base)
    function = cells[netlist.instances[driver[0]][0]].get(driver[1]) if driver else None
    if depth == 0 or function is None:
        leaves.add(base)
        return
    pins = netlist.instances[driver[0]][1]
    for pin in set(re.findall(r"[A-Za-z_]\w*", function)):
        cut_leaves(netlist, cells, drivers, pins[pin], depth - 1, leaves)


def cut_value(netlist, cells, drivers, net, depth, values, mask):
    """Give the truth table of a net over the leaves of its cone cut depth
    cells back."""
    name = source(netlist, drivers, net)
    base = name.lstrip("!")
    driver = drivers.get(base)
    function = cells[netlist.instances[driver[0]][0]].get(driver[1]) if driver else None
    if depth == 0 or function is None:
        value = values[base]
    else:
        pins = netlist.instances[driver[0]][1]
        inputs = {pin: cut_value(netlist, cells, drivers, pins[pin], depth - 1, values, mask)
                  for pin in set(re.findall(r"[A-Za-z_]\w*", function))}
        expression = re.sub(r"[A-Za-z_]\w*", lambda match: f"v[{match.group(0)!r}]", function)
        expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
        value = eval(expression, {}, {"v": inputs}) & mask
    return (~value & mask) if name.startswith("!") else value


def equal_over_cut(netlist, cells, drivers, first, second, depths=(1, 2, 3), limit=16):
    """Tell whether two nets are the same function of the nets at which both
    cones are cut a few cells back, as where a repair cloned or rebuilt the
    gates of an enable. Equal tables over one cut prove the nets equal, and
    nets that no cut shows equal count as different."""
    for depth in depths:
        leaves = set()
        cut_leaves(netlist, cells, drivers, first, depth, leaves)
        cut_leaves(netlist, cells, drivers, second, depth, leaves)
        if len(leaves) > limit:
            return False
        size = 1 << len(leaves)
        mask = (1 << size) - 1
        values = {}
        for index, name in enumerate(sorted(leaves)):
            block = (1 << (1 << index)) - 1
            pattern = 0
            for start in range(1 << index, size, 2 << index):
                pattern |= block << start
            values[name] = pattern
        if (cut_value(netlist, cells, drivers, first, depth, values, mask)
                == cut_value(netlist, cells, drivers, second, depth, values, mask)):
            return True
    return False


def cone_function(netlist, cells, drivers, net, limit=16):
    """Give the support (sequential outputs and inputs) of the logic cone of a
    net and its truth table over that support, or None for a larger cone."""
    support = []
    seen = set()
    pending = [net]
    while pending:
        current = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        driver = drivers.get(current)
        function = cells[netlist.instances[driver[0]][0]][driver[1]] if driver else None
        if function is None:
            support.append(current)
            if len(support) > limit:
                return None
            continue
        if not FUNCTION.fullmatch(function):
            raise SystemExit(f"clock_reduce: cannot read the function {function!r} of {netlist.instances[driver[0]][0]}")
        pending.extend(netlist.instances[driver[0]][1][pin] for pin in re.findall(r"[A-Za-z_]\w*", function))
    # Give each input its column of the truth table
    support.sort()
    size = 1 << len(support)
    mask = (1 << size) - 1
    values = {}
    for index, name in enumerate(support):
        block = (1 << (1 << index)) - 1
        pattern = 0
        for start in range(1 << index, size, 2 << index):
            pattern |= block << start
        values[name] = pattern

    def evaluate(current):
        if current not in values:
            name, pin = drivers[current]
            master, pins = netlist.instances[name]
            expression = cells[master][pin]
            expression = re.sub(r"[A-Za-z_]\w*", lambda match: f"v[{match.group(0)!r}]", expression)
            expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
            inputs = {pin_name: evaluate(pins[pin_name]) for pin_name in re.findall(r"[A-Za-z_]\w*", cells[master][pin])}
            values[current] = eval(expression, {}, {"v": inputs}) & mask
        return values[current]

    return tuple(support), evaluate(net)


def clock_sinks(netlist, cells, loads, net):
    """List the instances whose clock pins a net reaches through buffers."""
    sinks = []
    pending = [net]
    while pending:
        current = pending.pop()
        for name, pin in loads.get(current, []):
            master, pins = netlist.instances[name]
            if BUFFER.match(master) and pin == "A":
                pending.append(pins["Y"])
            elif pin not in cells[master]:
                sinks.append(name)
    return sinks


def merge_copies(netlist, cells, pattern, reference):
    """Merge each clock gate copy into the gate that clocks its registers in
    the reference netlist, once the two are shown to have the same clock,
    enable and test inputs."""
    for design in (netlist, reference):
        missing = {master for master, pins in design.instances.values()} - set(cells)
        if missing:
            raise SystemExit(f"clock_reduce: no library has {', '.join(sorted(missing))}")
    drivers = netlist.drivers(cells)
    copies = sorted(name for name in netlist.instances if re.fullmatch(pattern, name))
    if not copies:
        print(f"clock_reduce: no clock gate matches {pattern}, nothing to merge", file=sys.stderr)
        return

    # Find the gate of every register in the reference
    gate_of = {}
    reference_loads = reference.loads()
    for name, (master, pins) in reference.instances.items():
        if master.startswith("ICG"):
            for sink in clock_sinks(reference, cells, reference_loads, pins["GCLK"]):
                gate_of[sink] = name

    # Find the gate of each copy from its registers
    by_function = 0
    by_cut = 0
    loads = netlist.loads()
    for name in copies:
        master, pins = netlist.instances[name]
        sinks = clock_sinks(netlist, cells, loads, pins["GCLK"])
        owners = {gate_of.get(sink) for sink in sinks}
        if len(owners) != 1 or None in owners:
            raise SystemExit(f"clock_reduce: the registers of {name} have {len(owners)} gates in the reference")
        gate = owners.pop()
        if gate not in netlist.instances or not netlist.instances[gate][0].startswith("ICG"):
            raise SystemExit(f"clock_reduce: {gate} is not a clock gate of the netlist")
        gate_pins = netlist.instances[gate][1]
        if set(gate_pins) != set(pins):
            raise SystemExit(f"clock_reduce: {gate} and {name} have different pins")

        # Compare the inputs of copy and gate
        for pin in sorted(pins):
            if pin == "GCLK":
                continue
            if source(netlist, drivers, pins[pin]) == source(netlist, drivers, gate_pins[pin]):
                continue
            if equal_over_cut(netlist, cells, drivers, pins[pin], gate_pins[pin]):
                by_cut += 1
                continue
            copy_function = cone_function(netlist, cells, drivers, pins[pin])
            if copy_function is None or copy_function != cone_function(netlist, cells, drivers, gate_pins[pin]):
                raise SystemExit(f"clock_reduce: {name} and {gate} differ at {pin}")
            by_function += 1

        # Hang the copy's registers on the gate
        del netlist.instances[name]
        replace_net(netlist, pins["GCLK"], gate_pins["GCLK"])
    print(f"clock_reduce: merged {len(copies)} clock gate copies into the gates of their registers"
          f" (inputs equal over a cut of their cones: {by_cut}, by truth table: {by_function})", file=sys.stderr)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--liberty", nargs="+", default=[])
    parser.add_argument("--trunk", help="names of trunk inverters to remove (regular expression)")
    parser.add_argument("--copies", help="names of clock gate copies to merge (regular expression)")
    parser.add_argument("--reference", help="netlist before the copies, which gives the gate of each register")
    arguments = parser.parse_args()
    with open(arguments.netlist) as netlist_file:
        netlist = Netlist(netlist_file.read())
    print(f"clock_reduce: read {len(netlist.instances)} instances of {arguments.netlist}", file=sys.stderr)

    # Apply the reductions asked for
    if arguments.trunk:
        remove_trunk(netlist, arguments.trunk)
    if arguments.copies:
        if not arguments.reference:
            raise SystemExit("clock_reduce: --copies needs --reference")
        with open(arguments.reference) as reference_file:
            reference = Netlist(reference_file.read())
        cells = read_cells(arguments.liberty)
        merge_copies(netlist, cells, arguments.copies, reference)
    sys.stdout.write(netlist.text())


if __name__ == "__main__":
    main()
