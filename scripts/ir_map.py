#!/usr/bin/env python3
# Static drop map of one rail

import argparse
import csv
import struct
import sys
import zlib

COLUMNS = ("Instance", "Terminal", "Layer", "X location", "Y location", "Voltage")

# 3x5 glyphs for the scale labels, one row of three bits a line
GLYPHS = {
    "0": (7, 5, 5, 5, 7), "1": (2, 6, 2, 2, 7), "2": (7, 1, 7, 4, 7), "3": (7, 1, 7, 1, 7),
    "4": (5, 5, 7, 1, 1), "5": (7, 4, 7, 1, 7), "6": (7, 4, 7, 5, 7), "7": (7, 1, 1, 1, 1),
    "8": (7, 5, 7, 5, 7), "9": (7, 5, 7, 1, 7), ".": (0, 0, 0, 0, 2), "%": (5, 1, 2, 4, 5),
    " ": (0, 0, 0, 0, 0),
}

# Dark blue through green and yellow to red
STOPS = ((0.0, (20, 30, 110)), (0.35, (30, 150, 170)), (0.6, (120, 200, 60)),
         (0.8, (250, 210, 40)), (1.0, (210, 30, 30)))


def fail(message):
    sys.exit(f"ir_map: error: {message}")


def read_voltages(path):
    points = []
    try:
        stream = open(path, newline="")
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    with stream:
        rows = csv.reader(stream)
        header = next(rows, None)
        if header is None or tuple(field.strip() for field in header) != COLUMNS:
            fail(f"line 1 of {path} is not the header {','.join(COLUMNS)}")
        for number, row in enumerate(rows, start=2):
            try:
                if len(row) != len(COLUMNS):
                    raise ValueError
                points.append((row[0], row[1], float(row[3]), float(row[4]), float(row[5])))
            except ValueError:
                fail(f"cannot parse line {number} of {path}: {','.join(row)}")
    if not points:
        fail(f"{path} holds no voltages")
    return points


def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(STOPS, STOPS[1:]):
        if fraction <= high:
            share = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * share) for a, b in zip(low_rgb, high_rgb))
    return STOPS[-1][1]


def draw_text(image, text, left, top, scale, rgb):
    for glyph_index, character in enumerate(text):
        for row, bits in enumerate(GLYPHS[character]):
            for column in range(3):
                if bits & (4 >> column):
                    for dy in range(scale):
                        for dx in range(scale):
                            x = left + (glyph_index * 4 + column) * scale + dx
                            y = top + row * scale + dy
                            if 0 <= y < len(image) and 0 <= x < len(image[0]):
                                image[y][x] = rgb


def write_png(path, image):
    height = len(image)
    width = len(image[0])
    raw = b"".join(b"\x00" + bytes(value for pixel in line for value in pixel) for line in image)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Heat map of the static drop from a sign-off voltage CSV")
    parser.add_argument("voltages", help="NET.voltage.csv of a sign-off ir folder")
    parser.add_argument("--out", required=True, help="PNG to write")
    parser.add_argument("--supply", type=float, default=0.7, help="nominal supply in volts")
    parser.add_argument("--bin-um", type=float, default=1.0, help="side of one map cell")
    parser.add_argument("--zoom", type=int, default=3, help="pixels on a cell side")
    arguments = parser.parse_args()

    print(f"ir_map: reading {arguments.voltages}")
    points = read_voltages(arguments.voltages)
    nets = {net for _, net, _, _, _ in points}
    if len(nets) != 1:
        fail(f"{arguments.voltages} mixes the nets {', '.join(sorted(nets))}")
    net = nets.pop()

    # Drop from the rail's ideal level, in percent of the supply
    ground = net.upper() in ("VSS", "GND")
    drops = []
    for instance, _, x, y, voltage in points:
        drop = voltage if ground else arguments.supply - voltage
        drops.append((100.0 * drop / arguments.supply, x, y, instance))
    peak, peak_x, peak_y, peak_instance = max(drops)
    low = min(drop for drop, _, _, _ in drops)
    print(f"ir_map: {net} {len(drops)} nodes, peak {peak:.4f}% ({peak * arguments.supply * 10:.1f} mV) "
          f"at {peak_instance} ({peak_x:.3f}, {peak_y:.3f})")

    # Worst drop in each cell, north up
    # Cells are larger than the row pitch so that every row of cells holds a rail node. An empty cell
    # takes the worst of its neighbours once, which closes single gaps but leaves the SRAMs dark,
    # because the analysis gives each SRAM one node.
    cell = arguments.bin_um
    columns = int(max(x for _, x, _, _ in drops) / cell) + 1
    rows = int(max(y for _, _, y, _ in drops) / cell) + 1
    worst = [[None] * columns for _ in range(rows)]
    for drop, x, y, _ in drops:
        row = rows - 1 - int(y / cell)
        column = int(x / cell)
        if worst[row][column] is None or drop > worst[row][column]:
            worst[row][column] = drop
    filled = [line[:] for line in worst]
    for row in range(rows):
        for column in range(columns):
            if worst[row][column] is None:
                around = [worst[r][c] for r in (row - 1, row, row + 1) for c in (column - 1, column, column + 1)
                          if 0 <= r < rows and 0 <= c < columns and worst[r][c] is not None]
                if len(around) >= 3:
                    filled[row][column] = max(around)
    zoom = arguments.zoom
    map_width = columns * zoom
    map_height = rows * zoom

    # Map, colour bar and labels on a dark frame
    margin = 12
    bar_width = 16
    label_width = 90
    image = [[(40, 40, 40)] * (map_width + 3 * margin + bar_width + label_width)
             for _ in range(map_height + 2 * margin)]
    span = max(peak - low, 1e-9)
    for row in range(map_height):
        for column in range(map_width):
            value = filled[row // zoom][column // zoom]
            if value is not None:
                image[margin + row][margin + column] = colour((value - low) / span)
    bar_left = 2 * margin + map_width
    for row in range(map_height):
        rgb = colour(1.0 - row / max(map_height - 1, 1))
        for column in range(bar_width):
            image[margin + row][bar_left + column] = rgb
    draw_text(image, f"{peak:.2f}%", bar_left + bar_width + 6, margin, 3, (255, 255, 255))
    draw_text(image, f"{low:.2f}%", bar_left + bar_width + 6, margin + map_height - 15, 3, (255, 255, 255))

    # Ring and cross on the peak
    centre_x = margin + int(peak_x / cell) * zoom + zoom // 2
    centre_y = margin + (rows - 1 - int(peak_y / cell)) * zoom + zoom // 2
    radius = 9
    for dy in range(-radius - 1, radius + 2):
        for dx in range(-radius - 1, radius + 2):
            distance = (dx * dx + dy * dy) ** 0.5
            on_ring = abs(distance - radius) < 1.0
            on_cross = (dx == 0 or dy == 0) and 3 <= distance <= radius - 3
            y = centre_y + dy
            x = centre_x + dx
            if (on_ring or on_cross) and 0 <= y < len(image) and 0 <= x < len(image[0]):
                image[y][x] = (255, 255, 255)

    write_png(arguments.out, image)
    print(f"ir_map: wrote {arguments.out} ({len(image[0])} x {len(image)})")


if __name__ == "__main__":
    main()
