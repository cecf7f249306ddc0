#!/usr/bin/env python3
# Deliberate test bug: breaks scan chain 9 in the routed netlist.
# One flop's scan input is taken from its own output, so nothing shifts past it.

import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import scan_chains  # noqa: E402

NETLIST = sys.argv[1] if len(sys.argv) > 1 else "build/lss_scheduler/6_final.v"

# Trace the chains of the good netlist
netlist = scan_chains.Netlist(NETLIST)
chains = scan_chains.trace_chains(netlist, 16)
flop = chains[9]["flops"][200]
master, pins = netlist.cells[flop]

# Loop the flop's output back into its scan input
with open(NETLIST) as handle:
    text = handle.read()
start = text.index(f"{master} {flop} ")
end = text.index(");", start)
body, count = re.subn(r"\.SI\([^()]*\)", f".SI({pins['QN']})", text[start:end])
if count != 1:
    sys.exit(f"scan_loop: {flop} has {count} SI pins")
with open(NETLIST, "w") as handle:
    handle.write(text[:start] + body + text[end:])
print(f"scan_loop: {flop} (chain 9, flop 200) now shifts in its own QN")
