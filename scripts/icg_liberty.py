#!/usr/bin/env python3
"""Run-time copies of the kit's SEQ Liberty for OpenSTA"""

# OpenSTA passes no clock edge through an ICG whose ENA or SE is held at 1, because the CLK to GCLK arc
# carries the condition "(ENA) + (!ENA * SE)". In shift mode scan_en holds SE at 1, which leaves every
# register behind a clock gate untimed. The copies drop that condition from the arc, so the gate passes
# the clock whatever its enables.

import argparse
import os
import re
import sys

CONDITION = re.compile(r'^\s*when\s*:\s*"\(ENA\) \+ \(!ENA \* SE\)"\s*;\s*$')


def strip(lines):
    """Drop the enable condition of the timing groups of each GCLK pin."""
    kept = []
    dropped = 0
    pin = None
    in_timing = False
    for line in lines:
        found = re.match(r"^\s*pin\s*\((\w+)\)", line)
        if found:
            pin = found.group(1)
            in_timing = False
        elif re.match(r"^\s*timing\s*\(\s*\)", line):
            in_timing = True
        elif re.match(r"^\s*(internal_power|cell)\s*\(", line):
            in_timing = False
        if pin == "GCLK" and in_timing and CONDITION.match(line):
            dropped += 1
            kept.append("\n")
            continue
        kept.append(line)
    return kept, dropped


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("liberty", nargs="+")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    # Write one copy for each file
    for path in arguments.liberty:
        with open(path) as handle:
            lines, dropped = strip(handle.readlines())
        if dropped == 0:
            print(f"icg_liberty: error: no clock gate condition in {path}", file=sys.stderr)
            return 1
        target = os.path.join(arguments.out, os.path.basename(path))
        with open(target, "w") as handle:
            handle.writelines(lines)
        print(f"icg_liberty: {target}: {dropped} clock gate arcs without their condition")
    return 0


if __name__ == "__main__":
    sys.exit(main())
