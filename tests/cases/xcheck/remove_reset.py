#!/usr/bin/env python3
"""Netlist with one register's reset removed"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "scripts"))
import scan_chains  # noqa: E402

RESET_PORTS = ("core_rst_n", "cfg_rst_n")
RESET_REGISTER = re.compile(r"reset_n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--register", default=r"dispatch\.state\[0\]\[0\]",
                        help="pattern of the register's name")
    arguments = parser.parse_args()

    # Find the register by name
    # The first dispatcher state bit holds its value while idle, so without its reset it stays unknown.
    netlist = scan_chains.Netlist(arguments.netlist)
    flop_of_qn = {pins["QN"]: name for name, (master, pins) in netlist.cells.items()
                  if scan_chains.SCAN_FLOP.match(master)}
    found = sorted(name for name in flop_of_qn.values() if re.search(arguments.register, name))
    if not found:
        print(f"remove_reset: error: no register matches {arguments.register}", file=sys.stderr)
        return 1
    flop = found[0]
    gate, _ = netlist.driver[netlist.cells[flop][1]["D"]]
    master, pins = netlist.cells[gate]
    print(f"remove_reset: register {flop} has the D gate {gate} ({master})")

    # Tie each reset input of that gate to its value with the reset released
    # A reset port reads 1 when released, and a reset pin register then holds 1, so its QN reads 0.
    ties = {}
    for pin, input_net in pins.items():
        if pin == "Y":
            continue
        source, inversions, _ = netlist.trace_back(
            input_net, lambda candidate: candidate in flop_of_qn or candidate in RESET_PORTS)
        if source in RESET_PORTS:
            ties[pin] = 1 ^ (inversions % 2)
        elif source in flop_of_qn and RESET_REGISTER.search(flop_of_qn[source]):
            ties[pin] = inversions % 2
    if not ties:
        print(f"remove_reset: error: {gate} has no reset input", file=sys.stderr)
        return 1

    # Rewrite the gate in a copy of the netlist
    with open(arguments.netlist) as handle:
        text = handle.read()
    start = text.index(f"{master} {gate} ")
    end = text.index(");", start)
    body = text[start:end]
    for pin, value in ties.items():
        body = re.sub(rf"\.{pin}\([^()]*\)", f".{pin}(1'b{value})", body)
        print(f"remove_reset: tied {gate}.{pin} to {value}")
    os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
    with open(arguments.output, "w") as handle:
        handle.write(text[:start] + body + text[end:])
    print(f"remove_reset: wrote {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
