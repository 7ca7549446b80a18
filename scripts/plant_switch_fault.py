#!/usr/bin/env python3
"""Copy of the routed netlist with one fault planted in the clock muxes."""

import argparse
import re
import sys

# The rate mux's clk_lo side carries every fault but the unconnected
# enable, so that they show in the hi to lo and lo to hi switches.
FAULTS = {
    "enable_on": "the clk_lo enable synchronizer resets to 1 (its reset and set pins swapped)",
    "stage_removed": "the clk_lo enable synchronizer loses its first stage (its output flop reads the request)",
    "running_bypassed": "the clk_lo side requests its clock on the clk_hi enable instead of the clk_hi running flag",
    "request_stuck": "the clk_lo request is tied low",
    "enable_open": "the clk_hi clock gate enable is left unconnected",
    "enable_high": "the clk_lo clock gate enable is tied high",
    "combine_glitch": "the scan input of the test mux combine drops for the NOR delay at each clk_hi gate rise",
}


def fail(message):
    print(f"plant_switch_fault: {message}", file=sys.stderr)
    sys.exit(1)


def find_cell(text, prefix, flop=True):
    pattern = re.compile(r"^\s*(\w+)\s+\\(" + re.escape(prefix) + r"(\$\S*)?)\s*\((.*?)\);", re.M | re.S)
    found = [match for match in pattern.finditer(text)
             if not flop or match.group(1).startswith(("DFF", "SDF"))]
    if len(found) != 1:
        fail(f"{len(found)} cells match {prefix}")
    return found[0]


def pin_net(match, pin):
    found = re.search(r"\." + pin + r"\(([^()]*)\)", match.group(4))
    if not found:
        fail(f"{match.group(2)} has no pin {pin}")
    return found.group(1).strip()


def set_pins(text, match, changes):
    body = match.group(4)
    for pin, net in changes.items():
        body, count = re.subn(r"\." + pin + r"\([^()]*\)", f".{pin}({net})", body)
        if count != 1:
            fail(f"pin {pin} of {match.group(2)} found {count} times")
    return text[:match.start(4)] + body + text[match.end(4):]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("fault", choices=sorted(FAULTS))
    parser.add_argument("out")
    args = parser.parse_args()
    with open(args.netlist) as handle:
        text = handle.read()

    rate = "u_clock.u_rate_mux"
    if args.fault == "enable_on":
        cell = find_cell(text, f"{rate}.u_sync_b.q")
        text = set_pins(text, cell, {"RESETN": pin_net(cell, "SETN"), "SETN": pin_net(cell, "RESETN")})
    elif args.fault == "stage_removed":
        meta = find_cell(text, f"{rate}.u_sync_b.meta")
        cell = find_cell(text, f"{rate}.u_sync_b.q")
        text = set_pins(text, cell, {"D": pin_net(meta, "D")})
    elif args.fault == "running_bypassed":
        running = pin_net(find_cell(text, f"{rate}.running_a"), "QN")
        enable = pin_net(find_cell(text, f"{rate}.u_sync_a.q"), "QN")
        request = pin_net(find_cell(text, f"{rate}.u_sync_b.meta"), "D")

        # Rewire the cell that forms the clk_lo request
        output = text.find(f".Y({request})")
        if output < 0:
            fail(f"no cell drives the request net {request}")
        start = text.rfind(";", 0, output) + 1
        pattern = re.compile(r"\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S)
        makers = [m for m in [pattern.match(text, start)] if m and m.end() > output]
        if len(makers) != 1 or f"({running})" not in makers[0].group(3):
            fail(f"the request net {request} is not formed from {running} by one cell")
        maker = makers[0]
        body = maker.group(3).replace(f"({running})", f"({enable})")
        text = text[:maker.start(3)] + body + text[maker.end(3):]
    elif args.fault == "request_stuck":
        low = pin_net(find_cell(text, f"{rate}.u_gate_b.u_cell", flop=False), "SE")
        cell = find_cell(text, f"{rate}.u_sync_b.meta")
        text = set_pins(text, cell, {"D": low})
    elif args.fault == "enable_high":
        high = pin_net(find_cell(text, f"{rate}.running_a"), "SETN")
        cell = find_cell(text, f"{rate}.u_gate_b.u_cell", flop=False)
        text = set_pins(text, cell, {"ENA": high})
    elif args.fault == "combine_glitch":
        # Form the glitch from the clk_hi gate output and the NOR output
        # behind it, which are both high for one NOR delay after each rise.
        # The two added cells have no delays of their own. The combine NAND
        # turns the dip into a pulse narrower than its own delay, in the low
        # phase of core_clk, so that inertial delays swallow it there.
        gated = pin_net(find_cell(text, f"{rate}.u_gate_a.u_cell", flop=False), "GCLK")
        nor = pin_net(find_cell(text, f"{rate}.u_combine.g_nor.u_nor", flop=False), "Y")
        nand = find_cell(text, "u_clock.u_test_mux.u_combine.g_nand.u_nand", flop=False)
        scan_side = pin_net(nand, "B")
        text = set_pins(text, nand, {"B": "combine_glitch_b"})
        end = text.rfind("endmodule")
        if end < 0:
            fail("no endmodule in the netlist")
        added = (" wire combine_glitch_n;\n wire combine_glitch_b;\n"
                 f" NAND2x2_ASAP7_75t_R combine_glitch_nand (.A({gated}), .B({nor}), .Y(combine_glitch_n));\n"
                 f" AND2x2_ASAP7_75t_R combine_glitch_and (.A({scan_side}), .B(combine_glitch_n), "
                 ".Y(combine_glitch_b));\n")
        text = text[:end] + added + text[end:]
    elif args.fault == "enable_open":
        cell = find_cell(text, f"{rate}.u_gate_a.u_cell", flop=False)
        text = set_pins(text, cell, {"ENA": ""})

    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"plant_switch_fault: {args.fault}: {FAULTS[args.fault]}, written to {args.out}")


if __name__ == "__main__":
    main()
