#!/usr/bin/env python3
"""Test top for the timing model: a register on every port of the block"""

import argparse
import re
import sys

PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)
CLOCKS = ("core_clk", "cfg_clk")
FLOP = "DFFHQNx1_ASAP7_75t_R"


def clock_of(name, bit):
    """The clock that times a port, as the block's constraints assign it."""
    if name.startswith("s_axi_") or name == "cfg_rst_n":
        return "cfg_clk"
    if name in ("scan_in", "scan_out") and bit == 15:
        return "cfg_clk"
    return "core_clk"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="the block's netlist, for its ports")
    parser.add_argument("output")
    arguments = parser.parse_args()

    # Read the block's ports
    with open(arguments.netlist) as handle:
        text = handle.read()
    header = text[text.index("module lss_scheduler"):]
    header = header[:header.index("endmodule")]
    ports = PORT.findall(header)
    if not ports:
        print(f"top: error: no ports of lss_scheduler in {arguments.netlist}", file=sys.stderr)
        return 1

    # One register for each bit, launching into an input or capturing an output
    lines = ["module model_top (core_clk, cfg_clk, scan_en);", " input core_clk;", " input cfg_clk;", " input scan_en;", ""]
    wires = []
    cells = []
    connections = []
    flops = 0
    for direction, msb, lsb, name in ports:
        if name in CLOCKS or name == "scan_en":
            connections.append(f"    .{name}({name})")
            continue
        width = int(msb) - int(lsb) + 1 if msb else 1
        wire = f"block_{name}"
        wires.append(f" wire [{width - 1}:0] {wire};" if msb else f" wire {wire};")
        connections.append(f"    .{name}({wire})")
        for bit in range(width):
            net = f"{wire}[{bit}]" if msb else wire
            clock = clock_of(name, bit)
            instance = f"{'launch' if direction == 'input' else 'capture'}_{name}_{bit}"
            flops += 1
            if direction == "input":
                # Toggle the launching register, so its data pin is driven
                cells.append(f" {FLOP} {instance} (.CLK({clock}), .D({net}), .QN({net}));")
            else:
                wires.append(f" wire {instance}_qn;")
                cells.append(f" {FLOP} {instance} (.CLK({clock}), .D({net}), .QN({instance}_qn));")
    lines += wires + [""] + cells + ["", " lss_scheduler u_block (", ",\n".join(connections) + ");", "endmodule", ""]
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines))
    print(f"top: wrote {arguments.output} with {flops} registers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
