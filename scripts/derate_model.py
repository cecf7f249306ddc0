#!/usr/bin/env python3
"""Derates on the output arcs of a block's timing model"""

# The model writer applies the SDC's derates to the setup and hold arcs of the inputs, but leaves the
# clock-to-output arcs and the clock tree paths at their plain delays, which made the model up to 29 ps
# optimistic against flat timing. Every delay on those arcs is a cell or net delay, so they are scaled
# here by the SDC's global early and late derate: the smaller of each pair of groups is the early one.

import argparse
import re
import sys

DERATE = re.compile(r"^set_timing_derate\s+-(early|late)\s+([\d.]+)\s+-(cell_delay|net_delay)\s*$")
SCALED = {"rising_edge", "falling_edge", "min_clock_tree_path", "max_clock_tree_path"}
NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")


def factors(sdc):
    """The global early and late derate, equal for cells and nets."""
    found = {}
    with open(sdc) as handle:
        for line in handle:
            match = DERATE.match(line.strip())
            if match:
                found[(match.group(1), match.group(3))] = float(match.group(2))
    for side in ("early", "late"):
        if (side, "cell_delay") not in found or found[(side, "cell_delay")] != found.get((side, "net_delay")):
            raise ValueError(f"{sdc} has no equal global {side} derate on cells and nets")
    return found[("early", "cell_delay")], found[("late", "cell_delay")]


def groups(lines):
    """Timing groups as (start, end, pin, related pin, type, first delay)."""
    found = []
    pin = None
    index = 0
    while index < len(lines):
        match = re.match(r'^\s*pin\("?([^")]+)"?\)', lines[index])
        if match:
            pin = match.group(1)
        if re.match(r"^\s*timing\s*\(\s*\)\s*\{", lines[index]):
            depth = 0
            end = index
            while True:
                depth += lines[end].count("{") - lines[end].count("}")
                if depth == 0:
                    break
                end += 1
            body = "".join(lines[index:end + 1])
            kind = re.search(r"timing_type\s*:\s*(\w+)", body)
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', body)
            first = re.search(r"cell_(?:rise|fall)\s*\([^)]*\)\s*\{\s*values\s*\(\s*\"\s*(" + NUMBER.pattern + ")", body)
            if kind and kind.group(1) in SCALED:
                if not first:
                    raise ValueError(f"no delay table in the {kind.group(1)} group of {pin}")
                found.append((index, end, pin, related.group(1) if related else "", kind.group(1), float(first.group(1))))
            index = end
        index += 1
    return found


def scale(lines, start, end, factor):
    """Multiply the values of the cell_rise and cell_fall tables between start and end."""
    inside = False
    for index in range(start, end + 1):
        line = lines[index]
        if re.match(r"^\s*cell_(rise|fall)\s*\(", line):
            inside = True
        elif re.match(r"^\s*\w+\s*\(", line) and not re.match(r"^\s*(values|index_\d)\s*\(", line):
            inside = False
        if inside and ("values" in line or line.lstrip().startswith('"')):
            head, _, tail = line.partition("values") if "values" in line else ("", "", line)
            tail = NUMBER.sub(lambda number: f"{float(number.group(0)) * factor:.2f}", tail)
            lines[index] = f"{head}values{tail}" if head or "values" in line else tail


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdc", required=True, help="the constraints the model was written from")
    parser.add_argument("liberty")
    arguments = parser.parse_args()
    try:
        early, late = factors(arguments.sdc)
        with open(arguments.liberty) as handle:
            lines = handle.readlines()
        found = groups(lines)
    except (OSError, ValueError) as error:
        print(f"derate_model: error: {error}", file=sys.stderr)
        return 1

    # Pair the groups of each pin and related pin, and scale the smaller early and the larger late
    pairs = {}
    for group in found:
        start, end, pin, related, kind, first = group
        key = (pin, related, kind.replace("min_", "").replace("max_", ""))
        pairs.setdefault(key, []).append(group)
    counts = {"early": 0, "late": 0}
    for key, members in pairs.items():
        if len(members) != 2:
            print(f"derate_model: error: {key[0]} has {len(members)} {key[2]} groups from {key[1]}, not an early "
                  "and a late one", file=sys.stderr)
            return 1
        members.sort(key=lambda member: (not member[4].startswith("min_"), member[5]))
        for (start, end, *_), side, factor in zip(members, ("early", "late"), (early, late)):
            scale(lines, start, end, factor)
            counts[side] += 1
    with open(arguments.liberty, "w") as handle:
        handle.writelines(lines)
    print(f"derate_model: {arguments.liberty}: {counts['early']} early groups by {early}, "
          f"{counts['late']} late groups by {late}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
