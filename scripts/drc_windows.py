#!/usr/bin/env python3
"""List the die windows (column/row of 22 x 15) that a sampled DRC run covered, from its window clips."""

import argparse
import glob
import os
import re
import sys

import klayout.db as db


COLUMNS, ROWS = 22, 15


def windows(folder, width, height):
    """Return the sorted (column, row) of the windows clipped into a DRC folder."""
    files = sorted(glob.glob(os.path.join(folder, "window*.gds")),
                   key=lambda name: int(re.search(r"window(\d+)", name).group(1)))
    if not files:
        sys.exit(f"drc_windows: error: no window clips in {folder}")
    corners = []
    for name in files:
        layout = db.Layout()
        layout.read(name)
        top = layout.top_cell()
        # Take the window from the extent that most layers share, since the clip cuts them all at the window and
        # its halo while straps and the outline reach past it
        extents = {}
        for index in layout.layer_indexes():
            extent = top.dbbox_per_layer(index)
            if layout.get_info(index).layer == 235 or extent.empty():
                continue
            key = (round(extent.left, 1), round(extent.bottom, 1), round(extent.right, 1), round(extent.top, 1))
            extents[key] = extents.get(key, 0) + 1
        if not extents:
            sys.exit(f"drc_windows: error: {name} holds no shape")
        left, bottom, right, top_edge = max(extents, key=lambda key: (extents[key], key))
        box = db.DBox(left, bottom, right, top_edge)
        column = int(box.center().x // (width / COLUMNS))
        row = int(box.center().y // (height / ROWS))
        corners.append((column, row))
    return sorted(set(corners))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", nargs="+", help="drc folder of a sign-off run")
    parser.add_argument("--die", nargs=2, type=float, default=(214.272, 142.830), help="die width and height in um")
    args = parser.parse_args()
    seen = {}
    for folder in args.folder:
        found = windows(folder, *args.die)
        print(f"drc_windows: {folder}: {len(found)} windows")
        print("  " + " ".join(f"{column}/{row}" for column, row in found))
        for corner in found:
            seen.setdefault(corner, []).append(folder)
    print(f"drc_windows: {len(seen)} distinct windows over {len(args.folder)} runs")


if __name__ == "__main__":
    main()
