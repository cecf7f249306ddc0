#!/usr/bin/env python3
# Deliberate test bug: puts a cell off the approved list into the routed netlist.
# The census must reject the netlist that this leaves.

import re
import sys

NETLIST = sys.argv[1] if len(sys.argv) > 1 else "build/lss_scheduler/6_final.v"

# Downsize one inverter to INVxp33, which the cell list bars for its drive
with open(NETLIST) as handle:
    text = handle.read()
match = re.search(r"^(\s*)INVx1_ASAP7_75t_R(\s+\S+)", text, re.M)
if not match:
    sys.exit(f"unapproved_cell: no INVx1_ASAP7_75t_R in {NETLIST}")
text = text[:match.start()] + f"{match.group(1)}INVxp33_ASAP7_75t_R{match.group(2)}" + text[match.end():]
with open(NETLIST, "w") as handle:
    handle.write(text)
print(f"unapproved_cell: {match.group(2).strip()} is now INVxp33_ASAP7_75t_R in {NETLIST}")
