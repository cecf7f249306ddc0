#!/usr/bin/env python3
"""Compare the footprint of two LEF abstracts of the block

The footprint is what a parent design places and routes to: the macro's
name, class, size and origin, and every pin with its direction, use and
shapes (layer and rectangle). Two abstracts with equal footprints drop into
the same place. The obstructions follow the block's own routing and are
compared only by layer, as a note.

Exit 0 when the footprints are equal, 1 when they differ or a file cannot
be read.
"""

import argparse
import re
import sys


def fail(message):
    print(f"compare_abstracts: error: {message}", file=sys.stderr)
    sys.exit(1)


def read_lef(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    macro = None
    header = {}
    pins = {}
    obstruction_layers = {}
    pin = None
    layer = None
    section = None
    for number, raw in enumerate(lines, 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.rstrip(";").split()
        if words[0] == "MACRO":
            if macro is not None:
                fail(f"{path}:{number}: more than one MACRO")
            macro = words[1]
            section = "macro"
        elif macro is None:
            continue
        elif words[0] in ("CLASS", "SIZE", "FOREIGN", "ORIGIN", "SYMMETRY", "SITE") and section == "macro":
            header[words[0]] = " ".join(words[1:])
        elif words[0] == "PIN" and section == "macro":
            pin = words[1]
            if pin in pins:
                fail(f"{path}:{number}: pin {pin} appears twice")
            pins[pin] = {"DIRECTION": None, "USE": None, "shapes": []}
            section = "pin"
        elif section in ("pin", "port") and words[0] in ("DIRECTION", "USE", "SHAPE"):
            pins[pin][words[0]] = " ".join(words[1:])
        elif section == "pin" and words[0] == "PORT":
            section = "port"
        elif section in ("port", "obs") and words[0] == "LAYER":
            layer = words[1]
        elif section == "port" and words[0] == "RECT":
            if layer is None or len(words) < 5:
                fail(f"{path}:{number}: cannot parse the shape {line!r}")
            try:
                rect = tuple(round(float(value), 4) for value in words[-4:])
            except ValueError:
                fail(f"{path}:{number}: cannot parse the shape {line!r}")
            pins[pin]["shapes"].append((layer, rect))
        elif section == "port" and words[0] == "END":
            section = "pin"
            layer = None
        elif section == "pin" and words[0] == "END":
            if len(words) < 2 or words[1] != pin:
                fail(f"{path}:{number}: END does not close pin {pin}")
            section = "macro"
        elif section == "macro" and words[0] == "OBS":
            section = "obs"
        elif section == "obs" and words[0] == "RECT":
            obstruction_layers[layer] = obstruction_layers.get(layer, 0) + 1
        elif section == "obs" and words[0] == "END":
            section = "macro"
        elif section == "macro" and words[0] == "END" and len(words) > 1 and words[1] == macro:
            section = "done"
        elif section in ("pin", "port", "obs") and words[0] not in ("ANTENNAGATEAREA", "ANTENNADIFFAREA",
                                                                      "ANTENNAPARTIALMETALAREA", "POLYGON", "VIA"):
            fail(f"{path}:{number}: unexpected statement {line!r}")
        elif words[0] in ("POLYGON", "VIA") and section == "port":
            fail(f"{path}:{number}: pin shapes other than RECT are not compared: {line!r}")
    if macro is None:
        fail(f"{path}: no MACRO")
    if section != "done":
        fail(f"{path}: MACRO {macro} is not closed")
    if not pins:
        fail(f"{path}: MACRO {macro} has no pin")
    for name, values in pins.items():
        if not values["shapes"]:
            fail(f"{path}: pin {name} has no shape")
        values["shapes"].sort()
    return macro, header, pins, obstruction_layers


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("reference", help="the abstract whose footprint is to be kept")
    parser.add_argument("candidate", help="the new abstract")
    args = parser.parse_args()

    macro_a, header_a, pins_a, obs_a = read_lef(args.reference)
    macro_b, header_b, pins_b, obs_b = read_lef(args.candidate)
    differences = []
    if macro_a != macro_b:
        differences.append(f"macro name {macro_a} against {macro_b}")
    for key in sorted(set(header_a) | set(header_b)):
        if header_a.get(key) != header_b.get(key):
            differences.append(f"{key} {header_a.get(key)} against {header_b.get(key)}")
    for name in sorted(set(pins_a) - set(pins_b)):
        differences.append(f"pin {name} is missing from the new abstract")
    for name in sorted(set(pins_b) - set(pins_a)):
        differences.append(f"pin {name} is new")
    shapes = 0
    for name in sorted(set(pins_a) & set(pins_b)):
        a, b = pins_a[name], pins_b[name]
        for key in ("DIRECTION", "USE", "SHAPE"):
            if a.get(key) != b.get(key):
                differences.append(f"pin {name}: {key} {a.get(key)} against {b.get(key)}")
        if a["shapes"] != b["shapes"]:
            differences.append(f"pin {name}: shapes {a['shapes']} against {b['shapes']}")
        shapes += len(a["shapes"])

    print(f"compare_abstracts: {args.reference}: MACRO {macro_a}, SIZE {header_a.get('SIZE')}, {len(pins_a)} pins")
    print(f"compare_abstracts: {args.candidate}: MACRO {macro_b}, SIZE {header_b.get('SIZE')}, {len(pins_b)} pins")
    print("compare_abstracts: note: obstruction rectangles by layer, reference against new: " +
          ", ".join(f"{layer} {obs_a.get(layer, 0)}/{obs_b.get(layer, 0)}" for layer in sorted(set(obs_a) | set(obs_b))))
    if differences:
        for difference in differences[:50]:
            print(f"compare_abstracts: differs: {difference}")
        print(f"compare_abstracts: FAIL, {len(differences)} differences in the footprint")
        sys.exit(1)
    print(f"compare_abstracts: equal footprints: name, class, size, origin and all {len(pins_a)} pins "
          f"({shapes} shapes) with direction, use, layer and rectangle")


if __name__ == "__main__":
    main()
