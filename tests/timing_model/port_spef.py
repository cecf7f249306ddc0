#!/usr/bin/env python3
"""Port-net parasitics of the block on the test top's nets"""

import argparse
import re
import sys

CELL = re.compile(r"^\s*(\w+)\s+(\w+)\s*\((.*)\);\s*$")
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")
DRIVER_PINS = ("QN", "Q")
# Joins each pin of the top to the node of the block's port, so the top's own wiring stays ideal
JOIN_OHMS = 0.001


def read_top(path):
    """Map each net of the top that reaches a block input to (driver, loads, block port)."""
    with open(path) as handle:
        text = handle.read()
    top_ports = re.search(r"module\s+\w+\s*\(([^)]*)\)", text).group(1).replace(" ", "").split(",")
    block = re.search(r"lss_scheduler\s+u_block\s*\((.*?)\);", text, re.S).group(1)
    widths = {name: int(msb) - int(lsb) + 1 for msb, lsb, name in re.findall(r"wire\s+\[(\d+):(\d+)\]\s+(\w+);", text)}
    nets = {}
    for port, net in CONNECTION.findall(block):
        bits = [(f"{port}[{bit}]", f"{net}[{bit}]") for bit in range(widths[net])] if net in widths else [(port, net)]
        for port_bit, net_bit in bits:
            nets[net_bit] = {"port": port_bit, "driver": None, "loads": []}
    for port in top_ports:
        if port in nets:
            nets[port]["driver"] = ("port", port)
    for line in text.splitlines():
        match = CELL.match(line)
        if not match or match.group(2) == "u_block":
            continue
        for pin, net in CONNECTION.findall(match.group(3)):
            if net not in nets:
                continue
            if pin in DRIVER_PINS:
                nets[net]["driver"] = ("pin", f"{match.group(2)}:{pin}")
            else:
                nets[net]["loads"].append(f"{match.group(2)}:{pin}")
    return nets


def read_block(path, wanted):
    """Return the name map and the D_NET sections of the wanted ports, as lists of lines."""
    names = {}
    sections = {}
    current = None
    with open(path) as handle:
        for line in handle:
            if current is not None:
                sections[current].append(line.rstrip("\n"))
                if line.startswith("*END"):
                    current = None
                continue
            if line.startswith("*D_NET"):
                index = line.split()[1]
                if names.get(index) in wanted:
                    current = names[index]
                    sections[current] = [line.rstrip("\n")]
            elif line.startswith("*") and not line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) == 2 and fields[0][1:].isdigit():
                    names[fields[0]] = fields[1]
    return names, sections


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="netlist of the test top")
    parser.add_argument("--spef", required=True, help="the block's SPEF")
    parser.add_argument("--instance", default="u_block")
    parser.add_argument("output")
    arguments = parser.parse_args()

    # Find the top's nets on the block's inputs
    nets = read_top(arguments.top)
    by_port = {entry["port"]: net for net, entry in nets.items() if entry["driver"]}
    names, sections = read_block(arguments.spef, set(by_port))
    # A port that drives nothing inside the block has no D_NET, and the timer checks the rest
    unloaded = sorted(port for port in by_port if port not in sections)
    if unloaded:
        print(f"port_spef: no D_NET in {arguments.spef} for {' '.join(unloaded)}")
    by_port = {port: net for port, net in by_port.items() if port in sections}

    # Rename every node of a port net into the top, and ground its coupling as the timer does
    lines = ["*SPEF \"ieee 1481-1999\"", "*DESIGN \"model_top\"", "*DATE \"\"", "*VENDOR \"\"", "*PROGRAM \"port_spef.py\"",
             "*VERSION \"1\"", "*DESIGN_FLOW \"NAME_SCOPE LOCAL\" \"PIN_CAP NONE\"", "*DIVIDER /", "*DELIMITER :",
             "*BUS_DELIMITER []", "*T_UNIT 1 NS", "*C_UNIT 1 PF", "*R_UNIT 1 OHM", "*L_UNIT 1 HENRY", ""]
    for port in sorted(by_port):
        net = by_port[port]
        entry = nets[net]
        section = sections[port]
        net_index = section[0].split()[1]
        driver_kind, driver = entry["driver"]

        def node(token):
            if token == port:
                return driver
            owner, _, suffix = token.partition(":")
            if owner == net_index:
                return f"{net}:{suffix}"
            return f"{arguments.instance}/{names[owner]}:{suffix}"

        connections = [f"*P {driver} I" if driver_kind == "port" else f"*I {driver} O"]
        connections += [f"*I {load} I" for load in entry["loads"]]
        capacitances = {}
        resistors = []
        pins = set()
        part = None
        for line in section[1:]:
            fields = line.split()
            if line.startswith("*CONN") or line.startswith("*CAP") or line.startswith("*RES") or line.startswith("*END"):
                part = fields[0]
                continue
            if part == "*CONN" and fields[0] == "*I":
                pins.add(fields[1])
                connections.append(f"*I {node(fields[1])} {fields[2]}")
            elif part == "*CAP":
                own = [token for token in fields[1:-1] if token == port or token.partition(":")[0] == net_index
                       or token in pins]
                name = node(own[0])
                capacitances[name] = capacitances.get(name, 0.0) + float(fields[-1])
            elif part == "*RES":
                resistors.append((node(fields[1]), node(fields[2]), fields[3]))
        resistors += [(driver, load, f"{JOIN_OHMS}") for load in entry["loads"]]
        lines.append(f"*D_NET {net} {sum(capacitances.values()):.6g}")
        lines += ["*CONN"] + connections + ["*CAP"]
        lines += [f"{number} {name} {value:.6g}" for number, (name, value) in enumerate(capacitances.items(), 1)]
        lines += ["*RES"] + [f"{number} {a} {b} {ohms}" for number, (a, b, ohms) in enumerate(resistors, 1)]
        lines += ["*END", ""]
    if not by_port:
        print(f"port_spef: error: no port net of {arguments.instance} in {arguments.spef}", file=sys.stderr)
        return 1

    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines))
    print(f"port_spef: wrote {len(by_port)} port nets of {arguments.instance} to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
