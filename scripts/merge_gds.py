#!/usr/bin/env python3
"""GDS merge"""

import argparse
import fnmatch
import re
import sys
import time

import klayout.db as db


def fail(message):
    print(f"merge_gds: error: {message}", file=sys.stderr)
    sys.exit(1)


def macro_names(lef_paths):
    """Return the names of the LEF macros, which the DEF places as cells."""
    names = set()
    for path in lef_paths:
        with open(path) as lef:
            names.update(re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), flags=re.M))
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--lef", action="append", required=True, help="technology and cell LEF, in order")
    parser.add_argument("--gds", action="append", required=True, help="GDS library of cell layouts")
    parser.add_argument("--allow-empty", action="append", default=[],
                        help="pattern of masters that have no layout and stay empty")
    parser.add_argument("--out", required=True, help="merged GDS")
    parser.add_argument("def_file", help="routed DEF")
    args = parser.parse_args()
    start = time.time()

    # Read the routed DEF with the platform's layer map
    # LEF paths are given in full, because the technology file names them relative to the DEF's folder.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = args.lef
    lefdef.read_lef_with_def = False
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    print(f"merge_gds: read {args.def_file}, top cell {top.name}, {time.time() - start:.0f} s")

    # Replace each cell's LEF view by its layout
    masters = macro_names(args.lef)
    pending = {cell.name: cell for cell in layout.each_cell() if cell.name in masters}
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        replaced = 0
        for name in list(pending):
            if library.has_cell(name):
                cell = pending.pop(name)
                cell.clear()
                cell.copy_tree(library.cell(name))
                replaced += 1
        print(f"merge_gds: {replaced} cells from {path}")

    # Empty the cells that have no layout, where that is allowed
    missing = []
    for name, cell in sorted(pending.items()):
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in args.allow_empty):
            cell.clear()
            print(f"merge_gds: {name} has no layout and is left empty")
        else:
            missing.append(name)
    if missing:
        fail(f"{len(missing)} masters have no layout: {' '.join(missing[:10])}")

    # Write the merged layout
    layout.write(args.out)
    print(f"merge_gds: wrote {args.out}, {time.time() - start:.0f} s")


if __name__ == "__main__":
    main()
