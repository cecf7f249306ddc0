#!/usr/bin/env python3
"""Fan-in cones of changed registers"""

import argparse
import collections
import fnmatch
import gzip
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s]*)\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)
LIBERTY_CELL = re.compile(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", re.M)


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def read_lef(paths):
    """Pin directions of every master, and the names of the macros."""
    directions = {}
    blocks = set()
    for path in paths:
        master = pin = None
        for line in read_text(path).splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
                directions[master] = {}
            elif master and words[0] == "CLASS" and words[1] == "BLOCK":
                blocks.add(master)
            elif master and words[0] == "PIN":
                pin = words[1]
            elif master and pin and words[0] == "DIRECTION":
                directions[master][pin] = words[1]
            elif master and words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == master:
                    master = None
    if not directions:
        raise ValueError("no MACRO found in the LEF files")
    return directions, blocks


def read_sequential(paths):
    """Names of the cells in the sequential Liberty files."""
    cells = set()
    for path in paths:
        found = LIBERTY_CELL.findall(read_text(path))
        if not found:
            raise ValueError(f"no cell group in {path}")
        cells.update(found)
    return cells


def read_netlist(path, directions):
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    if re.search(r"^\s*assign\s", text, re.M):
        raise ValueError(f"{path} has assign statements, which this script does not follow")
    ports = {}
    for direction, msb, lsb, name in PORT.findall(text):
        if msb:
            for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    cells = {}
    driver = {}
    for master, name, body in INSTANCE.findall(text):
        if master in ("module", "input", "output", "wire"):
            continue
        if master not in directions:
            raise ValueError(f"cell {name} has master {master}, which no LEF defines")
        pins = dict(PIN.findall(body))
        cells[name] = (master, pins)
        for pin, net in pins.items():
            direction = directions[master].get(pin)
            if direction is None:
                raise ValueError(f"cell {name} ({master}) has no pin {pin}")
            if direction == "OUTPUT" and net:
                if net in driver:
                    raise ValueError(f"net {net} has two drivers")
                driver[net] = (name, pin)
    for name, direction in ports.items():
        if direction == "input":
            driver[name] = ("port", name)
    if not cells:
        raise ValueError(f"no cells found in {path}")
    return cells, driver


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="netlist of the changed RTL")
    parser.add_argument("--registers", required=True, help="file of register name patterns, one a line")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--sequential", nargs="+", required=True, help="Liberty files of the sequential cells")
    parser.add_argument("--out", required=True, help="Tcl file to write")
    args = parser.parse_args()

    directions, blocks = read_lef(args.lef)
    sequential = read_sequential(args.sequential) | blocks
    cells, driver = read_netlist(args.netlist, directions)
    print(f"eco_cone: {len(cells)} cells in {args.netlist}")

    # Match the changed registers
    with open(args.registers) as handle:
        patterns = [line.strip() for line in handle if line.strip() and not line.startswith("#")]
    registers = []
    for pattern in patterns:
        matched = sorted(name for name, (master, _) in cells.items()
                         if master in sequential and fnmatch.fnmatchcase(name.lstrip("\\"), pattern))
        if not matched:
            raise SystemExit(f"eco_cone: error: no register matches {pattern}")
        print(f"eco_cone: {pattern}: {len(matched)} registers")
        registers += matched

    # Walk back from each data input to registers, macros and ports
    cone = []
    in_cone = set()
    sources = {}
    targets = []
    pending = []
    for name in registers:
        master, pins = cells[name]
        if "D" not in pins:
            raise SystemExit(f"eco_cone: error: register {name} ({master}) has no D pin")
        targets.append((name, pins["D"]))
        pending.append(pins["D"])
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net not in driver:
            raise SystemExit(f"eco_cone: error: net {net} has no driver")
        cell, pin = driver[net]
        if cell == "port":
            sources[net] = ("port", pin, "")
            continue
        master, pins = cells[cell]
        if master in sequential:
            sources[net] = ("macro" if master in blocks else "register", cell, pin)
            continue
        if cell not in in_cone:
            in_cone.add(cell)
            cone.append(cell)
            for input_pin, input_net in pins.items():
                if directions[master][input_pin] != "OUTPUT":
                    pending.append(input_net)

    # Name the new nets and cells
    net_names = {}
    for net in sorted(seen - set(sources)):
        net_names[net] = f"eco_net_{len(net_names)}"
    counts = collections.Counter(cells[cell][0] for cell in cone)
    kinds = collections.Counter(kind for kind, _, _ in sources.values())
    print(f"eco_cone: {len(cone)} cells in the cones, {len(net_names)} inner nets, "
          f"sources: {', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items()))}")

    with open(args.out, "w") as out:
        out.write(f"# Generated by scripts/eco_cone.py from {args.netlist}\n\n")
        out.write("# Registers whose data input changes, with the net that now drives it\n")
        out.write("set eco_targets {\n")
        for name, net in targets:
            mapped = net_names.get(net, net)
            out.write(f"  {{{tcl_word(name.lstrip(chr(92)))} D {tcl_word(mapped)}}}\n")
        out.write("}\n\n")
        out.write("# Nets that the cones read, by their driver in the start database\n")
        out.write("set eco_sources {\n")
        for net in sorted(sources):
            kind, cell, pin = sources[net]
            out.write(f"  {{{tcl_word(net)} {kind} {tcl_word(cell.lstrip(chr(92)))} {tcl_word(pin)}}}\n")
        out.write("}\n\n")
        out.write("# Cells of the cones\n")
        out.write("set eco_cells {\n")
        for index, cell in enumerate(sorted(cone, key=lambda name: name.lstrip("\\"))):
            master, pins = cells[cell]
            # Leave an output open where nothing in the cones reads it
            connections = " ".join(f"{pin} {tcl_word(net_names.get(net, net))}" for pin, net in sorted(pins.items())
                                   if net in net_names or net in sources)
            out.write(f"  {{eco_cell_{index} {master} {{{connections}}}}}\n")
        out.write("}\n")
    for master, count in sorted(counts.items()):
        print(f"eco_cone:   {count:5d} {master}")
    print(f"eco_cone: wrote {args.out}")


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError) as error:
        sys.exit(f"eco_cone: error: {error}")
