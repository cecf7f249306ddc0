#!/usr/bin/env python3
"""Setup endpoints by path class and unit"""

import argparse
import collections
import re
import sys

AXI_PREFIX = "s_axi_"


def changed_registers(path):
    """Return the instances whose D pin a change list of the metal-only change moves."""
    registers = set()
    with open(path) as changes:
        for number, line in enumerate(changes, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "net" and len(fields) == 2:
                continue
            if fields[0] != "connect" or len(fields) != 4:
                sys.exit(f"path_classes: error: cannot parse line {number} of {path}: {line.strip()}")
            if fields[2] == "D":
                registers.add(fields[1].replace("\\", ""))
    if not registers:
        sys.exit(f"path_classes: error: {path} moves no register's D pin")
    return registers


def start_stem(start, prefix):
    """Name a start register's group: the instance without the wrapping top's prefix, the pin, the
    register-kind suffix and the bit and engine indices."""
    name = start.replace("\\", "").rsplit("/", 1)[0]
    if prefix and name.startswith(prefix):
        name = name[len(prefix):]
    name = name.split("$", 1)[0]
    return re.sub(r"\[[0-9]+\]", "[*]", name)


def path_class(launch, capture, start_unit, end_unit, start, end, changed=frozenset()):
    """Name the class of one path by its clocks, whether it starts or ends at a port, whether it ends
    at a clock gate's enable (an SRAM's gate or a gate of logic), and whether it ends at a register that
    the metal-only change rewired."""
    if end.rsplit("/", 1)[0].replace("\\", "") in changed:
        return "ECO"
    if start_unit == "port":
        interface = "axi" if start.startswith(AXI_PREFIX) else start.split("[")[0]
        return f"input {interface}"
    if end_unit == "port":
        interface = "axi" if end.startswith(AXI_PREFIX) else end.split("[")[0]
        return f"output {interface}"
    if end.endswith("/ENA") and ".gate.icg" in end or end.endswith("_gate.icg/ENA"):
        kind = "SRAM gate" if re.search(r"\.(queue|copy_[ab]|step_store)\.gate\.icg/ENA$", end) else "logic gate"
        return f"{kind} enable"
    if launch == capture:
        return f"{launch}"
    return f"{launch} to {capture}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("census", help="endpoint list written by scripts/path_census.tcl")
    parser.add_argument("--bands", default="0,50,100,200",
                        help="upper slack bound of each band in ps (default: 0, 5%% and 10%% of 1000 ps, 200)")
    parser.add_argument("--eco", help="change list of the metal-only change, whose rewired registers form the class ECO")
    parser.add_argument("--sources", type=int, default=0, metavar="COUNT",
                        help="also list the COUNT worst groups by start register and end unit")
    parser.add_argument("--prefix", default="", help="instance prefix of a wrapping top, dropped from start names")
    arguments = parser.parse_args()
    bands = [float(value) for value in arguments.bands.split(",")]
    changed = changed_registers(arguments.eco) if arguments.eco else frozenset()

    counts = collections.defaultdict(lambda: [0] * len(bands))
    worst = {}
    sources = collections.defaultdict(lambda: [0, None])
    total = 0
    with open(arguments.census) as census:
        for number, line in enumerate(census, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 7:
                sys.exit(f"path_classes: error: cannot parse line {number}: {line.strip()}")
            slack = float(fields[0])
            launch, capture, start_unit, end_unit, start, end = fields[1:]
            key = (path_class(launch, capture, start_unit, end_unit, start, end, changed),
                   end_unit if end_unit != "port" else start_unit)
            for index, bound in enumerate(bands):
                if slack < bound:
                    counts[key][index] += 1
                    break
            else:
                continue
            worst[key] = min(worst.get(key, slack), slack)
            total += 1
            source = (start_stem(start, arguments.prefix), end_unit if end_unit != "port" else "port")
            sources[source][0] += 1
            sources[source][1] = slack if sources[source][1] is None else min(sources[source][1], slack)
    if total == 0:
        sys.exit("path_classes: error: no endpoint in the bands")

    edges = ["below 0"] + [f"{low:g} to {high:g}" for low, high in zip(bands, bands[1:])]
    print(f"{'class':<22} {'unit':<12} " + " ".join(f"{edge:>13}" for edge in edges) + f" {'worst ps':>9}")
    for key in sorted(counts, key=lambda item: worst[item]):
        print(f"{key[0]:<22} {key[1]:<12} " + " ".join(f"{count:>13}" for count in counts[key])
              + f" {worst[key]:>9.1f}")
    print(f"path_classes: {total} endpoints in {len(counts)} classes")

    # Group by start register and end unit
    if arguments.sources:
        print()
        print(f"{'start':<44} {'end unit':<12} {'endpoints':>9} {'worst ps':>9}")
        for (stem, unit), (count, slack) in sorted(sources.items(), key=lambda item: item[1][1])[:arguments.sources]:
            print(f"{stem:<44} {unit:<12} {count:>9} {slack:>9.1f}")
        print(f"path_classes: {len(sources)} start groups, the {min(arguments.sources, len(sources))} worst listed")


if __name__ == "__main__":
    main()
