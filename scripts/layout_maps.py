#!/usr/bin/env python3
# Density and routing maps of a layout

import argparse
import re
import sys

from ir_map import colour, draw_text, write_png

# Layer directions and adjustments as the routing stage sets them
HORIZONTAL = ("M2", "M4", "M6")
VERTICAL = ("M3", "M5", "M7")
MACRO_LAYERS = ("M5", "M6", "M7")


def fail(message):
    sys.exit(f"layout_maps: error: {message}")


def read_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        macro = None
        try:
            stream = open(path)
        except OSError as error:
            fail(f"cannot read {path}: {error.strerror}")
        with stream:
            for line in stream:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    if not sizes:
        fail("the LEF files hold no cell sizes")
    return sizes


def read_def(path, sizes):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if "\nCOMPONENTS" not in text or not units or not die:
        fail(f"{path} has no units, die area or COMPONENTS section")
    dbu = int(units[1])
    die = [int(value) / dbu for value in die.groups()]
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    cells = []
    macros = []
    pattern = re.compile(r"- (\S+) (\S+)\s.*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", re.S)
    for match in pattern.finditer(section):
        master = match[2]
        if master not in sizes:
            fail(f"{path}: no size for master {master}")
        width, height = sizes[master]
        if match[5] in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (int(match[3]) / dbu, int(match[4]) / dbu, int(match[3]) / dbu + width, int(match[4]) / dbu + height)
        if master.startswith("fakeram"):
            macros.append(box)
        elif not master.startswith("FILLER"):
            cells.append(box)
    if not cells:
        fail(f"{path} places no standard cells")
    return dbu, die, cells, macros


def read_guides(path, dbu):
    boxes = []
    try:
        stream = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    with stream:
        for number, line in enumerate(stream, start=1):
            words = line.split()
            if len(words) == 5:
                try:
                    boxes.append((*(int(value) / dbu for value in words[:4]), words[4]))
                except ValueError:
                    fail(f"cannot parse line {number} of {path}")
            elif len(words) != 1:
                fail(f"cannot parse line {number} of {path}")
    if not boxes:
        fail(f"{path} holds no route guides")
    return boxes


def inside_macro(x, y, macros):
    return any(x_min <= x < x_max and y_min <= y < y_max for x_min, y_min, x_max, y_max in macros)


def frame(grid, zoom, scale_top, scale_bottom, grey):
    rows = len(grid)
    columns = len(grid[0])
    margin = 12
    bar_width = 16
    image = [[(40, 40, 40)] * (columns * zoom + 3 * margin + bar_width + 90) for _ in range(rows * zoom + 2 * margin)]
    for row in range(rows * zoom):
        for column in range(columns * zoom):
            value = grid[row // zoom][column // zoom]
            image[margin + row][margin + column] = grey if value is None else colour(value)
    bar_left = 2 * margin + columns * zoom
    for row in range(rows * zoom):
        rgb = colour(1.0 - row / max(rows * zoom - 1, 1))
        for column in range(bar_width):
            image[margin + row][bar_left + column] = rgb
    draw_text(image, scale_top, bar_left + bar_width + 6, margin, 3, (255, 255, 255))
    draw_text(image, scale_bottom, bar_left + bar_width + 6, margin + rows * zoom - 15, 3, (255, 255, 255))
    return image


def density_map(arguments, die, cells, macros):
    # Cell area over free area in each bin, north up, macros grey
    step = arguments.bin_um
    columns = int((die[2] - die[0]) / step + 0.999)
    rows = int((die[3] - die[1]) / step + 0.999)
    area = [[0.0] * columns for _ in range(rows)]
    for x_min, y_min, x_max, y_max in cells:
        column = min(int(((x_min + x_max) / 2 - die[0]) / step), columns - 1)
        row = min(int(((y_min + y_max) / 2 - die[1]) / step), rows - 1)
        area[row][column] += (x_max - x_min) * (y_max - y_min)
    grid = [[None] * columns for _ in range(rows)]
    fills = []
    for row in range(rows):
        for column in range(columns):
            x = die[0] + (column + 0.5) * step
            y = die[1] + (row + 0.5) * step
            if not inside_macro(x, y, macros):
                fill = area[row][column] / (step * step)
                fills.append(fill)
                grid[rows - 1 - row][column] = min(fill, 1.0)
    full = sum(1 for fill in fills if fill > 0.8)
    print(f"layout_maps: density in {len(fills)} bins of {step} um outside the macros: mean {100 * sum(fills) / len(fills):.1f}%, "
          f"{full} bins over 80%")
    return frame(grid, arguments.zoom, "100%", "0%", (110, 110, 110))


def route_map(arguments, die, macros, guides, adjustments, pitches):
    # Guide wire demand over adjusted track capacity in each gcell, the worse direction, north up
    size = min(min(x_max - x_min, y_max - y_min) for x_min, y_min, x_max, y_max, _ in guides)
    columns = int((die[2] - die[0]) / size + 0.999)
    rows = int((die[3] - die[1]) / size + 0.999)
    demand = {layer: [[0] * columns for _ in range(rows)] for layer in HORIZONTAL + VERTICAL}
    # A box one gcell long is a pin access or a via stack, not a wire, and is left out
    for x_min, y_min, x_max, y_max, layer in guides:
        if layer not in demand:
            continue
        length = x_max - x_min if layer in HORIZONTAL else y_max - y_min
        if length < 1.5 * size:
            continue
        for row in range(int((y_min - die[1]) / size + 1e-6), min(int((y_max - die[1]) / size - 1e-6) + 1, rows)):
            for column in range(int((x_min - die[0]) / size + 1e-6), min(int((x_max - die[0]) / size - 1e-6) + 1, columns)):
                demand[layer][row][column] += 1
    grid = [[None] * columns for _ in range(rows)]
    ratios = []
    for row in range(rows):
        for column in range(columns):
            covered = inside_macro(die[0] + (column + 0.5) * size, die[1] + (row + 0.5) * size, macros)
            worst = 0.0
            for layers in (HORIZONTAL, VERTICAL):
                usable = [layer for layer in layers if not covered or layer in MACRO_LAYERS]
                capacity = sum(size / pitches[layer] * (1.0 - adjustments.get(layer, 0.0)) for layer in usable)
                used = sum(demand[layer][row][column] for layer in usable)
                worst = max(worst, used / capacity)
            ratios.append(worst)
            grid[rows - 1 - row][column] = min(worst / arguments.route_scale, 1.0)
    over = sum(1 for ratio in ratios if ratio > 1.0)
    high = sum(1 for ratio in ratios if ratio > 0.9)
    print(f"layout_maps: guide demand in {len(ratios)} gcells of {size:.2f} um: mean {100 * sum(ratios) / len(ratios):.1f}% "
          f"of the adjusted tracks, {high} over 90%, {over} over 100%")
    return frame(grid, arguments.zoom, f"{100 * arguments.route_scale:.0f}%", "0%", (110, 110, 110))


def main():
    parser = argparse.ArgumentParser(description="Density and routing maps of a layout")
    parser.add_argument("layout", help="placed or routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--density", help="PNG of the placement density")
    parser.add_argument("--guides", help="route guides of the global router")
    parser.add_argument("--route", help="PNG of the guide demand")
    parser.add_argument("--adjust", default="M2 0.5 M3 0.3 M4 0.2 M5 0.2 M6 0.2 M7 0.2",
                        help="layer and capacity held back, as the routing stage sets them")
    parser.add_argument("--pitch", default="M2 0.0386 M3 0.036 M4 0.048 M5 0.048 M6 0.064 M7 0.064",
                        help="layer and track pitch across its direction")
    parser.add_argument("--bin-um", type=float, default=2.16, help="side of one density bin")
    parser.add_argument("--route-scale", type=float, default=1.2, help="demand at the top of the colour scale")
    parser.add_argument("--zoom", type=int, default=3, help="pixels on a bin side")
    arguments = parser.parse_args()
    if bool(arguments.guides) != bool(arguments.route) or not (arguments.density or arguments.route):
        fail("give --density PNG, or --guides FILE with --route PNG, or both")

    print(f"layout_maps: reading {arguments.layout}")
    dbu, die, cells, macros = read_def(arguments.layout, read_sizes(arguments.lef))
    print(f"layout_maps: {len(cells)} cells and {len(macros)} macros")
    if arguments.density:
        write_png(arguments.density, density_map(arguments, die, cells, macros))
        print(f"layout_maps: wrote {arguments.density}")
    if arguments.route:
        words = arguments.adjust.split()
        adjustments = {words[i]: float(words[i + 1]) for i in range(0, len(words), 2)}
        words = arguments.pitch.split()
        pitches = {words[i]: float(words[i + 1]) for i in range(0, len(words), 2)}
        image = route_map(arguments, die, macros, read_guides(arguments.guides, dbu), adjustments, pitches)
        write_png(arguments.route, image)
        print(f"layout_maps: wrote {arguments.route}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
