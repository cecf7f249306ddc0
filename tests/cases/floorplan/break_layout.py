#!/usr/bin/env python3
"""Placed layouts with one pin moved or one rail beyond the die"""

import argparse
import os
import re
import sys


def move_pin(text, pin, step):
    """Move the placement point of one pin east by step database units."""
    start = text.index(f"\n    - {pin} + NET ")
    end = text.index(";", start)
    body, count = re.subn(r"\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \)",
                          lambda match: f"+ {match[1]} ( {int(match[2]) + step} {match[3]} )", text[start:end])
    if count != 1:
        raise ValueError(f"pin {pin} has {count} placement points")
    return text[:start] + body + text[end:]


def add_edge_rail(text, net):
    """Add an M2 rail on the south die edge, half of it below the die, as the edge rows had it."""
    start = text.index(f"\n    - {net} ( PIN {net} )")
    routed = text.index("+ ROUTED ", start)
    line_end = text.index("\n", routed)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    x_min, y_min, x_max = int(die[1]), int(die[2]), int(die[3])
    rail = f"\n      NEW M2 18 + SHAPE FOLLOWPIN ( {x_min} {y_min} ) ( {x_max} {y_min} )"
    return text[:line_end] + rail + text[line_end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout")
    parser.add_argument("output")
    parser.add_argument("--mode", choices=["pin", "rail"], required=True)
    parser.add_argument("--pin", default="s_axi_awready")
    parser.add_argument("--net", default="VSS")
    arguments = parser.parse_args()

    with open(arguments.layout) as handle:
        text = handle.read()

    # Break the copy
    # One M5 track is 48 nm, so a pin moved by it stays on the grid and only the pin comparison can see it.
    if arguments.mode == "pin":
        text = move_pin(text, arguments.pin, 48)
        print(f"break_layout: moved {arguments.pin} by 0.048 um to the east")
    else:
        text = add_edge_rail(text, arguments.net)
        print(f"break_layout: added an M2 rail of {arguments.net} on the south die edge")

    os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
    with open(arguments.output, "w") as handle:
        handle.write(text)
    print(f"break_layout: wrote {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
