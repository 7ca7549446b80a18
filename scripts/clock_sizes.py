#!/usr/bin/env python3
"""Clock cell sizes for the duty-cycle budget."""

import argparse
import csv
import heapq
import os
import subprocess
import sys

CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
TRUNK_COUNTS = [1, 2, 2, 4, 8, 16]
TRUNK_CELLS = [
    ["INVx3", "INVx4", "INVx5", "INVx6", "INVx8", "INVx11"],
    ["INVx8", "INVx11", "INVx13"],
    ["INVx4", "INVx5", "INVx6", "INVx8", "INVx11", "INVx13"],
    ["INVx4", "INVx5", "INVx6", "INVx8", "INVx11", "INVx13"],
    ["INVx6", "INVx8", "INVx11", "INVx13"],
    ["INVx4", "INVx5", "INVx6", "INVx8", "INVx11", "INVx13"],
]
MUX_CELLS = [
    ("clk_hi_port_buffer", ["BUFx6f", "BUFx8", "BUFx10", "BUFx12f"]),
    ("u_clock.u_rate_mux.u_gate_a.u_cell", ["ICGx4DC", "ICGx5p33DC", "ICGx8DC"]),
    ("u_clock.u_rate_mux.u_combine.g_nor.u_nor", ["NOR2x2", "NOR2x1p5", "NOR2x1"]),
    ("u_clock.u_rate_mux.u_combine.g_nor.u_inv", ["INVx3", "INVx4", "INVx6", "INVx8"]),
    ("u_clock.u_test_mux.u_gate_a.u_cell", ["ICGx4DC", "ICGx5p33DC", "ICGx8DC"]),
    ("u_clock.u_test_mux.u_combine.g_nand.u_inv_a", ["INVx2", "INVx3", "INVx4"]),
    ("u_clock.u_test_mux.u_combine.g_nand.u_nand", ["NAND2x2", "NAND2x1p5"]),
]
TREE_CELLS = ["BUFx12f", "BUFx6f", "BUFx10", "BUFx16f"]
GATE_CELLS = ["ICGx8DC", "ICGx6p67DC", "ICGx5p33DC"]

# These clock gates share one outline and the same pin and blockage shapes,
# so the routed layout takes any of them in place of another
ECO_GATE_CELLS = ["ICGx2p67DC", "ICGx4DC", "ICGx5p33DC", "ICGx6p67DC", "ICGx8DC"]
ECO_MUX_GATES = ["u_clock.u_rate_mux.u_gate_a.u_cell", "u_clock.u_test_mux.u_gate_a.u_cell"]


class Session:
    """One router session that times the layout at one corner."""

    def __init__(self, args, corner):
        env = dict(os.environ, SIZES_CORNER=corner, SIZES_DB=args.db,
                   SIZES_SPEF=os.path.join(args.spef_dir, f"fxs_top_{CORNERS[corner]}.spef"),
                   SIZES_PINS=args.pins_file)
        self.corner = corner
        self.process = subprocess.Popen([args.router, "-no_init", "-no_splash", "-threads", "1"],
                                        stdin=subprocess.PIPE, stdout=subprocess.PIPE,
                                        stderr=subprocess.STDOUT, text=True, env=env)

    def send(self, command):
        self.process.stdin.write(command + '\nputs "\\nclock_sizes_end"\n')
        self.process.stdin.flush()

    def receive(self):
        lines = []
        while True:
            line = self.process.stdout.readline()
            if not line:
                sys.exit(f"clock_sizes: the {self.corner} session ended: {''.join(lines[-5:])}")
            if line.strip() == "clock_sizes_end":
                return lines
            lines.append(line)

    def tagged(self, tag):
        for line in self.receive():
            if line.startswith(tag + " "):
                return line.split()[1:]
        sys.exit(f"clock_sizes: the {self.corner} session gave no {tag} line")


def run_all(sessions, command, tag=None):
    for session in sessions:
        session.send(command)
    if tag is None:
        for session in sessions:
            session.receive()
        return None
    return [session.tagged(tag) for session in sessions]


def score(phases, period, bound, first_sink, sink_margin):
    """Give the least margin to the bound, and a score that also weighs the next worst.

    The sinks come last in each list. A sink under the bound plus its own
    margin costs far more than any other pin, so that the registers keep
    their phases while the tree's inner nodes take what is left.
    """
    margins = []
    worst = None
    worst_sink = None
    for corner, values in phases.items():
        for index, high in enumerate(values):
            margin = min(high, period - high) - bound
            margins.append(margin)
            if worst is None or margin < worst[0]:
                worst = (margin, corner, index, high)
            if index >= first_sink and (worst_sink is None or margin < worst_sink):
                worst_sink = margin
    lowest = heapq.nsmallest(30, margins)
    return worst[0] + 0.3 * sum(lowest) / len(lowest) - 20.0 * max(0.0, sink_margin - worst_sink), worst + (worst_sink,)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--router", required=True)
    parser.add_argument("--db", required=True)
    parser.add_argument("--spef-dir", required=True)
    parser.add_argument("--stage-dir", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--passes", type=int, default=2)
    parser.add_argument("--gates-only", action="store_true",
                        help="size only the clock gates, within one outline, for the routed layout's ECO table")
    parser.add_argument("--period", type=float, default=709.0)
    parser.add_argument("--bound", type=float, default=350.0)
    parser.add_argument("--max-insertion", type=float, default=440.0)
    parser.add_argument("--insertion-limit", type=float, default=450.0)
    parser.add_argument("--insertion-guard", type=float, default=10.0)
    parser.add_argument("--max-skew", type=float, default=48.0)
    # A rebuild with new sizes moved the sinks' phases by up to 1.6 ps
    parser.add_argument("--sink-margin", type=float, default=2.0)
    args = parser.parse_args()

    # Take the pins and tree buffers of the stage tables' extreme paths
    pins = set()
    buffers = set()
    gates = set()
    for corner in CORNERS:
        path = os.path.join(args.stage_dir, f"hi_{corner}.csv")
        if not os.path.exists(path):
            sys.exit(f"clock_sizes: {path} is missing, make stage-table writes it")
        with open(path, newline="") as table:
            for row in csv.DictReader(table):
                if not row["path"].split(":")[0] in ("high", "low", "worst"):
                    continue
                if row["judged"] == "yes" and row["kind"] in ("tree", "gate", "sink"):
                    pins.add(row["pin"])
                if row["kind"] == "tree" and row["cell"].startswith("BUFx"):
                    buffers.add(row["pin"].rsplit("/", 1)[0])
                if row["kind"] == "gate" and row["cell"].startswith("ICGx"):
                    gates.add(row["pin"].rsplit("/", 1)[0])
    if not pins:
        sys.exit("clock_sizes: the stage tables list no pin below the taps")
    os.makedirs(args.work, exist_ok=True)
    args.pins_file = os.path.join(args.work, "pins.txt")
    with open(args.pins_file, "w") as listed:
        listed.write("\n".join(sorted(pins)) + "\n")

    # Start a session at each corner
    sessions = [Session(args, corner) for corner in CORNERS]
    run_all(sessions, "source scripts/clock_sizes.tcl")
    names = run_all(sessions[:1], 'puts "names [names]"', "names")[0]
    first_sink = len(names) - int(run_all(sessions[:1], 'puts "sinks [sink_count]"', "sinks")[0][0])
    print(f"clock_sizes: {len(names)} judged pins a corner, {len(buffers)} tree buffers and {len(gates)} clock gates"
          " on the extreme paths")

    # Choose the cells to size
    # The ECO table changes only clock gates within their outline, so the
    # routed wires stay and the search's figures hold for the result.
    if args.gates_only:
        variables = [(name, ECO_GATE_CELLS) for name in ECO_MUX_GATES + sorted(gates)]
        fixed = []
    else:
        variables = list(MUX_CELLS)
        for level, count in enumerate(TRUNK_COUNTS):
            variables += [(f"clktrunk_{level}_{index}", TRUNK_CELLS[level]) for index in range(count)]
        fixed = [name for name, _ in variables]
        variables += [(name, TREE_CELLS) for name in sorted(buffers)]
        variables += [(name, GATE_CELLS) for name in sorted(gates)]

    def measure():
        values = run_all(sessions, 'puts "phases [phases]"', "phases")
        timing = run_all(sessions, 'puts "arrivals [arrivals]"', "arrivals")
        value, worst = score({session.corner: [float(value) for value in row] for session, row in zip(sessions, values)},
                             args.period, args.bound, first_sink, args.sink_margin)
        return value, worst, [(float(late), float(late) - float(early)) for late, early in timing]

    # Charge each picosecond of insertion delay at SS and of skew over their caps
    # Insertion delay within the guard of the specification's limit costs as
    # much as a sink under its margin, because the next build, placed and
    # routed again with the new sizes, read up to 6.5 ps more than the search
    # predicted.
    def penalty(timing):
        charge = 0.0
        for session, (late, skew) in zip(sessions, timing):
            if session.corner == "slow":
                charge += max(0.0, late - args.max_insertion)
                charge += 100.0 * max(0.0, late - args.insertion_limit + args.insertion_guard)
            charge += max(0.0, skew - args.max_skew)
        return 0.2 * charge

    current = {}
    for name, _ in variables:
        current[name] = run_all(sessions[:1], f'puts "cell [cell_of {name}]"', "cell")[0][0]
    start = dict(current)

    # Step through the cells, keeping each size that raises the score
    best, worst, limits = measure()
    best -= penalty(limits)
    print(f"clock_sizes: start, least margin {worst[0]:+.2f} ps at {names[worst[2]]} ({worst[1]}), at the sinks {worst[4]:+.2f} ps,"
          " insertion and skew "
          + ", ".join(f"{late:.1f}/{skew:.1f} ps" for late, skew in limits), flush=True)
    for number in range(args.passes):
        for name, cells in variables:
            choice = current[name]
            for cell in cells:
                if cell == current[name]:
                    continue
                run_all(sessions, f"swap {name} {cell}")
                value, candidate_worst, timing = measure()
                value -= penalty(timing)
                if value > best + 0.005:
                    best, worst, choice = value, candidate_worst, cell
                run_all(sessions, f"swap {name} {choice}")
                current[name] = choice
        _, _, timing = measure()
        print(f"clock_sizes: pass {number + 1}, least margin {worst[0]:+.2f} ps at {names[worst[2]]} ({worst[1]}),"
              f" at the sinks {worst[4]:+.2f} ps, insertion and skew " + ", ".join(f"{late:.1f}/{skew:.1f} ps" for late, skew in timing), flush=True)
    for session in sessions:
        session.process.stdin.write("exit\n")
        session.process.stdin.close()
        session.process.wait()

    # Write the table
    # It names every mux and trunk cell, and the tree cells that changed.
    changed = [name for name, _ in variables if current[name] != start[name] or name in fixed]
    previous = {}
    if os.path.exists(args.out):
        with open(args.out) as table:
            for line in table:
                fields = line.split()
                if len(fields) == 2 and not line.startswith("#"):
                    previous[fields[0]] = fields[1]
    previous.update({name: current[name] for name in changed})
    with open(args.out, "w") as table:
        target = "make clock-eco" if args.gates_only else "make clock-sizes"
        table.write(f"# Clock cell sizes, generated by {target} (scripts/clock_sizes.py)\n")
        table.write(f"# from {args.run}, least margin {worst[0]:+.2f} ps to {args.bound:.0f} ps\n")
        for name in sorted(previous):
            table.write(f"{name} {previous[name]}\n")
    print(f"clock_sizes: {sum(current[name] != start[name] for name, _ in variables)} cells changed,"
          f" {len(previous)} in {args.out}")


if __name__ == "__main__":
    main()
