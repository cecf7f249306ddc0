#!/usr/bin/env python3
"""Deliberately bad timing model: one setup arc made 10 ps faster"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pin", default="tick")
    parser.add_argument("--picoseconds", type=float, default=10.0)
    parser.add_argument("liberty")
    parser.add_argument("output")
    arguments = parser.parse_args()
    with open(arguments.liberty) as handle:
        text = handle.read()

    # Find the setup arc of the pin
    start = text.find(f'pin("{arguments.pin}")')
    if start < 0:
        print(f"fast_arc: error: no pin {arguments.pin} in {arguments.liberty}", file=sys.stderr)
        return 1
    arc = text.find("timing_type : setup_rising;", start)
    end = text.find("\n    }\n", start)
    if arc < 0 or arc > end:
        print(f"fast_arc: error: pin {arguments.pin} has no setup_rising arc", file=sys.stderr)
        return 1
    arc_end = text.find("\n      }\n", arc)

    # Lower every constraint value of that arc
    def lower(match):
        numbers = [float(number) - arguments.picoseconds for number in match.group(1).split(",")]
        return '"' + ",".join(f"{number:g}" for number in numbers) + '"'
    body, count = re.subn(r'"(-?[0-9.]+(?:,-?[0-9.]+)*)"', lower, text[arc:arc_end])
    if not count:
        print(f"fast_arc: error: no constraint values in the setup arc of {arguments.pin}", file=sys.stderr)
        return 1
    with open(arguments.output, "w") as handle:
        handle.write(text[:arc] + body + text[arc_end:])
    print(f"fast_arc: {arguments.pin} setup arc {arguments.picoseconds:g} ps faster in {count} rows, written to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
