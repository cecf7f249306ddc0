#!/usr/bin/env python3
"""Power of a signed-off layout by part, and the SRAM duties on the workload

Reads what a sign-off run left in its folder: power/instances.tsv (power of
every leaf instance on the workload), activity/activity.tcl (the workload's
toggle rate and high fraction of every pin) and report.json (the total and the
macro power, which holds the specification's macro allowance). The routed
netlist gives the connections, so that the clock network, the registers and
the logic that each unit's registers read can be told apart.

Parts:
  SRAM clock and leakage   the nine macros' own rows of instances.tsv
  SRAM allowance           report macro_power_mw less those rows
  clock tree               buffers and inverters reached from a clock port
  SRAM clock gates         ICG cells reached from a clock port that clock an SRAM
  clock gates of logic     the other ICG cells reached from a clock port
  registers, by unit       flops and latches, by the first part of their name
  logic, by unit           every other cell, given to the unit of the nearest
                           register or macro that its output reaches

Register groups: flops of one name stem (bit indices and cell suffixes taken
off) with their power, the largest fraction of clock cycles in which one of
their outputs changes (a lower bound on the cycles in which the group loads),
and whether their clock comes through a clock gate.

Every line of the inputs must parse, and every macro must have its duty, or
the census stops with an error.
"""

import argparse
import collections
import json
import math
import os
import re
import sys

SEQUENTIAL = re.compile(r"^(S?DFF|SDF|DHL|DLL|ASYNC_DFF)")
CLOCK_CELL = re.compile(r"^(BUF|INV|CKINV)")
GATE_CELL = re.compile(r"^ICG")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rd_out"}
CLOCK_PORTS = ("core_clk", "cfg_clk")
STATEMENT = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\((.*?)\);\s*$",
                       re.S | re.M)
CONNECTION = re.compile(r"\.([A-Za-z_][A-Za-z0-9_]*)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.S)


def fail(message):
    print(f"power_census: error: {message}", file=sys.stderr)
    sys.exit(1)


def clean(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    """Return {instance: (master, {pin: [nets]})} of the top module."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read netlist {path}: {error}")
    modules = re.findall(r"\bmodule\b.*?\bendmodule\b", text, re.S)
    if len(modules) != 1:
        fail(f"{path}: expected one flat module, found {len(modules)}")
    body = re.sub(r"/\*.*?\*/|//[^\n]*|\(\*.*?\*\)", " ", modules[0], flags=re.S)
    instances = {}
    for master, name, pins in STATEMENT.findall(body):
        if master in ("module", "input", "output", "inout", "wire", "assign", "reg"):
            continue
        connections = {}
        for pin, nets in CONNECTION.findall(pins):
            nets = nets.strip()
            if nets.startswith("{"):
                connections[pin] = [clean(n.strip()) for n in nets[1:-1].split(",") if n.strip()]
            elif nets:
                connections[pin] = [clean(nets)]
        instances[clean(name)] = (master, connections)
    if not instances:
        fail(f"{path}: no instances found")
    return instances


def read_power(path):
    rows = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"{path}: unexpected header")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"{path}:{number}: expected 6 fields: {line!r}")
        try:
            values = [float(value) for value in fields[2:]]
        except ValueError:
            fail(f"{path}:{number}: not a number: {line!r}")
        # Internal power may dip below zero where a cell's Liberty tables do; the total may not
        if any(math.isnan(value) for value in values) or min(values[1:]) < 0:
            fail(f"{path}:{number}: negative or undefined power: {line!r}")
        rows[fields[0]] = (fields[1], values)
    if not rows:
        fail(f"{path}: no instances")
    return rows


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        if not line.startswith("set \"::so::activity("):
            continue
        match = pattern.match(line)
        if not match:
            fail(f"{path}:{number}: unparsed activity line: {line[:120]!r}")
        activity[match.group(1).replace("\\[", "[").replace("\\]", "]").replace("\\$", "$")] = \
            (float(match.group(2)), float(match.group(3)))
    if not activity:
        fail(f"{path}: no activity lines")
    return activity


def unit_of(name):
    if name.startswith("spare_"):
        return "spares"
    stem = re.split(r"[.$]", name, maxsplit=1)[0]
    if re.fullmatch(r"engine\[\d+\]", stem):
        return stem
    return re.sub(r"\[\d+\]$", "", stem)


def register_stem(name):
    stem = re.sub(r"\$_\w+$", "", name)
    return re.sub(r"\[\d+\]", "[]", stem)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--signoff", required=True, help="a sign-off run's folder for one configuration")
    parser.add_argument("--netlist", required=True, help="the routed netlist that the run judged")
    parser.add_argument("--label", default="", help="a name for the run in the table")
    parser.add_argument("--groups", type=int, default=25, help="register groups listed")
    parser.add_argument("--out", help="write the tables here too")
    parser.add_argument("--json", help="write the figures as JSON here")
    args = parser.parse_args()

    try:
        report = json.load(open(os.path.join(args.signoff, "report.json")))
    except (OSError, ValueError) as error:
        fail(f"cannot read report.json: {error}")
    figures = report.get("figures", {})
    for key in ("power_mw", "macro_power_mw", "period_core_clk_ns"):
        if key not in figures:
            fail(f"report.json has no figure {key}")
    power = read_power(os.path.join(args.signoff, "power", "instances.tsv"))
    activity = read_activity(os.path.join(args.signoff, "activity", "activity.tcl"))
    netlist = read_netlist(args.netlist)
    period = figures["period_core_clk_ns"]
    core_edges_per_s = 2.0 / (period * 1e-9)

    missing = [name for name, (cell, _) in power.items() if name not in netlist and not cell.startswith(("FILLER", "TAP", "DECAP"))]
    if missing:
        fail(f"{len(missing)} powered instances are not in the netlist, such as {missing[0]}")

    # Net connections
    drivers, loads = {}, collections.defaultdict(list)
    for name, (master, pins) in netlist.items():
        for pin, nets in pins.items():
            for net in nets:
                if pin in OUTPUT_PINS:
                    drivers[net] = name
                else:
                    loads[net].append((name, pin))

    # Clock network from the clock ports through buffers, inverters and gates
    clock_cells, gate_cells, clock_nets = set(), set(), set()
    gated_nets = set()
    pending = [(port, False) for port in CLOCK_PORTS]
    while pending:
        net, gated = pending.pop()
        if net in clock_nets:
            continue
        clock_nets.add(net)
        if gated:
            gated_nets.add(net)
        for name, pin in loads.get(net, []):
            master = netlist[name][0]
            if GATE_CELL.match(master) and pin == "CLK":
                gate_cells.add(name)
                pending += [(n, True) for n in netlist[name][1].get("GCLK", [])]
            elif CLOCK_CELL.match(master) and pin == "A":
                clock_cells.add(name)
                pending += [(n, gated) for n in netlist[name][1].get("Y", [])]

    # Parts
    parts = collections.OrderedDict()
    def add(part, value):
        parts[part] = parts.get(part, 0.0) + value

    macros = {}
    unit = {}
    for name, (cell, (internal, switching, leakage, total)) in power.items():
        if cell.startswith("fakeram"):
            macros[name] = (cell, internal, switching, leakage, total)
            add("SRAM clock and pins", internal + switching)
            add("SRAM leakage", leakage)
            unit[name] = unit_of(name)
        elif name in gate_cells and any(netlist[load][0].startswith("fakeram")
                                        for net in netlist[name][1].get("GCLK", []) for load, _ in loads.get(net, [])):
            add("SRAM clock gates", total)
        elif name in gate_cells:
            add("clock gates of logic", total)
        elif name in clock_cells:
            add("clock tree", total)
        elif SEQUENTIAL.match(cell):
            unit[name] = unit_of(name)
    if len(macros) == 0:
        fail("no SRAM macro in instances.tsv")
    macro_rows = sum(values[4] for values in macros.values()) * 1e3
    allowance = figures["macro_power_mw"] - macro_rows
    if allowance < -1e-6:
        fail(f"macro_power_mw {figures['macro_power_mw']:.3f} is below the macros' own {macro_rows:.3f} mW")
    parts["SRAM clock and pins"] *= 1e3
    parts["SRAM leakage"] *= 1e3
    parts["SRAM allowance (specification, IR)"] = allowance
    for key in ("clock tree", "clock gates of logic", "SRAM clock gates"):
        parts[key] = parts.get(key, 0.0) * 1e3

    # Logic: each cell takes the unit of the nearest register or macro downstream
    frontier = collections.deque(unit)
    while frontier:
        name = frontier.popleft()
        master, pins = netlist[name]
        for pin, nets in pins.items():
            if pin in OUTPUT_PINS:
                continue
            for net in nets:
                driver = drivers.get(net)
                if driver is None or driver in unit or driver in clock_cells or driver in gate_cells:
                    continue
                if SEQUENTIAL.match(netlist[driver][0]) or netlist[driver][0].startswith("fakeram"):
                    continue
                unit[driver] = unit[name]
                frontier.append(driver)
    by_unit = collections.defaultdict(lambda: [0.0, 0.0, 0, 0])
    for name, (cell, values) in power.items():
        if cell.startswith(("FILLER", "TAP", "DECAP")) or name in macros or name in clock_cells or name in gate_cells:
            continue
        owner = unit.get(name, "ports and unreached")
        if SEQUENTIAL.match(cell):
            by_unit[owner][0] += values[3] * 1e3
            by_unit[owner][2] += 1
        else:
            by_unit[owner][1] += values[3] * 1e3
            by_unit[owner][3] += 1
    total = sum(parts.values()) + sum(v[0] + v[1] for v in by_unit.values())
    if abs(total - figures["power_mw"]) > 0.01 * figures["power_mw"]:
        fail(f"parts add to {total:.3f} mW, the report gives {figures['power_mw']:.3f} mW")

    # SRAM duties
    duties = []
    for name in sorted(macros):
        cell, internal, switching, leakage, total_w = macros[name]
        ce = activity.get(f"{name}.ce_in")
        clk = activity.get(f"{name}.clk")
        if ce is None or clk is None:
            fail(f"no workload activity for {name}.ce_in or {name}.clk")
        duties.append((name, cell, ce[1], clk[0] / core_edges_per_s, internal * 1e3, leakage * 1e3))

    # Register groups
    groups = collections.defaultdict(lambda: {"count": 0, "mw": 0.0, "changes": 0.0, "gated": 0, "unit": ""})
    for name, (cell, values) in power.items():
        if not SEQUENTIAL.match(cell):
            continue
        group = groups[register_stem(name)]
        group["count"] += 1
        group["mw"] += values[3] * 1e3
        group["unit"] = unit_of(name)
        output = activity.get(f"{name}.QN", activity.get(f"{name}.Q"))
        if output is None:
            fail(f"no workload activity for the output of {name}")
        group["changes"] = max(group["changes"], output[0] / (core_edges_per_s / 2.0))
        clock_net = netlist[name][1].get("CLK", [""])[0]
        group["gated"] += clock_net in gated_nets

    lines = []
    title = f"Power by part{(' (' + args.label + ')') if args.label else ''}: {figures['power_mw']:.2f} mW on the workload at {period * 1e3:.0f} ps"
    lines += [title, ""]
    lines.append(f"{'part':44s} {'mW':>8s} {'cells':>7s}")
    for part, value in parts.items():
        lines.append(f"{part:44s} {value:8.3f}")
    for owner in sorted(by_unit):
        registers, logic, nregs, ncells = by_unit[owner]
        lines.append(f"{'registers, ' + owner:44s} {registers:8.3f} {nregs:7d}")
        lines.append(f"{'logic, ' + owner:44s} {logic:8.3f} {ncells:7d}")
    lines.append(f"{'total':44s} {total:8.3f}")
    lines += ["", "SRAM duty on the workload (ce_in high fraction; clock edges over core_clk edges)", ""]
    lines.append(f"{'SRAM':34s} {'cell':16s} {'ce duty':>8s} {'clk duty':>8s} {'clock mW':>9s} {'leak mW':>8s}")
    for name, cell, ce, clk, internal, leakage in duties:
        lines.append(f"{name:34s} {cell:16s} {ce * 100:7.1f}% {clk * 100:7.1f}% {internal:9.3f} {leakage:8.3f}")
    lines += ["", f"Register groups by power (first {args.groups}; changes: largest fraction of cycles in which one flop changes)", ""]
    lines.append(f"{'group':48s} {'flops':>6s} {'mW':>7s} {'changes':>9s} {'gated':>6s}")
    for stem, group in sorted(groups.items(), key=lambda item: -item[1]["mw"])[:args.groups]:
        gated = "all" if group["gated"] == group["count"] else ("none" if group["gated"] == 0 else "part")
        lines.append(f"{stem:48s} {group['count']:6d} {group['mw']:7.3f} {group['changes'] * 100:8.1f}% {gated:>6s}")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.out:
        open(args.out, "w").write(text)
    if args.json:
        json.dump({"parts": parts, "units": by_unit, "total_mw": total,
                   "duties": [dict(zip(("sram", "cell", "ce_duty", "clock_duty", "clock_mw", "leakage_mw"), d))
                              for d in duties],
                   "groups": groups}, open(args.json, "w"), indent=1)


if __name__ == "__main__":
    main()
