#!/usr/bin/env python3
# Expected scan capture of a stitched netlist

import argparse
import collections
import gzip
import random
import re
import sys
import time

X = 2
NOT = (1, 0, X)


def log(message):
    print(f"capture: {message}", flush=True)


def fail(message):
    print(f"capture: FAIL, {message}", flush=True)
    sys.exit(1)


def and_values(*values):
    if 0 in values:
        return 0
    return X if X in values else 1


def or_values(*values):
    if 1 in values:
        return 1
    return X if X in values else 0


def xor_values(*values):
    if X in values:
        return X
    result = 0
    for value in values:
        result ^= value
    return result


# Liberty functions
TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_]*)|([01])|(.))")


def compile_function(text, pins):
    tokens = []
    for name, constant, symbol in TOKEN.findall(text):
        if name:
            tokens.append(("name", name))
        elif constant:
            tokens.append(("const", constant))
        elif symbol.strip():
            tokens.append(("op", symbol))
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else ("end", "")

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        terms = [parse_xor()]
        while peek() in (("op", "+"), ("op", "|")):
            take()
            terms.append(parse_xor())
        return terms[0] if len(terms) == 1 else f"O({', '.join(terms)})"

    def parse_xor():
        terms = [parse_and()]
        while peek() == ("op", "^"):
            take()
            terms.append(parse_and())
        return terms[0] if len(terms) == 1 else f"E({', '.join(terms)})"

    def parse_and():
        terms = [parse_unary()]
        while True:
            kind, value = peek()
            if (kind, value) in (("op", "*"), ("op", "&")):
                take()
            elif not (kind in ("name", "const") or (kind, value) in (("op", "!"), ("op", "("))):
                break
            terms.append(parse_unary())
        return terms[0] if len(terms) == 1 else f"A({', '.join(terms)})"

    def parse_unary():
        if peek() == ("op", "!"):
            take()
            return f"N[{parse_unary()}]"
        kind, value = take()
        if kind == "name":
            if value not in pins:
                raise ValueError(f"unknown pin {value} in '{text}'")
            code = f"v[{pins.index(value)}]"
        elif kind == "const":
            code = value
        elif (kind, value) == ("op", "("):
            code = parse_or()
            if take() != ("op", ")"):
                raise ValueError(f"unbalanced '{text}'")
        else:
            raise ValueError(f"cannot read '{text}'")
        while peek() == ("op", "'"):
            take()
            code = f"N[{code}]"
        return code

    code = parse_or()
    if position != len(tokens):
        raise ValueError(f"trailing text in '{text}'")
    return eval(f"lambda v: {code}", {"A": and_values, "O": or_values, "E": xor_values, "N": NOT})


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.functions = {}
        self.outputs = []
        self.state = None
        self.next_state = None
        self.gate = False


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            depth = 0
            cell = None
            cell_depth = 0
            pin = None
            pin_depth = 0
            ff_depth = 0
            for line in stream:
                stripped = line.strip()
                match = re.match(r"cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", stripped)
                if match and cell is None:
                    cell = Cell(match.group(1)) if match.group(1) in wanted else None
                    cell_depth = depth + 1
                elif cell is not None:
                    match = re.match(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", stripped)
                    if match and depth == cell_depth:
                        pin = match.group(1)
                        pin_depth = depth + 1
                    match = re.match(r"ff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{", stripped)
                    if match and depth == cell_depth:
                        cell.state = (match.group(1), match.group(2))
                        ff_depth = depth + 1
                    if re.match(r"clock_gating_integrated_cell\s*:", stripped):
                        cell.gate = True
                    if pin is not None and depth == pin_depth:
                        match = re.match(r"direction\s*:\s*\"?(\w+)", stripped)
                        if match and match.group(1) == "input":
                            cell.inputs.append(pin)
                        if match and match.group(1) == "output":
                            cell.outputs.append(pin)
                        match = re.match(r"function\s*:\s*\"(.*)\"", stripped)
                        if match:
                            cell.functions[pin] = match.group(1)
                    if cell.state is not None and depth == ff_depth:
                        match = re.match(r"next_state\s*:\s*\"(.*)\"", stripped)
                        if match:
                            cell.next_state = match.group(1)
                depth += line.count("{") - line.count("}")
                if pin is not None and depth < pin_depth:
                    pin = None
                if cell is not None and depth < cell_depth:
                    cells[cell.name] = cell
                    cell = None
    return cells


# Netlist reading
def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        match = re.match(r"\\(\S+)\s*(\[\d+\])?$", text)
        if not match:
            raise ValueError(f"cannot read net '{text}'")
        return match.group(1) + (match.group(2) or "")
    return re.sub(r"\s+", "", text)


def split_connections(body):
    # Read .PIN(expression) pairs, where escaped names end at white space
    pairs = []
    position = 0
    while True:
        start = body.find(".", position)
        if start < 0:
            return pairs
        opening = body.index("(", start)
        pin = body[start + 1:opening].strip()
        level = 1
        cursor = opening + 1
        while level:
            char = body[cursor]
            if char == "\\":
                while not body[cursor].isspace():
                    cursor += 1
                continue
            if char == "(":
                level += 1
            elif char == ")":
                level -= 1
            cursor += 1
        expression = body[opening + 1:cursor - 1].strip()
        if expression.startswith("{"):
            nets = [net_name(part) for part in expression[1:-1].split(",") if part.strip()]
        elif expression:
            nets = [net_name(expression)]
        else:
            nets = []
        pairs.append((pin, nets))
        position = cursor


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    ports = {"input": [], "output": []}
    instances = []
    for statement in text.split(";"):
        statement = statement.strip()
        statement = re.sub(r"^endmodule\b", "", statement).strip()
        if not statement or statement.startswith("module"):
            continue
        match = re.match(r"(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
        if match:
            kind = match.group(1)
            if kind in ports:
                for name in match.group(5).split(","):
                    name = net_name(name)
                    if match.group(2):
                        high, low = int(match.group(3)), int(match.group(4))
                        for bit in range(min(high, low), max(high, low) + 1):
                            ports[kind].append(f"{name}[{bit}]")
                    else:
                        ports[kind].append(name)
            continue
        match = re.match(r"([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", statement, re.S)
        if not match:
            raise ValueError(f"cannot read statement '{statement[:120]}'")
        instances.append((match.group(1), net_name(match.group(2)), split_connections(match.group(3))))
    return ports, instances


def main():
    parser = argparse.ArgumentParser(description="expected scan capture of a stitched netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--clock-root", required=True, help="INSTANCE/PIN that drives the core clock tree")
    parser.add_argument("--hold", nargs="*", default=[], help="PORT=VALUE held during capture")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True, help="prefix of the pattern files")
    args = parser.parse_args()
    started = time.time()

    # Read the netlist and the functions of its cells
    ports, instances = read_netlist(args.netlist)
    log(f"{len(instances)} instances, {len(ports['input'])} input and {len(ports['output'])} output bits "
        f"in {args.netlist}")
    used = {kind for kind, _, _ in instances}
    library = read_liberty(args.liberty, used)
    log(f"{len(library)} of {len(used)} cell types found in {len(args.liberty)} Liberty files")

    # Sort the instances into logic, registers, clock gates and macros
    drivers = {}
    loads = collections.defaultdict(list)
    logic = []
    registers = []
    macro_nets = set()
    macros = 0
    for kind, name, pairs in instances:
        cell = library.get(kind)
        connections = {pin: nets for pin, nets in pairs}
        if cell is None:
            if not kind.startswith("fake"):
                if any(nets for nets in connections.values()):
                    fail(f"{name}: cell {kind} has no Liberty function")
                continue
            macros += 1
            for nets in connections.values():
                macro_nets.update(nets)
            continue
        pins = {}
        for pin, nets in connections.items():
            if len(nets) != 1:
                fail(f"{name}: pin {pin} of {kind} joins {len(nets)} nets")
            pins[pin] = nets[0]
        entry = (kind, name, pins)
        for pin in cell.outputs:
            if pin in pins:
                if pins[pin] in drivers:
                    fail(f"net {pins[pin]} has two drivers")
                drivers[pins[pin]] = (name, pin)
        if cell.state:
            registers.append(entry)
        else:
            logic.append(entry)
            for pin in cell.inputs:
                if pin in pins:
                    loads[pins[pin]].append(len(logic) - 1)

    # Compile each function once
    functions = {}
    for kind in {entry[0] for entry in logic + registers}:
        cell = library[kind]
        pins = cell.inputs + ([cell.state[0], cell.state[1]] if cell.state else [])
        try:
            compiled = {pin: compile_function(text, pins) for pin, text in cell.functions.items()}
            if cell.state:
                compiled["next"] = compile_function(cell.next_state, cell.inputs)
        except ValueError as error:
            fail(f"{kind}: {error}")
        if cell.gate:
            # Take an integrated clock gate as its clock ANDed with the enables,
            # since with zero delay the latch holds the enables of the cycle
            clock = [pin for pin in cell.inputs if pin in ("CLK", "CK", "GCK")]
            enables = [cell.inputs.index(pin) for pin in cell.inputs if pin not in clock]
            if len(clock) != 1 or len(cell.outputs) != 1:
                fail(f"{kind}: clock gate pins {cell.inputs} {cell.outputs}")
            clock_index = cell.inputs.index(clock[0])
            output = cell.outputs[0]
            compiled = {output: lambda v, c=clock_index, e=enables: and_values(v[c], or_values(*(v[i] for i in e)))}
        functions[kind] = (cell.inputs, compiled)

    # Order the logic from its sources
    root_name, root_pin = args.clock_root.rsplit("/", 1)
    root_net = None
    for kind, name, pins in logic:
        if name == root_name:
            root_net = pins.get(root_pin)
    if root_net is None:
        fail(f"no clock root {args.clock_root}")
    driver_index = {}
    for index, (kind, name, pins) in enumerate(logic):
        for pin in functions[kind][1]:
            if pin in pins:
                driver_index[pins[pin]] = index
    pending = [0] * len(logic)
    for index, (kind, name, pins) in enumerate(logic):
        for pin in functions[kind][0]:
            net = pins.get(pin)
            if net in driver_index and net != root_net:
                pending[index] += 1
    order = [index for index, count in enumerate(pending) if count == 0]
    for index in order:
        kind, name, pins = logic[index]
        for pin in functions[kind][1]:
            net = pins.get(pin)
            if net is None or net == root_net:
                continue
            for load in loads[net]:
                pending[load] -= 1
                if pending[load] == 0:
                    order.append(load)
    if len(order) != len(logic):
        fail(f"{len(logic) - len(order)} cells lie on combinational loops")

    # Classify the single-input cells that chain links may pass through
    def link_polarity(kind):
        inputs, compiled = functions[kind]
        if len(inputs) != 1 or len(compiled) != 1:
            return None
        function = next(iter(compiled.values()))
        table = (function([0]), function([1]))
        return {(0, 1): 0, (1, 0): 1}.get(table)

    register_by_si = {}
    for entry in registers:
        if "SI" in entry[2]:
            register_by_si[entry[2]["SI"]] = register_by_si.get(entry[2]["SI"], []) + [entry]
    outputs = set(ports["output"])

    def follow(net):
        # Find the scan input or scan output that a net reaches through buffers and inverters
        reached = []
        frontier = [(net, 0)]
        while frontier:
            current, parity = frontier.pop()
            for entry in register_by_si.get(current, []):
                reached.append(("flop", entry, parity))
            if current in outputs and current.startswith("scan_out["):
                reached.append(("port", current, parity))
            for load in loads.get(current, []):
                kind, name, pins = logic[load]
                polarity = link_polarity(kind)
                if polarity is None:
                    continue
                output = pins.get(next(iter(functions[kind][1])))
                if output is not None:
                    frontier.append((output, parity ^ polarity))
        return reached

    # Trace every chain from its scan input
    scan_kinds = {}
    for kind, _, _ in registers:
        cell = library[kind]
        if "SI" not in cell.inputs:
            continue
        inputs = cell.inputs
        shift = functions[kind][1]["next"]
        values = {"SE": 1, "D": X}
        shift_zero = shift([0 if pin == "SI" else values.get(pin, X) for pin in inputs])
        shift_one = shift([1 if pin == "SI" else values.get(pin, X) for pin in inputs])
        output_pins = [pin for pin in cell.functions if pin not in ("next",)]
        if len(output_pins) != 1 or {shift_zero, shift_one} != {0, 1}:
            fail(f"{kind}: cannot read its shift function")
        output = functions[kind][1][output_pins[0]]
        state_pins = len(inputs)
        out_zero = output([X] * state_pins + [0, 1])
        scan_kinds[kind] = (shift_zero, out_zero, output_pins[0])

    chains = []
    on_chain = set()
    for chain in range(args.chains):
        links = []
        reached = follow(f"scan_in[{chain}]")
        while True:
            if len(reached) != 1:
                fail(f"chain {chain}: link {len(links)} reaches {len(reached)} scan inputs or outputs")
            what, target, parity = reached[0]
            if what == "port":
                if target != f"scan_out[{chain}]":
                    fail(f"chain {chain} ends at {target}")
                chains.append((links, parity))
                break
            kind, name, pins = target
            if name in on_chain:
                fail(f"chain {chain}: {name} is on a chain twice")
            on_chain.add(name)
            links.append((target, parity))
            reached = follow(pins[scan_kinds[kind][2]])
    lengths = [len(links) for links, _ in chains]
    longest = max(lengths)
    scan_registers = [entry for entry in registers if entry[0] in scan_kinds]
    log(f"{len(chains)} chains of {min(lengths)} to {longest} flops, {sum(lengths)} flops on them, "
        f"{len(scan_registers)} scan flops, {len(registers) - len(scan_registers)} other flops and {macros} macros "
        "in the netlist")
    if len(on_chain) != len(scan_registers):
        fail(f"{len(scan_registers) - len(on_chain)} scan flops are on no chain")

    # Load a random pattern
    # The first flop takes the scan input's bit at each edge, and each later
    # flop the previous flop's output, with the parity of the buffers and
    # inverters of the link between them.
    generator = random.Random(args.seed)
    pattern = [[generator.randint(0, 1) for _ in range(args.chains)] for _ in range(longest)]
    state = {}
    for chain, (links, _) in enumerate(chains):
        inversion = 0
        for position, ((kind, name, pins), parity) in enumerate(links):
            shift_zero, out_zero, _ = scan_kinds[kind]
            if position > 0:
                inversion ^= scan_kinds[links[position - 1][0][0]][1]
            inversion ^= parity ^ shift_zero
            edge = longest - position
            state[name] = pattern[edge - 1][chain] ^ inversion
    log(f"loaded {len(state)} flops from a {longest}-cycle pattern, seed {args.seed}")

    # Evaluate the logic before and after the capture edge
    held = {}
    for item in args.hold:
        port, value = item.split("=")
        if value not in ("0", "1") or not any(name == port or name.startswith(port + "[") for name in ports["input"]):
            fail(f"cannot hold '{item}'")
        held[port] = int(value)
    sources_macro = 1
    sources_flop = 2
    sources_input = 4
    sources_undriven = 8

    def evaluate(root_value):
        values = {}
        origin = {}
        for port in ports["input"]:
            bus = port.split("[")[0]
            if port in held or bus in held:
                values[port] = held.get(port, held.get(bus))
            else:
                values[port] = X
                origin[port] = sources_input
        for kind, name, pins in registers:
            inputs, compiled = functions[kind]
            for pin, function in compiled.items():
                if pin == "next" or pin not in pins:
                    continue
                if name in state:
                    bit = state[name]
                    values[pins[pin]] = function([X] * len(inputs) + [bit, NOT[bit]])
                else:
                    values[pins[pin]] = X
                    origin[pins[pin]] = sources_flop
        values[root_net] = root_value

        def read(net):
            value = values.get(net)
            if value is None:
                value = X
                values[net] = X
                origin[net] = sources_macro if net in macro_nets else sources_undriven
            return value

        for index in order:
            kind, name, pins = logic[index]
            inputs, compiled = functions[kind]
            vector = [read(pins[pin]) if pin in pins else X for pin in inputs]
            for pin, function in compiled.items():
                net = pins.get(pin)
                if net is None or net == root_net:
                    continue
                value = function(vector)
                values[net] = value
                if value == X:
                    source = 0
                    for pin_in in inputs:
                        if pin_in in pins:
                            source |= origin.get(pins[pin_in], 0)
                    origin[net] = source or sources_undriven
        return values, origin, read

    before, origin, read_before = evaluate(0)
    after, _, read_after = evaluate(1)

    # Find the clock gate that a clock pin hangs on, through buffers
    logic_by_name = {name: (kind, pins) for kind, name, pins in logic}

    def clock_gate_of(net):
        for _ in range(64):
            driver = drivers.get(net)
            if driver is None or driver[0] not in logic_by_name:
                return None
            kind, pins = logic_by_name[driver[0]]
            if library[kind].gate:
                return driver[0]
            inputs = [pin for pin in library[kind].inputs if pin in pins]
            if len(inputs) != 1:
                return None
            net = pins[inputs[0]]
        return None

    # Capture each scan flop whose clock rises
    # For each clock gate, count the flops that it holds at values other than
    # those they would take, which show a gate that opens when it should not.
    revealing = collections.Counter()
    captured = {}
    masked = collections.Counter()
    masked_modules = collections.Counter()
    held_count = 0
    clocked_count = 0
    for kind, name, pins in scan_registers:
        inputs, compiled = functions[kind]
        clock_before = read_before(pins["CLK"])
        clock_after = read_after(pins["CLK"])
        vector = [read_before(pins[pin]) if pin in pins else X for pin in inputs]
        following = compiled["next"](vector)
        old = state[name]
        if (clock_before, clock_after) == (0, 1):
            new = following
            clocked_count += 1
        elif clock_before == clock_after and clock_before != X:
            new = old
            held_count += 1
            if following != X and following != old:
                gate = clock_gate_of(pins["CLK"])
                if gate is not None:
                    revealing[gate] += 1
        else:
            new = old if following == old else X
            if new == X:
                masked["clock"] += 1
        if new == X and following == X:
            source = 0
            for pin in inputs:
                if pin in pins and read_before(pins[pin]) == X:
                    source |= origin.get(pins[pin], sources_undriven)
            for flag, label in ((sources_macro, "macro"), (sources_flop, "flop"), (sources_input, "input"),
                                (sources_undriven, "undriven")):
                if source & flag:
                    masked[label] += 1
        if new == X:
            masked_modules[name.split(".")[0]] += 1
        captured[name] = new
    unknown = sum(1 for value in captured.values() if value == X)
    log(f"capture edge reaches {clocked_count} flops, {held_count} are held by their clock gates")
    with open(f"{args.out}_gates.txt", "w") as stream:
        for gate, count in sorted(revealing.items(), key=lambda item: (-item[1], item[0])):
            stream.write(f"{gate} {count}\n")
    if revealing:
        gate, count = min(revealing.items(), key=lambda item: (-item[1], item[0]))
        log(f"{len(revealing)} clock gates hold flops that an open gate would change, most {count} at {gate}")
    log(f"{unknown} flops masked: " + ", ".join(f"{count} fed by {label}" for label, count in sorted(masked.items())))
    log("masked by module: " + ", ".join(f"{module} {count}" for module, count in masked_modules.most_common()))
    with open(f"{args.out}_masked.txt", "w") as stream:
        for name in sorted(name for name, value in captured.items() if value == X):
            stream.write(name + "\n")
    others = sum(count for label, count in masked.items() if label != "macro")
    if others:
        fail(f"{others} flops are masked for another cause than a macro output, listed in {args.out}_masked.txt")

    # Unload: what each scan output shows before edge t of the shift
    expected = [[X] * args.chains for _ in range(longest)]
    for chain, (links, out_parity) in enumerate(chains):
        count = len(links)
        for shift in range(count):
            position = count - 1 - shift
            value = captured[links[position][0][1]]
            if value == X:
                continue
            inversion = 0
            for later in range(position + 1, count):
                kind = links[later][0][0]
                inversion ^= scan_kinds[links[later - 1][0][0]][1] ^ links[later][1] ^ scan_kinds[kind][0]
            inversion ^= scan_kinds[links[count - 1][0][0]][1] ^ out_parity
            expected[shift][chain] = value ^ inversion

    # Write the load, the expected unload and its care mask, chain 0 rightmost
    with open(f"{args.out}_load.mem", "w") as stream:
        for row in pattern:
            stream.write("".join(str(bit) for bit in reversed(row)) + "\n")
    with open(f"{args.out}_expect.mem", "w") as stream:
        for row in expected:
            stream.write("".join("0" if bit == X else str(bit) for bit in reversed(row)) + "\n")
    with open(f"{args.out}_care.mem", "w") as stream:
        for row in expected:
            stream.write("".join("0" if bit == X else "1" for bit in reversed(row)) + "\n")
    compared = sum(1 for row in expected for bit in row if bit != X)
    with open(f"{args.out}_summary.txt", "w") as stream:
        stream.write(f"cycles {longest}\nchains {len(chains)}\nflops {sum(lengths)}\ncompared {compared}\n"
                     f"masked {unknown}\n")
        for chain, length in enumerate(lengths):
            stream.write(f"chain {chain} {length}\n")
    log(f"{compared} bits to compare over {longest} unload cycles, written to {args.out}_*.mem "
        f"in {time.time() - started:.0f} s")


if __name__ == "__main__":
    main()
