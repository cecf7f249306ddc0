#!/usr/bin/env python3
"""Broken scan chain netlists"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "scripts"))
import scan_chains  # noqa: E402


def replace_scan_input(text, master, flop, net):
    """Reconnect the SI pin of one flop in the netlist text."""
    start = text.index(f"{master} {flop} ")
    end = text.index(");", start)
    body, count = re.subn(r"\.SI\([^()]*\)", f".SI({net})", text[start:end])
    if count != 1:
        raise ValueError(f"{flop} has {count} SI pins")
    return text[:start] + body + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--mode", choices=["swap", "tie", "invert"], required=True)
    arguments = parser.parse_args()

    # Trace the good chains
    netlist = scan_chains.Netlist(arguments.netlist)
    chains = scan_chains.trace_chains(netlist, 16)
    with open(arguments.netlist) as handle:
        text = handle.read()

    def scan_input(chain, position):
        flop = chains[chain]["flops"][position]
        master, pins = netlist.cells[flop]
        return master, flop, pins["SI"]

    # Swap the scan inputs of a core_clk flop in chain 2 and a cfg_clk flop in chain 15
    if arguments.mode == "swap":
        first_master, first, first_net = scan_input(2, 100)
        second_master, second, second_net = scan_input(15, 200)
        text = replace_scan_input(text, first_master, first, second_net)
        text = replace_scan_input(text, second_master, second, first_net)
        print(f"break_chains: swapped SI of {first} (chain 2) and {second} (chain 15)")

    # Open the output gate of chain 3 with an inverted copy of scan_en
    elif arguments.mode == "invert":
        start = text.index("scan_chain_out_gate_3 ")
        end = text.index(");", start)
        gate = text[start:end]
        enable = next(pin for pin in ("A", "B") if re.search(rf"\.{pin}\(([^()]*)\)", gate).group(1).strip()
                      in netlist.scan_enable)
        gate = re.sub(rf"\.{enable}\([^()]*\)", f".{enable}(scan_en_inverted)", gate)
        text = text[:start] + gate + text[end:]
        module_end = text.rindex("endmodule")
        text = (text[:module_end] + " wire scan_en_inverted;\n"
                " INVx1_ASAP7_75t_R scan_en_inverter (.A(scan_en), .Y(scan_en_inverted));\n" + text[module_end:])
        print("break_chains: chain 3's output gate opened by an inverted scan_en")

    # Tie the scan input of one flop in chain 5 low
    else:
        master, flop, _ = scan_input(5, 300)
        text = replace_scan_input(text, master, flop, "1'b0")
        print(f"break_chains: tied SI of {flop} (chain 5) low")

    os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
    with open(arguments.output, "w") as handle:
        handle.write(text)
    print(f"break_chains: wrote {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
