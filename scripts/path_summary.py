#!/usr/bin/env python3
"""Worst paths of a sign-off timing report, one line each."""

import argparse
import re
import sys

PIN_LINE = re.compile(
    r"^\s*(?:(\d+)\s+([-\d.]+)\s+)?([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([\^v])\s+(\S+)(?:\s+\((\S+)\))?\s*$")
EDGE_LINE = re.compile(r"^\s+([-\d.]+)\s+([-\d.]+)\s+clock (\S+) \((rise|fall) edge\)")
ADJUST_LINE = re.compile(r"^\s+([-\d.]+)\s+([-\d.]+)\s+(clock uncertainty|clock reconvergence pessimism|"
                         r"library setup time|library hold time)")
SLACK_LINE = re.compile(r"^\s+([-\d.]+)\s+slack \((MET|VIOLATED)\)")


def parse(path):
    """Return the paths of one report with the parts of their delay."""
    paths = []
    with open(path) as report:
        text = report.read()
    for block in text.split("Startpoint: ")[1:]:
        lines = block.splitlines()
        start = lines[0].split()[0]
        end_match = re.search(r"^Endpoint: (\S+)", block, re.M)
        slack_match = SLACK_LINE.search(block.split("data required time")[-1]) or \
            re.search(r"^\s+([-\d.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not end_match or not slack_match:
            sys.exit(f"path_summary: error: cannot parse the path from {start} in {path}")
        section = "launch"
        launch_clock = capture_clock = None
        launch_edge = capture_edge = 0.0
        data = []
        adjust = {}
        for line in lines:
            edge = EDGE_LINE.match(line)
            if edge:
                if section == "launch" and launch_clock is None:
                    launch_clock, launch_edge = edge.group(3), float(edge.group(2))
                else:
                    section = "capture"
                    capture_clock, capture_edge = edge.group(3), float(edge.group(2))
                continue
            adjusted = ADJUST_LINE.match(line)
            if adjusted:
                adjust[adjusted.group(3)] = float(adjusted.group(1))
                continue
            pin = PIN_LINE.match(line)
            if pin:
                name, cell = pin.group(7), pin.group(8) or ""
                driven = pin.group(1) is not None
                if section != "launch":
                    name = "capture:" + name
                data.append((name, cell, float(pin.group(4)), float(pin.group(5)), driven))
        launch_pin = next((d for d in data if d[0].endswith(("/CLK", "/clk")) and not d[0].startswith("capture:")), None)
        capture_pin = next((d for d in data if d[0].startswith("capture:") and d[0].endswith(("/CLK", "/clk"))), None)
        launch_index = data.index(launch_pin) if launch_pin else None
        stages = []
        if launch_index is not None:
            for entry in data[launch_index + 1:]:
                if entry[0].startswith("capture:"):
                    break
                stages.append(entry)
        sram = sum(d[2] for d in stages if d[1].startswith("fakeram") and "/rd_out" in d[0])
        cells = [d for d in stages if d[4]]
        data_delay = sum(d[2] for d in stages)
        # Reports with input pins give each wire a line of its own, without fanout or load
        with_inputs = any(not d[4] for d in stages[:-1])
        wire = sum(d[2] for d in stages if not d[4]) if with_inputs else None
        launch_latency = launch_pin[3] - launch_edge if launch_pin else 0.0
        capture_latency = capture_pin[3] - capture_edge if capture_pin else 0.0
        paths.append({
            "start": start, "end": end_match.group(1), "slack": float(slack_match.group(1)),
            "launch": launch_clock, "capture": capture_clock, "data": data_delay, "sram": sram,
            "stages": len(cells) - (1 if launch_pin else 0), "wire": wire,
            "skew": capture_latency - launch_latency,
            "uncertainty": adjust.get("clock uncertainty", 0.0),
            "crpr": adjust.get("clock reconvergence pessimism", 0.0),
            "check": adjust.get("library setup time", adjust.get("library hold time", 0.0)),
            "launch_latency": launch_latency,
        })
    if not paths:
        sys.exit(f"path_summary: error: no path in {path}")
    return paths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", nargs="+")
    parser.add_argument("--count", type=int, default=5)
    parser.add_argument("--unit", choices=("ns", "ps"), default="ns", help="time unit of the reports")
    args = parser.parse_args()
    scale = 1000.0 if args.unit == "ns" else 1.0
    paths = []
    for report in args.report:
        paths.extend(parse(report))
    paths.sort(key=lambda p: p["slack"])
    print(f"{'slack':>7} {'data':>6} {'sram':>6} {'wire':>6} {'stages':>6} {'skew':>6} {'check':>6}  "
          "start -> end (clocks)")
    for p in paths[:args.count]:
        wire = f"{p['wire'] * scale:6.1f}" if p["wire"] is not None else f"{'-':>6}"
        print(f"{p['slack'] * scale:7.1f} {p['data'] * scale:6.1f} {p['sram'] * scale:6.1f} {wire} {p['stages']:6d} "
              f"{p['skew'] * scale:6.1f} {p['check'] * scale:6.1f}  {p['start']} -> {p['end']} "
              f"({p['launch']} to {p['capture']})")


if __name__ == "__main__":
    main()
