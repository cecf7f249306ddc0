#!/usr/bin/env python3
"""Spare cell census of a layout"""

import argparse
import collections
import fnmatch
import math
import re
import sys

PLACEMENTS = {"PLACED", "FIXED", "COVER"}
COMPONENT_OPTIONS = {"SOURCE", "PLACED", "FIXED", "COVER", "UNPLACED", "WEIGHT", "REGION", "EEQMASTER", "GENERATE",
                     "FOREIGN", "HALO", "ROUTEHALO", "PROPERTY", "MASKSHIFT"}
NET_OPTIONS = {"USE", "ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELDED", "SOURCE", "WEIGHT", "PATTERN", "ESTCAP",
               "ORIGINAL", "NONDEFAULTRULE", "PROPERTY", "FIXEDBUMP", "FREQUENCY", "SHIELDNET", "VPIN", "SUBNET",
               "XTALK"}
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELDED"}
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
NET_LINE_STARTS = ("-", "+", "NEW", "(")
COMPONENT_LINE_STARTS = ("-", "+")
GRID_SPARE = re.compile(r"spare_grid_(\d+)_([a-z0-9]+)_(\d+)")
GRID_TIE = re.compile(r"spare_grid_(\d+)_tie")
POOL_TIE = re.compile(r"spare_pool_tie_(\d+)")
POOL_SPARE = re.compile(r"spare_pool_([a-z0-9]+)_(\d+)")
NOT_COUNTED = ("TAPCELL*", "FILLER*", "fakeram*")
NEAR = 15.0
BANDS = ((5.0, "0-5"), (10.0, "5-10"), (NEAR, "10-15"), (math.inf, "over 15"))


def fail(message):
    print(f"spare_census: error: {message}", file=sys.stderr)
    sys.exit(1)


def progress(message):
    print(f"spare_census: {message}", file=sys.stderr, flush=True)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# Cell type of a master, as flow/spares.tcl names it
def kind_of(master):
    return re.sub(r"x[0-9p]+f?_ASAP7_75t_[RLS]+$", "", master).lower()


# Read cell sizes and pin directions
def read_lef(paths):
    masters = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"cannot read LEF {path}: {error.strerror}")
        for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.S | re.M):
            name, body = match.groups()
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            if not size:
                fail(f"{path}: cell {name} has no SIZE")
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b", body, re.S | re.M):
                if re.search(r"^\s*USE\s+(POWER|GROUND)\b", pin.group(2), re.M):
                    continue
                direction = re.search(r"^\s*DIRECTION\s+(\w+)", pin.group(2), re.M)
                pins[pin.group(1)] = direction.group(1) if direction else "INPUT"
            masters[name] = {"size": (float(size.group(1)), float(size.group(2))), "pins": pins}
    if not masters:
        fail(f"no cell in the LEF files {', '.join(paths)}")
    return masters


def parse_component(statement, where):
    if len(statement) < 4 or statement[0] != "-" or statement[3] not in ("+", ";"):
        fail(f"{where}: cannot parse component '{' '.join(statement)}'")
    component = {"name": statement[1], "master": statement[2], "location": None}
    index = 3
    while statement[index] != ";":
        if statement[index] != "+" or statement[index + 1] not in COMPONENT_OPTIONS:
            fail(f"{where}: cannot parse component '{' '.join(statement)}'")
        option = statement[index + 1]
        index += 2
        if option in PLACEMENTS:
            words = statement[index:index + 5]
            if (len(words) < 5 or words[0] != "(" or words[3] != ")" or words[4] not in ORIENTATIONS
                    or not re.fullmatch(r"-?\d+", words[1]) or not re.fullmatch(r"-?\d+", words[2])):
                fail(f"{where}: cannot parse the placement of component '{' '.join(statement)}'")
            component["location"] = (int(words[1]), int(words[2]), words[4])
            index += 5
        while statement[index] not in ("+", ";"):
            index += 1
    return component


def parse_net(statement, where):
    if len(statement) < 3 or statement[0] != "-":
        fail(f"{where}: cannot parse net '{' '.join(statement[:12])}'")
    net = {"name": statement[1], "pins": [], "ports": []}
    index = 2
    while statement[index] == "(":
        words = statement[index:index + 4]
        if len(words) == 4 and words[3] == ")":
            index += 4
        elif statement[index + 3:index + 6] == ["+", "SYNTHESIZED", ")"]:
            index += 6
        else:
            fail(f"{where}: cannot parse a connection of net {statement[1]}: '{' '.join(words)}'")
        if words[1] == "PIN":
            net["ports"].append(words[2])
        else:
            net["pins"].append((words[1], words[2]))
    if statement[index] not in ("+", ";") or (statement[index] == "+" and statement[index + 1] not in NET_OPTIONS):
        fail(f"{where}: cannot parse net {statement[1]} at '{' '.join(statement[index:index + 4])}'")
    return net


# Read the COMPONENTS and NETS sections of the DEF
def read_def(path):
    design = {"units": None, "components": {}, "nets": {}, "counts": {}}
    section = None
    statement = []
    statement_line = 0
    in_wiring = False
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read DEF {path}: {error.strerror}")
    with handle:
        for line_number, line in enumerate(handle, 1):
            stripped = line.strip()
            if not stripped or stripped.startswith("#"):
                continue

            # Top level: note the units and step into sections
            if section is None:
                words = stripped.split()
                if words[0] == "UNITS":
                    if len(words) < 4 or not words[3].isdigit():
                        fail(f"{path}:{line_number}: cannot parse '{stripped}'")
                    design["units"] = int(words[3])
                elif len(words) == 3 and words[1].isdigit() and words[2] == ";" and words[0].isupper():
                    section = words[0]
                    if section in ("COMPONENTS", "NETS"):
                        if section in design["counts"]:
                            fail(f"{path}:{line_number}: a second {section} section")
                        design["counts"][section] = int(words[1])
                continue

            if section not in ("COMPONENTS", "NETS"):
                if stripped == f"END {section}":
                    section = None
                continue
            if statement and (stripped.startswith(("END ", "- "))):
                fail(f"{path}:{statement_line}: statement in {section} not ended by ';'")
            if stripped.startswith("END "):
                if stripped != f"END {section}":
                    fail(f"{path}:{line_number}: '{stripped}' inside the {section} section")
                section = None
                continue

            # Wiring is checked by its first word only, because it is long and not used here
            if in_wiring:
                if not stripped.startswith(NET_LINE_STARTS[1:]):
                    fail(f"{path}:{line_number}: cannot parse '{stripped}' in net {statement[1]}")
                if not stripped.endswith(";"):
                    continue
                statement.append(";")
            else:
                if not statement and not stripped.startswith("-"):
                    fail(f"{path}:{line_number}: expected a statement in {section}, got '{stripped}'")
                if not stripped.startswith(NET_LINE_STARTS if section == "NETS" else COMPONENT_LINE_STARTS):
                    fail(f"{path}:{line_number}: cannot parse '{stripped}' in {section}")
                if not statement:
                    statement_line = line_number
                words = stripped.split()
                if ";" in words[:-1]:
                    fail(f"{path}:{line_number}: more than one statement on the line '{stripped}'")
                statement.extend(words)
                if words[-1] != ";":
                    # A net's connections end where its wiring starts
                    if section == "NETS" and any(first == "+" and second in WIRING for first, second
                                                 in zip(words, words[1:])):
                        in_wiring = True
                    continue

            where = f"{path}:{statement_line}"
            if section == "COMPONENTS":
                component = parse_component(statement, where)
                if component["name"] in design["components"]:
                    fail(f"{where}: component {component['name']} is given twice")
                design["components"][component["name"]] = component
            else:
                net = parse_net(statement, where)
                if net["name"] in design["nets"]:
                    fail(f"{where}: net {net['name']} is given twice")
                design["nets"][net["name"]] = net
            statement = []
            in_wiring = False

    if section is not None:
        fail(f"{path}: the {section} section is not closed, the file may be cut short")
    if design["units"] is None:
        fail(f"{path}: no UNITS statement")
    for section, key in (("COMPONENTS", "components"), ("NETS", "nets")):
        if section not in design["counts"]:
            fail(f"{path}: no {section} section")
        if len(design[key]) != design["counts"][section]:
            fail(f"{path}: the {section} section declares {design['counts'][section]} statements "
                 f"and holds {len(design[key])}")
    return design


# Read a list of MASTER COUNT lines
def read_counts(path):
    counts = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read the required counts {path}: {error.strerror}")
    for line_number, line in enumerate(lines, 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        if len(words) != 2 or not words[1].isdigit():
            fail(f"{path}:{line_number}: cannot parse '{line.strip()}', expected MASTER COUNT")
        if words[0] in counts:
            fail(f"{path}:{line_number}: {words[0]} is listed twice")
        counts[words[0]] = int(words[1])
    if not counts:
        fail(f"{path}: no MASTER COUNT line")
    return counts


def centre(component, masters, units):
    x, y, orient = component["location"]
    width, height = masters[component["master"]]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x / units + width / 2, y / units + height / 2


def table(headings, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headings, *rows)]
    lines = ["  ".join(str(cell).rjust(width) if index else str(cell).ljust(width)
                       for index, (cell, width) in enumerate(zip(row, widths))).rstrip()
             for row in [headings, [""] * len(headings), *rows]]
    lines[1] = "  ".join("-" * width for width in widths)
    return lines


def main():
    parser = argparse.ArgumentParser(description="Count the spare cells of a placed or routed DEF and check them.")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files with the cells of the DEF")
    parser.add_argument("--required", help="file of MASTER COUNT lines, the trial netlist's cells")
    parser.add_argument("--factor", type=float, default=2.0,
                        help="free pool spares needed near the lead registers per required cell (default 2)")
    parser.add_argument("--lead", nargs="+", default=["dispatch.lead*", "dispatch.ticks_seen*"],
                        help="name patterns of the lead registers, without DEF escapes")
    parser.add_argument("--min-share", type=float, default=1.5,
                        help="least share (%%) of spares among the placed standard cells (default 1.5)")
    parser.add_argument("--before-cts", action="store_true",
                        help="skip the clock driver check on a layout that has no clock tree yet")
    parser.add_argument("--out", help="also write the tables and checks to this file")
    arguments = parser.parse_args()

    required = read_counts(arguments.required) if arguments.required else None
    progress(f"reading {len(arguments.lef)} LEF files")
    masters = read_lef(arguments.lef)
    progress(f"reading {arguments.def_file}")
    design = read_def(arguments.def_file)
    components, nets, units = design["components"], design["nets"], design["units"]
    progress(f"{len(components)} components and {len(nets)} nets read")

    # Sort the spares from the cells that tie their inputs
    spares = {}
    holders = {}
    for name, component in components.items():
        if not name.startswith(("spare_grid_", "spare_pool_")):
            continue
        if GRID_TIE.fullmatch(name) or POOL_TIE.fullmatch(name):
            holders[name] = component
            continue
        match = GRID_SPARE.fullmatch(name) or POOL_SPARE.fullmatch(name)
        if not match:
            fail(f"component {name} has a spare's prefix and no spare name")
        named_kind = match.group(2) if name.startswith("spare_grid_") else match.group(1)
        if named_kind != kind_of(component["master"]):
            fail(f"spare {name} is named {named_kind} and is a {component['master']}")
        spares[name] = dict(component, place="grid" if name.startswith("spare_grid_") else "pool")
    if not spares:
        fail("no spare cell (spare_grid_* or spare_pool_*) in the DEF")
    progress(f"{len(spares)} spares and {len(holders)} tie cells holding their inputs")

    for name, component in {**spares, **holders}.items():
        if component["master"] not in masters:
            fail(f"cell {component['master']} of {name} is not in the LEF files")
        if component["location"] is None:
            fail(f"spare {name} is not placed")

    # Find the lead registers and each spare's distance to the nearest
    leads = []
    for name, component in components.items():
        if any(fnmatch.fnmatchcase(unescape(name), pattern) for pattern in arguments.lead):
            if component["master"] not in masters or component["location"] is None:
                fail(f"lead register {unescape(name)} is not placed or its cell is not in the LEF files")
            leads.append(centre(component, masters, units))
    if not leads:
        fail(f"no component matches the lead register patterns {' '.join(arguments.lead)}")
    progress(f"{len(leads)} lead registers")
    for component in spares.values():
        x, y = centre(component, masters, units)
        component["distance"] = min(math.hypot(x - lead_x, y - lead_y) for lead_x, lead_y in leads)

    # Connect pins to nets
    pin_nets = collections.defaultdict(dict)
    for net in nets.values():
        for instance, pin in net["pins"]:
            pin_nets[instance][pin] = net["name"]

    def drivers(net_name):
        found = []
        for instance, pin in nets[net_name]["pins"]:
            if instance not in components:
                fail(f"net {unescape(net_name)} connects {unescape(instance)}, which is not a component")
            master = components[instance]["master"]
            if master not in masters:
                fail(f"cell {master} of {unescape(instance)} on net {unescape(net_name)} is not in the LEF files")
            if masters[master]["pins"].get(pin) == "OUTPUT":
                found.append((instance, master))
        return found

    tie_nets = {}

    def is_tie(net_name):
        if net_name not in tie_nets:
            tie_nets[net_name] = any(master.startswith("TIE") for _, master in drivers(net_name))
        return tie_nets[net_name]

    # Sort free from used spares
    progress("sorting free from used spares")
    floating = []
    for name, component in spares.items():
        pins = masters[component["master"]]["pins"]
        connected = pin_nets.get(name, {})
        component["flop"] = "SI" in pins and "SE" in pins
        used = False
        for pin, direction in pins.items():
            net_name = connected.get(pin)
            if direction == "OUTPUT" and not component["flop"]:
                if net_name is not None and (len(nets[net_name]["pins"]) > 1 or nets[net_name]["ports"]):
                    used = True
            elif direction == "INPUT" and not (component["flop"] and pin in ("CLK", "SE", "SI")):
                if net_name is None:
                    floating.append((name, pin))
                elif not is_tie(net_name):
                    used = True
        component["used"] = used

    # Trace each spare flop's clock to its driver
    clocks = []
    for name, component in sorted(spares.items()):
        if not component["flop"]:
            continue
        net_name = pin_nets.get(name, {}).get("CLK")
        if net_name is None:
            clocks.append((name, "-", "none", "no net"))
            continue
        found = drivers(net_name)
        if len(found) == 1:
            clocks.append((name, unescape(net_name), found[0][1], unescape(found[0][0])))
        elif not found and nets[net_name]["ports"]:
            clocks.append((name, unescape(net_name), "port", nets[net_name]["ports"][0]))
        else:
            clocks.append((name, unescape(net_name), "none" if not found else "several",
                           " ".join(unescape(instance) for instance, _ in found) or "no driver"))

    # Count by type
    by_master = collections.defaultdict(collections.Counter)
    bands = collections.defaultdict(collections.Counter)
    for component in spares.values():
        count = by_master[component["master"]]
        near = component["distance"] <= NEAR
        count["total"] += 1
        count[component["place"]] += 1
        count["near"] += near
        count["used" if component["used"] else "free"] += 1
        if component["place"] == "pool":
            count["pool near free"] += near and not component["used"]
            band = next(label for limit, label in BANDS if component["distance"] <= limit)
            bands[component["master"]][band] += 1
    order = sorted(by_master, key=lambda master: (kind_of(master) != "sdfh", kind_of(master)))

    report = [f"Spare census of {arguments.def_file}", "",
              f"Distances run from a spare's centre to the centre of the nearest of {len(leads)} lead registers "
              f"({', '.join(arguments.lead)}).", "",
              "Spare cells by type", ""]
    rows = [[kind_of(master), master, *(by_master[master][key] for key in ("total", "grid", "pool", "near"))]
            for master in order]
    rows.append(["all", "", *(sum(by_master[master][key] for master in order)
                              for key in ("total", "grid", "pool", "near"))])
    report += table(["type", "master", "total", "grid", "pool", f"within {NEAR:g} um"], rows)

    report += ["", "Pool by distance from the lead registers (um)", ""]
    rows = [[kind_of(master), *(bands[master][label] for _, label in BANDS)] for master in order]
    rows.append(["all", *(sum(bands[master][label] for master in order) for _, label in BANDS)])
    report += table(["type", *(label for _, label in BANDS)], rows)
    farthest = max((component for component in spares.values() if component["place"] == "pool"),
                   key=lambda component: component["distance"], default=None)
    if farthest is not None:
        report += ["", f"The farthest pool spare, {farthest['name']}, is {farthest['distance']:.2f} um "
                       f"from its nearest lead register."]

    report += ["", "Free and used spares", ""]
    rows = [[kind_of(master), by_master[master]["free"], by_master[master]["used"]] for master in order]
    rows.append(["all", *(sum(by_master[master][key] for master in order) for key in ("free", "used"))])
    report += table(["type", "free", "used"], rows)
    used_names = sorted(name for name, component in spares.items() if component["used"])
    if used_names:
        report += ["", "Used spares: " + " ".join(used_names)]

    report += ["", "Clock drivers of the spare flops", ""]
    summary = collections.Counter(driver for _, _, driver, _ in clocks)
    report += table(["driver cell", "flops"], [[driver, count] for driver, count in sorted(summary.items())])
    report += [""]
    report += table(["flop", "clock net", "driver cell", "driver"], [list(row) for row in clocks])

    # Checks
    failures = []
    checks = []
    skips = []
    if required is not None:
        rows = []
        for master, count in sorted(required.items()):
            needed = math.ceil(arguments.factor * count)
            held = by_master[master]["pool near free"] if master in by_master else 0
            rows.append([master, count, needed, held, "ok" if held >= needed else "short"])
            if held < needed:
                failures.append(f"the pool holds {held} free {master} within {NEAR:g} um of the lead "
                                f"registers, below {arguments.factor:g} x {count} = {needed}")
        report += ["", f"Pool against {arguments.required}", ""]
        report += table(["master", "required", "needed", f"free pool within {NEAR:g} um", "verdict"],
                        rows)
        checks.append(f"pool near the lead registers against {arguments.required}")
    else:
        skips.append("pool near the lead registers, because no --required file was given")

    # Spare flops hang on the clock port until the tree is built, so a placed layout cannot pass this check.
    if arguments.before_cts:
        skips.append("clock drivers of the spare flops, because --before-cts says the layout has no clock tree")
    else:
        for name, _, driver, source in clocks:
            if not driver.startswith("BUF"):
                what = {"port": f"the clock port {source}", "none": "nothing",
                        "several": "several cells"}.get(driver, driver)
                if driver.startswith("ICG"):
                    what = f"the clock gate {source} ({driver})"
                failures.append(f"spare flop {name} is clocked by {what}, not by a clock buffer")
        checks.append("clock drivers of the spare flops")

    for name, pin in floating:
        if not spares[name]["used"]:
            failures.append(f"free spare {name} has input {pin} on no net, not on a tie net")
    checks.append("inputs of the free spares")

    standard = sum(1 for component in components.values() if component["location"] is not None
                   and not any(fnmatch.fnmatchcase(component["master"], pattern) for pattern in NOT_COUNTED))
    share = 100.0 * len(spares) / standard if standard else 0.0
    report += ["", f"Spares: {len(spares)} of {standard} placed standard cells ({share:.2f}%), not counting "
                   f"taps, fillers, SRAM macros and the {len(holders)} tie cells that hold spare inputs."]
    if share < arguments.min_share:
        failures.append(f"spares are {share:.2f}% of the placed standard cells, below {arguments.min_share:g}%")
    checks.append("share of spares")

    report += ["", "Checks", ""]
    report += [f"checked: {check}" for check in checks]
    report += [f"skipped: {skip}" for skip in skips]
    report += [f"FAIL: {failure}" for failure in failures]
    report.append(f"spare_census: {len(checks)} checks run, {len(skips)} skipped, {len(failures)} failed")
    text = "\n".join(report) + "\n"
    print(text, end="")
    if arguments.out:
        try:
            with open(arguments.out, "w") as handle:
                handle.write(text)
        except OSError as error:
            fail(f"cannot write {arguments.out}: {error.strerror}")
        progress(f"wrote {arguments.out}")
    if failures:
        sys.exit(1)


if __name__ == "__main__":
    main()
