#!/usr/bin/env python3
"""Planted fault in a flat netlist."""

import argparse
import sys

from clock_reduce import Netlist


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--invert", nargs=2, metavar=("INSTANCE", "PIN"),
                        help="put an inverter in front of an input pin")
    parser.add_argument("--connect", nargs=4, metavar=("INSTANCE", "PIN", "OTHER", "OTHER_PIN"),
                        help="move an input pin to the net of another pin")
    parser.add_argument("--tie", nargs=3, metavar=("INSTANCE", "PIN", "NET"),
                        help="move an input pin to a named net, such as a port")
    parser.add_argument("--inverter", default="INVx1_ASAP7_75t_R")
    arguments = parser.parse_args()
    with open(arguments.netlist) as netlist_file:
        netlist = Netlist(netlist_file.read())

    # Take instance names with or without the escape
    def pins_of(name, pin):
        for key in (name, "\\" + name):
            if key in netlist.instances and pin in netlist.instances[key][1]:
                return netlist.instances[key][1]
        raise SystemExit(f"plant_netlist_fault: no pin {name}/{pin}")

    if arguments.invert:
        name, pin = arguments.invert
        pins = pins_of(name, pin)
        netlist.instances["planted_inverter"] = [arguments.inverter, {"A": pins[pin], "Y": "planted_net"}]
        netlist.declarations.append("\n wire planted_net")
        print(f"plant_netlist_fault: {name}/{pin} reads {pins[pin]} through an inverter", file=sys.stderr)
        pins[pin] = "planted_net"
    elif arguments.connect:
        name, pin, other, other_pin = arguments.connect
        pins = pins_of(name, pin)
        net = pins_of(other, other_pin)[other_pin]
        if net == pins[pin]:
            raise SystemExit(f"plant_netlist_fault: {name}/{pin} is already on {net}")
        print(f"plant_netlist_fault: {name}/{pin} moves from {pins[pin]} to {net}", file=sys.stderr)
        pins[pin] = net
    elif arguments.tie:
        name, pin, net = arguments.tie
        pins = pins_of(name, pin)
        if net == pins[pin]:
            raise SystemExit(f"plant_netlist_fault: {name}/{pin} is already on {net}")
        print(f"plant_netlist_fault: {name}/{pin} moves from {pins[pin]} to {net}", file=sys.stderr)
        pins[pin] = net
    else:
        raise SystemExit("plant_netlist_fault: give --invert, --connect or --tie")
    sys.stdout.write(netlist.text())


main()
