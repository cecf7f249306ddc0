#!/usr/bin/env python3
"""Threshold flavour cell models"""

import argparse
import re
import sys

MODULE = re.compile(r"^\s*module\s+(\w+)\s*(?:\((.*?)\))?\s*;(.*?)^\s*endmodule", re.M | re.S)
DECLARATION = re.compile(r"^\s*(input|output)\s+([^;]+);", re.M)
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
FLAVOUR = re.compile(r"^(\w+_ASAP7_75t_)(L|SL)$")
NOT_CELLS = {"module", "input", "output", "wire", "assign", "endmodule"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--models", nargs="+", required=True, help="the model files the simulator reads")
    arguments = parser.parse_args()

    # Collect the ports of every model
    ports = {}
    for path in arguments.models:
        try:
            with open(path) as handle:
                text = re.sub(r"//[^\n]*", " ", handle.read())
        except OSError as error:
            print(f"vt_models: error: {error}", file=sys.stderr)
            return 1
        for name, _, body in MODULE.findall(text):
            ports[name] = [(direction, pin.strip()) for direction, pins in DECLARATION.findall(body)
                           for pin in pins.split(",")]
    print(f"vt_models: {len(ports)} models in {len(arguments.models)} files")

    # Find the netlist's cell masters
    with open(arguments.netlist) as handle:
        masters = sorted(set(INSTANCE.findall(handle.read())) - NOT_CELLS)

    # Wrap each low-threshold cell around its regular twin
    wrappers = []
    missing = []
    for master in masters:
        if master in ports:
            continue
        flavour = FLAVOUR.match(master)
        twin = flavour.group(1) + "R" if flavour else None
        if twin not in ports:
            missing.append(master)
            continue
        pins = ports[twin]
        lines = [f"module {master} ({', '.join(pin for _, pin in pins)});"]
        lines += [f"  {direction} {pin};" for direction, pin in pins]
        lines.append(f"  {twin} twin ({', '.join(f'.{pin}({pin})' for _, pin in pins)});")
        lines.append("endmodule\n")
        wrappers.append("\n".join(lines))
    if missing:
        for master in missing:
            print(f"vt_models: error: no model for {master}", file=sys.stderr)
        return 1

    # Write the wrappers
    with open(arguments.output, "w") as handle:
        handle.write("// Low-threshold cells on their regular twins\n\n")
        handle.write("`timescale 1ns/10ps\n\n")
        handle.write("\n".join(wrappers))
    print(f"vt_models: {len(masters)} masters, {len(wrappers)} wrapped in {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
