#!/usr/bin/env python3
"""Layout with one clock gate or buffer moved to another row, such as an edge row"""

import argparse
import re
import sys

COMPONENT = re.compile(r"^(\s*-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIRM|FIXED)\s+\(\s*)(-?\d+)(\s+)(-?\d+)(\s*\).*)$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("output")
    parser.add_argument("--buffer", default=r"^sram_clock\d+$", help="pattern of the buffer's name")
    parser.add_argument("--row", type=int, default=1, help="row counted from the core's south edge, from 0")
    parser.add_argument("--row-height", type=int, default=270, help="row height in DEF units")
    arguments = parser.parse_args()

    # Find the core's lowest row
    lines = open(arguments.def_file).read().split("\n")
    row_ys = [int(line.split()[4]) for line in lines if line.startswith("ROW ")]
    if not row_ys:
        print(f"edge_buffer: error: {arguments.def_file} has no ROW statement", file=sys.stderr)
        return 1
    core_y = min(row_ys)

    # Move the first matching component to the start of the row, keeping its x
    in_components = False
    moved = None
    for index, line in enumerate(lines):
        if line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components and moved is None:
            match = COMPONENT.match(line)
            if match and re.search(arguments.buffer, match.group(2).replace("\\", "")):
                y = core_y + arguments.row * arguments.row_height
                lines[index] = f"{match.group(1)}{match.group(3)}{match.group(4)}{y}{match.group(6)}"
                moved = (match.group(2), int(match.group(5)), y)
    if moved is None:
        print(f"edge_buffer: error: no placed component matches {arguments.buffer}", file=sys.stderr)
        return 1
    name, old_y, new_y = moved
    print(f"edge_buffer: moved {name} from y {old_y} to y {new_y} (row {arguments.row})")
    with open(arguments.output, "w") as output:
        output.write("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
