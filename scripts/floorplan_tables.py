#!/usr/bin/env python3
"""Floorplan tables from a routed DEF"""

import argparse
import collections
import os
import re
import sys

# DEF orientation to the names that the floorplan notes use
ORIENTATIONS = {"N": "R0", "S": "R180", "W": "R90", "E": "R270",
                "FN": "MY", "FS": "MX", "FW": "MX90", "FE": "MY90"}
WIRE_STARTS = {"ROUTED", "FIXED", "COVER", "SHIELDED", "NEW"}
WIRE_OPTIONS = {"SHAPE", "STYLE", "MASK"}
SKIPPED_SECTIONS = {"NETS", "VIAS", "NONDEFAULTRULES", "REGIONS", "GROUPS", "FILLS", "PROPERTYDEFINITIONS",
                    "SCANCHAINS", "STYLES", "PINPROPERTIES", "SLOTS"}
IGNORED_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "TECHNOLOGY", "HISTORY", "TRACKS", "GCELLGRID",
                      "NAMESCASESENSITIVE", "END"}
HEADER_STATEMENTS = {"name": "DESIGN", "units": "UNITS", "die": "DIEAREA"}
EDGE_ORDER = {"west": "north to south", "east": "north to south",
              "south": "west to east", "north": "west to east"}


def fail(message):
    print(f"floorplan_tables: error: {message}", file=sys.stderr)
    sys.exit(1)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def microns(value, units):
    return value / units


def number(value, digits=3):
    return f"{value:,.{digits}f}"


# Read the macro masters
def read_lef(paths):
    masters = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"cannot read LEF {path}: {error.strerror}")
        for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.S | re.M):
            name, body = match.groups()
            if not re.search(r"^\s*CLASS\s+BLOCK\b", body, re.M):
                continue
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            if not size:
                fail(f"{path}: macro {name} has no SIZE")
            pins = []
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b", body, re.S | re.M):
                if re.search(r"^\s*USE\s+(POWER|GROUND)", pin.group(2), re.M):
                    continue
                for rect in re.finditer(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin.group(2)):
                    x0, y0, x1, y1 = map(float, rect.groups())
                    pins.append(((x0 + x1) / 2, (y0 + y1) / 2))
            masters[name] = {"size": (float(size.group(1)), float(size.group(2))), "pins": pins}
    if not masters:
        fail(f"no CLASS BLOCK macro in the LEF files {', '.join(paths)}")
    return masters


# Split the DEF into statements by section
def read_def(path, masters):
    design = {"rows": [], "components": [], "pins": [], "specialnets": [], "blockages": [],
              "counts": {}}
    section = None
    statement = []
    statement_line = 0
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read DEF {path}: {error.strerror}")
    with handle:
        for line_number, line in enumerate(handle, 1):
            stripped = line.strip()
            if not stripped or stripped.startswith("#"):
                continue

            # Sections that need no content are skipped whole
            if section == "skip":
                if stripped.startswith("END " + skipped):
                    section = None
                continue

            if section is None:
                words = stripped.split()
                keyword = words[0]
                if keyword in ("COMPONENTS", "PINS", "SPECIALNETS", "BLOCKAGES"):
                    if len(words) < 3 or not words[1].isdigit():
                        fail(f"{path}:{line_number}: cannot parse '{stripped}'")
                    section = keyword.lower()
                    design["counts"][section] = int(words[1])
                elif keyword in SKIPPED_SECTIONS:
                    section, skipped = "skip", keyword
                elif keyword == "DESIGN":
                    design["name"] = words[1]
                elif keyword == "UNITS":
                    design["units"] = int(words[3])
                elif keyword == "DIEAREA":
                    values = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    if len(values) != 4:
                        fail(f"{path}:{line_number}: the die area is not a rectangle: '{stripped}'")
                    design["die"] = tuple(values)
                elif keyword == "ROW":
                    if len(words) < 12 or words[6] != "DO" or words[8] != "BY" or words[10] != "STEP":
                        fail(f"{path}:{line_number}: cannot parse row '{stripped}'")
                    design["rows"].append({"site": words[2], "x": int(words[3]), "y": int(words[4]),
                                           "columns": int(words[7]), "lines": int(words[9]),
                                           "step": (int(words[11]), int(words[12]))})
                elif keyword not in IGNORED_STATEMENTS:
                    fail(f"{path}:{line_number}: unknown statement '{stripped}'")
                continue

            if stripped.startswith("END "):
                if stripped.split()[1].lower() != section:
                    fail(f"{path}:{line_number}: '{stripped}' inside the {section.upper()} section")
                if statement:
                    fail(f"{path}:{statement_line}: statement in {section.upper()} not ended by ';'")
                section = None
                continue

            # Collect a statement up to its ';'
            if not statement:
                statement_line = line_number
                if not stripped.startswith("-"):
                    fail(f"{path}:{line_number}: expected a statement in {section.upper()}, got '{stripped}'")
            statement.extend(stripped.split())
            if statement[-1] != ";":
                continue
            if section == "components":
                keep = len(statement) > 2 and statement[2] in masters
                design["components"].append(statement if keep else None)
            else:
                design[section].append((statement_line, statement))
            statement = []

    if section is not None:
        open_section = skipped if section == "skip" else section.upper()
        fail(f"{path}: the {open_section} section is not closed, the file may be cut short")
    for key, statement_name in HEADER_STATEMENTS.items():
        if key not in design:
            fail(f"{path}: no {statement_name} statement")
    if not design["rows"]:
        fail(f"{path}: no ROW statement, so the core is unknown")
    for section in ("components", "pins", "specialnets"):
        if section not in design["counts"]:
            fail(f"{path}: no {section.upper()} section")
    for section, count in design["counts"].items():
        if len(design[section]) != count:
            fail(f"{path}: the {section.upper()} section declares {count} statements and holds {len(design[section])}")
    return design


def placement(statement, where):
    for index, token in enumerate(statement):
        if token in ("PLACED", "FIXED", "COVER") and statement[index + 1] == "(":
            try:
                x, y = int(statement[index + 2]), int(statement[index + 3])
                return x, y, statement[index + 5]
            except (ValueError, IndexError):
                fail(f"{where}: cannot parse the placement in '{' '.join(statement)}'")
    return None


# Macro-local point to placed point, both from the lower-left of the bounding box
def orient_point(x, y, width, height, orient):
    return {
        "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
        "W": (height - y, x), "E": (y, width - x), "FW": (height - y, width - x), "FE": (y, x),
    }[orient]


def nearest_side(x, y, box):
    x0, y0, x1, y1 = box
    distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
    return min(distances, key=distances.get)


# Macros with their rows and pin edges
def macros(design, masters, path):
    units = design["units"]
    found = []
    for statement in design["components"]:
        if statement is None:
            continue
        name, master = unescape(statement[1]), statement[2]
        placed = placement(statement, path)
        if placed is None:
            fail(f"{path}: macro {name} is not placed")
        x, y, orient = placed
        if orient not in ORIENTATIONS:
            fail(f"{path}: macro {name} has an unknown orientation {orient}")
        width, height = masters[master]["size"]
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        x0, y0 = microns(x, units), microns(y, units)
        box = (x0, y0, x0 + width, y0 + height)
        sides = collections.Counter()
        for pin_x, pin_y in masters[master]["pins"]:
            size = masters[master]["size"]
            placed_x, placed_y = orient_point(pin_x, pin_y, size[0], size[1], orient)
            sides[nearest_side(x0 + placed_x, y0 + placed_y, box)] += 1
        found.append({"name": name, "master": master, "orient": orient, "box": box,
                      "pins": sides.most_common(1)[0][0] if sides else "none"})
    if not found:
        fail(f"{path}: no component is a macro of the LEF files")
    return found


def core_box(design):
    units = design["units"]
    rows = design["rows"]
    heights = collections.Counter()
    ys = sorted({row["y"] for row in rows})
    for low, high in zip(ys, ys[1:]):
        heights[high - low] += 1
    if not heights:
        fail("the DEF has rows at a single position, which gives no row height")
    height = heights.most_common(1)[0][0]
    x0 = min(row["x"] for row in rows)
    ends = [row["x"] + row["columns"] * row["step"][0] for row in rows if row["lines"] == 1]
    if not ends:
        fail("the DEF has no horizontal row, which this script needs for the core")
    x1 = max(ends)
    y0 = min(ys)
    y1 = max(ys) + height
    return tuple(microns(value, units) for value in (x0, y0, x1, y1)), microns(height, units), len(ys)


# Block pins by edge, in order along it
def block_pins(design, path):
    units = design["units"]
    die = tuple(microns(value, units) for value in design["die"])
    pins = []
    for line, statement in design["pins"]:
        name = unescape(statement[1])
        if "SPECIAL" in statement or re.search(r"\+ USE (POWER|GROUND)", " ".join(statement)):
            continue
        placed = placement(statement, f"{path}:{line}")
        if placed is None:
            fail(f"{path}:{line}: pin {name} is not placed")
        x, y, orient = placed
        if orient != "N":
            fail(f"{path}:{line}: pin {name} has orientation {orient}, which this script does not turn")
        try:
            at = statement.index("LAYER")
            layer = statement[at + 1]
            rect = [int(statement[at + offset]) for offset in (3, 4, 7, 8)]
        except (ValueError, IndexError):
            fail(f"{path}:{line}: cannot parse the shape of pin {name}")
        centre = (microns(x + (rect[0] + rect[2]) / 2, units), microns(y + (rect[1] + rect[3]) / 2, units))
        pins.append({"name": name, "layer": layer, "centre": centre, "edge": nearest_side(*centre, die)})
    if not pins:
        fail(f"{path}: the PINS section holds no signal pin")

    edges = {}
    for edge in ("west", "east", "south", "north"):
        on_edge = [pin for pin in pins if pin["edge"] == edge]
        if edge in ("west", "east"):
            on_edge.sort(key=lambda pin: -pin["centre"][1])
        else:
            on_edge.sort(key=lambda pin: pin["centre"][0])
        if on_edge:
            edges[edge] = on_edge
    return edges


def along(pin):
    return pin["centre"][1] if pin["edge"] in ("west", "east") else pin["centre"][0]


def bus(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def pin_groups(pins):
    groups = []
    for pin in pins:
        base, index = bus(pin["name"])
        if groups and groups[-1]["base"] == base and index is not None and groups[-1]["index"] is not None:
            groups[-1]["pins"].append(pin)
        else:
            groups.append({"base": base, "index": index, "pins": [pin]})
    return groups


# Supply straps per net and layer
def straps(design, path):
    units = design["units"]
    shapes = collections.defaultdict(list)
    for line, statement in design["specialnets"]:
        net = unescape(statement[1])
        index = 0
        while index < len(statement):
            if statement[index] not in WIRE_STARTS:
                index += 1
                continue
            layer, width = statement[index + 1], statement[index + 2]
            if not re.fullmatch(r"\d+", width):
                fail(f"{path}:{line}: cannot parse the wire width '{width}' of {net} on {layer}")
            index += 3
            shape = ""
            points = []
            while index < len(statement) and statement[index] not in WIRE_STARTS | {";"}:
                token = statement[index]
                if token == "+":
                    if statement[index + 1] not in WIRE_OPTIONS:
                        break
                    if statement[index + 1] == "SHAPE":
                        shape = statement[index + 2]
                    index += 3
                elif token == "(":
                    end = statement.index(")", index)
                    values = statement[index + 1:end]
                    previous = points[-1] if points else None
                    try:
                        x = previous[0] if values[0] == "*" else int(values[0])
                        y = previous[1] if values[1] == "*" else int(values[1])
                    except (TypeError, ValueError, IndexError):
                        fail(f"{path}:{line}: cannot parse the point {' '.join(values)} of {net} on {layer}")
                    points.append((x, y))
                    index = end + 1
                else:
                    index += 1
            if shape in ("STRIPE", "FOLLOWPIN", "RING") and int(width) > 0 and len(points) == 2:
                (ax, ay), (bx, by) = points
                if ax == bx:
                    shapes[(net, layer)].append(("vertical", ax, min(ay, by), max(ay, by), int(width)))
                elif ay == by:
                    shapes[(net, layer)].append(("horizontal", ay, min(ax, bx), max(ax, bx), int(width)))
    if not shapes:
        fail(f"{path}: the SPECIALNETS section holds no stripe or followpin")

    layers = {}
    for (net, layer), wires in shapes.items():
        directions = collections.Counter(wire[0] for wire in wires)
        direction = directions.most_common(1)[0][0]
        wires = [wire for wire in wires if wire[0] == direction]
        centres = sorted({wire[1] for wire in wires})
        gaps = collections.Counter(high - low for low, high in zip(centres, centres[1:]))
        widths = collections.Counter(wire[4] for wire in wires)
        layers.setdefault(layer, {})[net] = {
            "direction": direction,
            "width": microns(widths.most_common(1)[0][0], units),
            "pitch": microns(gaps.most_common(1)[0][0], units) if gaps else None,
            "uneven": len(gaps) > 1,
            "first": microns(centres[0], units),
            "last": microns(centres[-1], units),
            "count": len(centres),
            "from": microns(min(wire[2] for wire in wires), units),
            "to": microns(max(wire[3] for wire in wires), units),
        }
    return layers


def supply_pins(design, path):
    units = design["units"]
    found = collections.defaultdict(collections.Counter)
    for line, statement in design["pins"]:
        if "SPECIAL" not in statement and not re.search(r"\+ USE (POWER|GROUND)", " ".join(statement)):
            continue
        net = unescape(statement[1])
        for index, token in enumerate(statement):
            if token == "LAYER":
                try:
                    x0, y0, x1, y1 = (int(statement[index + offset]) for offset in (3, 4, 7, 8))
                except (ValueError, IndexError):
                    fail(f"{path}:{line}: cannot parse a shape of supply pin {net}")
                size = (microns(x1 - x0, units), microns(y1 - y0, units))
                found[net][(statement[index + 1], size)] += 1
    return found


# Write the tables
def table(lines, title, header, rows, widths=None):
    lines.append(f".. list-table:: {title}")
    lines.append("   :header-rows: 1")
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        for column, cell in enumerate(row):
            lines.append(f"   {'*' if column == 0 else ' '} - {cell}" if str(cell) else
                         f"   {'*' if column == 0 else ' '} -")
    lines.append("")


def part(lines, name):
    lines.append(f".. {name}")
    lines.append("")


def layer_key(name):
    match = re.fullmatch(r"M(\d+)", name)
    return (0, int(match.group(1))) if match else (1, name)


def write(design, found_macros, edges, layers, supplies, out, def_name):
    units = design["units"]
    die = tuple(microns(value, units) for value in design["die"])
    core, row_height, row_count = core_box(design)
    sites = {row["site"] for row in design["rows"]}
    lines = [".. Generated by scripts/floorplan_tables.py from the routed DEF with 'make floorplan-tables'."
             " Do not edit.",
             f".. Design {design['name']}, read from {def_name}.", ""]

    # Outline
    part(lines, "outline-start")
    core_centre = (core[1] + core[3]) / 2
    south = [macro for macro in found_macros if (macro["box"][1] + macro["box"][3]) / 2 < core_centre]
    north = [macro for macro in found_macros if macro not in south]
    band = (max((macro["box"][3] for macro in south), default=core[1]),
            min((macro["box"][1] for macro in north), default=core[3]))
    width, height = die[2] - die[0], die[3] - die[1]
    rows = [
        ["die", f"({number(die[0])}, {number(die[1])}) to ({number(die[2])}, {number(die[3])}), "
                f"{number(width)} x {number(height)} µm, {number(width * height, 1)} µm²"],
        ["core (extent of the rows)", "the same as the die" if core == die else
         f"({number(core[0])}, {number(core[1])}) to ({number(core[2])}, {number(core[3])})"],
        ["rows", f"{row_count} rows of {number(row_height)} µm on site {', '.join(sorted(sites))}, "
                 f"in {len(design['rows'])} pieces cut around the macros"],
        ["macros", f"{len(found_macros)}, {len(north)} in the north row and {len(south)} in the south row"],
        ["middle band", f"y {number(band[0])} to {number(band[1])} µm, {number(band[1] - band[0])} µm high"],
    ]
    table(lines, "Outline", ["item", "value"], rows, [30, 70])
    part(lines, "outline-end")

    # Columns between the macro edges
    part(lines, "columns-start")
    edges_x = sorted({round(value, 3) for macro in found_macros for value in (macro["box"][0], macro["box"][2])}
                     | {round(core[0], 3), round(core[2], 3)})
    columns = []
    for low, high in zip(edges_x, edges_x[1:]):
        cells = []
        for row in (north, south):
            held = [macro["name"] for macro in sorted(row, key=lambda macro: macro["box"][1])
                    if macro["box"][0] <= low + 1e-6 and macro["box"][2] >= high - 1e-6]
            cells.append(", ".join(f"``{name}``" for name in held) if held else "no macro")
        columns.append((low, high, cells))
    rows = [[str(index), f"{number(low)} to {number(high)}", number(high - low), *cells]
            for index, (low, high, cells) in enumerate(columns, 1)]
    table(lines, "Columns, x from the west core edge",
          ["column", "x (µm)", "width (µm)", "north row", "south row"], rows, [8, 20, 12, 30, 30])
    part(lines, "columns-end")

    # Macros
    part(lines, "macros-start")

    def column_of(macro):
        spans = [str(index) for index, (low, high, cells) in enumerate(columns, 1)
                 if macro["box"][0] <= low + 1e-6 and macro["box"][2] >= high - 1e-6]
        return spans[0] if len(spans) == 1 else f"{spans[0]} to {spans[-1]}"

    rows = []
    for row_name, row in (("north", north), ("south", south)):
        for macro in sorted(row, key=lambda macro: (macro["box"][0], -macro["box"][1])):
            box = macro["box"]
            rows.append([f"``{macro['name']}``", f"``{macro['master']}``",
                         f"({number(box[0])}, {number(box[1])})", ORIENTATIONS[macro["orient"]],
                         f"{number(box[2] - box[0], 2)} x {number(box[3] - box[1], 2)}",
                         f"{row_name}, {column_of(macro)}", macro["pins"]])
    table(lines, "Macro placement, origin at the lower-left corner",
          ["instance", "master", "origin (µm)", "orientation", "size (µm)", "row, column", "pins face"],
          rows, [26, 16, 16, 8, 12, 10, 8])
    part(lines, "macros-end")

    # Placement blockages
    part(lines, "blockages-start")
    rows = []
    for line, statement in design["blockages"]:
        text = " ".join(statement)
        kind = "placement" if "PLACEMENT" in statement else "routing"
        if "SOFT" in statement:
            kind = "soft " + kind
        elif "PARTIAL" in statement:
            kind = "partial " + kind
        for match in re.finditer(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text):
            x0, y0, x1, y1 = (microns(int(value), units) for value in match.groups())
            rows.append([kind, f"({number(x0)}, {number(y0)}) to ({number(x1)}, {number(y1)})",
                         f"{number(x1 - x0)} x {number(y1 - y0)}"])
    if rows:
        table(lines, "Blockages", ["kind", "area (µm)", "size (µm)"], rows, [20, 50, 30])
    else:
        lines.extend(["The layout has no blockages.", ""])
    part(lines, "blockages-end")

    # Pins
    part(lines, "pins-start")
    rows = []
    for edge, pins in edges.items():
        positions = [along(pin) for pin in pins]
        span = abs(positions[-1] - positions[0])
        pitch = span / (len(pins) - 1) if len(pins) > 1 else 0.0
        rows.append([edge, str(len(pins)), EDGE_ORDER[edge],
                     f"{number(min(positions))} to {number(max(positions))}",
                     number(pitch), ", ".join(sorted({pin["layer"] for pin in pins}, key=layer_key))])
    table(lines, "Pin edges, positions of the pin centres along the edge",
          ["edge", "pins", "order", "span (µm)", "mean pitch (µm)", "layers"], rows, [10, 8, 18, 26, 14, 14])

    rows = []
    for edge, pins in edges.items():
        for group in pin_groups(pins):
            members = group["pins"]
            first, last = members[0], members[-1]
            if len(members) == 1:
                ports = f"``{first['name']}``"
            else:
                ports = f"``{first['name']}`` to ``[{bus(last['name'])[1]}]``"
            positions = [along(pin) for pin in members]
            pitch = abs(positions[-1] - positions[0]) / (len(members) - 1) if len(members) > 1 else None
            rows.append([edge, ports, str(len(members)), number(positions[0]), number(positions[-1]),
                         number(pitch) if pitch is not None else "",
                         ", ".join(sorted({pin["layer"] for pin in members}, key=layer_key))])
    table(lines, "Pin groups in order along each edge, first and last pin centre",
          ["edge", "ports", "pins", "first (µm)", "last (µm)", "pitch (µm)", "layers"],
          rows, [8, 34, 6, 12, 12, 10, 10])
    part(lines, "pins-end")

    # Straps
    part(lines, "straps-start")
    rows = []
    for layer in sorted(layers, key=layer_key):
        nets = layers[layer]
        for net in sorted(nets):
            strap = nets[net]
            axis = "x" if strap["direction"] == "vertical" else "y"
            other = "y" if axis == "x" else "x"
            pitch = number(strap["pitch"]) if strap["pitch"] is not None else ""
            if strap["uneven"]:
                pitch += " (most common)"
            rows.append([layer, net, strap["direction"], number(strap["width"]), pitch,
                         f"{axis} {number(strap['first'])} to {number(strap['last'])}", str(strap["count"]),
                         f"{other} {number(strap['from'])} to {number(strap['to'])}"])
    table(lines, "Supply straps and rails by layer, positions of the centre lines",
          ["layer", "net", "direction", "width (µm)", "pitch (µm)", "first to last centre (µm)", "count",
           "extent (µm)"], rows, [7, 7, 11, 10, 14, 22, 7, 22])

    rows = []
    for net in sorted(supplies):
        for (layer, size), count in sorted(supplies[net].items(), key=lambda item: (layer_key(item[0][0]), item[0][1])):
            rows.append([net, layer, str(count), f"{number(size[0])} x {number(size[1])}"])
    if rows:
        table(lines, "Supply pin shapes", ["net", "layer", "shapes", "size (µm)"], rows, [20, 20, 20, 40])
    part(lines, "straps-end")

    with open(out, "w") as handle:
        handle.write("\n".join(lines).rstrip("\n") + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", metavar="DEF", help="routed DEF of the block")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the macros")
    parser.add_argument("--out", required=True, help="RST file to write")
    args = parser.parse_args()

    masters = read_lef(args.lef)
    print(f"floorplan_tables: {len(masters)} macro masters from {len(args.lef)} LEF files")
    print(f"floorplan_tables: reading {args.def_file}")
    design = read_def(args.def_file, masters)
    found_macros = macros(design, masters, args.def_file)
    print(f"floorplan_tables: {len(found_macros)} macros, {len(design['rows'])} row pieces")
    edges = block_pins(design, args.def_file)
    print("floorplan_tables: pins " + ", ".join(f"{edge} {len(pins)}" for edge, pins in edges.items()))
    layers = straps(design, args.def_file)
    for net in ("VDD", "VSS"):
        if not any(net in nets for nets in layers.values()):
            fail(f"{args.def_file}: no strap of {net} in SPECIALNETS")
    print(f"floorplan_tables: straps on {', '.join(sorted(layers, key=layer_key))}")
    write(design, found_macros, edges, layers, supply_pins(design, args.def_file), args.out,
          os.path.basename(args.def_file))
    print(f"floorplan_tables: wrote {args.out}")


if __name__ == "__main__":
    main()
