#!/usr/bin/env python3
"""Scan chain trace"""

import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s]*)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[\w\[\]]+)\s*=\s*(\\\S+|[\w\[\]']+)\s*;", re.M)
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)
OUTPUT_PINS = ("Y", "QN", "Q", "GCLK", "H", "L")
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(R|L|SL)$")


class Netlist:
    """Cells, drivers and loads of one flat netlist."""

    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.ports = {}
        for direction, msb, lsb, name in PORT.findall(text):
            self.ports[name] = (direction, int(msb) if msb else None, int(lsb) if lsb else None)
        self.cells = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for master, name, body in INSTANCE.findall(text):
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            pins = dict(PIN.findall(body))
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for target, source in ASSIGN.findall(text):
            self.driver[target] = ("assign", source)
            self.loads[source].append(("assign", target))
        if not self.cells:
            raise ValueError(f"no cells found in {path}")

        # Find the scan_en port and its buffered copies
        # Repair may buffer scan_en with inverter pairs, so copies are kept by their polarity.
        polarity = {"scan_en": 0}
        pending = ["scan_en"]
        while pending:
            source = pending.pop()
            for name, pin in self.loads.get(source, []):
                target = pin if name == "assign" else self.cells[name][1].get("Y")
                if not target or target in polarity:
                    continue
                if name == "assign" or self.cells[name][0].startswith(("BUF", "HB")):
                    polarity[target] = polarity[source]
                elif self.cells[name][0].startswith("INV"):
                    polarity[target] = 1 - polarity[source]
                else:
                    continue
                pending.append(target)
        self.scan_enable = {net for net, inverted in polarity.items() if not inverted}

    def trace_back(self, net, stop):
        """Follow buffers and inverters back from net; return (net, inversions, cells passed)."""
        inversions = 0
        passed = []
        while not stop(net):
            if net not in self.driver:
                break
            name, pin = self.driver[net]
            if name == "assign":
                net = pin
                continue
            master = self.cells[name][0]
            if master.startswith(("BUF", "HB")) or master.startswith("INV"):
                inversions += master.startswith("INV")
                passed.append(name)
                net = self.cells[name][1].get("A", "")
                continue

            # Pass an output gate that scan_en opens
            pins = self.cells[name][1]
            if master.startswith("AND2") and {pins.get("A"), pins.get("B")} & self.scan_enable:
                passed.append(name)
                net = pins["B"] if pins.get("A") in self.scan_enable else pins["A"]
                continue
            break
        return net, inversions, passed


def is_port(net, name):
    return re.fullmatch(rf"{name}(\[\d+\])?", net) is not None


def clock_source(netlist, net):
    """Port that clocks net, through buffers, inverters and clock gates."""
    for _ in range(64):
        net, _, _ = netlist.trace_back(net, lambda candidate: candidate in netlist.ports)
        if net in netlist.ports or net not in netlist.driver:
            return net
        name, _ = netlist.driver[net]
        if name == "assign" or not netlist.cells[name][0].startswith("ICG"):
            return f"{net} (from {netlist.cells[name][0]})"
        net = netlist.cells[name][1].get("CLK", "")
    return net


def trace_chains(netlist, count):
    """Walk each chain from scan_out back to a scan_in port."""
    flop_of_qn = {}
    for name, (master, pins) in netlist.cells.items():
        if SCAN_FLOP.match(master) and "QN" in pins:
            flop_of_qn[pins["QN"]] = name

    def stop(net):
        return net in flop_of_qn or is_port(net, "scan_in")

    chains = []
    for chain in range(count):
        flops = []
        inversions = 0
        net, inverted, _ = netlist.trace_back(f"scan_out[{chain}]", stop)
        inversions += inverted
        source = None
        while True:
            if is_port(net, "scan_in"):
                source = int(net[net.index("[") + 1:-1])
                break
            if net not in flop_of_qn:
                source = f"broken at net {net or '(unconnected)'}"
                break
            flop = flop_of_qn[net]
            if flop in flops:
                source = f"loop at {flop}"
                break
            flops.append(flop)
            inversions += 1
            net, inverted, _ = netlist.trace_back(netlist.cells[flop][1].get("SI", ""), stop)
            inversions += inverted
        flops.reverse()
        clocks = collections.Counter(clock_source(netlist, netlist.cells[flop][1].get("CLK", ""))
                                     for flop in flops)
        chains.append({"chain": chain, "source": source, "flops": flops,
                       "invert": inversions % 2, "clocks": clocks})
    return chains


def scan_enable_findings(netlist):
    """Scan enables that do not come from the scan_en port."""
    findings = collections.Counter()
    for name, (master, pins) in netlist.cells.items():
        if "SE" not in pins:
            continue
        net, _, _ = netlist.trace_back(pins["SE"], lambda candidate: candidate == "scan_en")
        if net != "scan_en":
            findings[f"{master.split('_')[0]} SE from {net}"] += 1
    return findings


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--plusargs", help="file for the testbench's expected lengths")
    arguments = parser.parse_args()

    # Read the netlist
    print(f"scan_chains: reading {arguments.netlist}", flush=True)
    try:
        netlist = Netlist(arguments.netlist)
    except (OSError, ValueError) as error:
        print(f"scan_chains: error: {error}", file=sys.stderr)
        return 1
    print(f"scan_chains: {len(netlist.cells)} cells", flush=True)

    # Trace every chain
    chains = trace_chains(netlist, arguments.chains)
    on_chain = set()
    print(f"{'chain':>5} {'source':>11} {'flops':>6} {'invert':>6}  clocks")
    for entry in chains:
        on_chain.update(entry["flops"])
        clocks = ", ".join(f"{clock} x{number}" for clock, number in entry["clocks"].most_common())
        source = entry["source"]
        shown = f"scan_in[{source}]" if isinstance(source, int) else source
        print(f"{entry['chain']:>5} {shown:>11} {len(entry['flops']):>6} {entry['invert']:>6}  {clocks}")
        if len(entry["clocks"]) > 1:
            print(f"scan_chains: warning: chain {entry['chain']} mixes clocks")

    # Report scan flops off every chain and stray scan enables
    flops = [name for name, (master, _) in netlist.cells.items() if SCAN_FLOP.match(master)]
    stray = [name for name in flops if name not in on_chain]
    print(f"scan_chains: {len(flops)} scan flops, {len(on_chain)} on chains, {len(stray)} off every chain")
    for name in stray[:10]:
        print(f"scan_chains: off every chain: {name}")
    for finding, number in scan_enable_findings(netlist).most_common():
        print(f"scan_chains: warning: {number} cells with {finding}")

    # Write the expected length and polarity of each chain traced back to its own scan_in
    if arguments.plusargs:
        with open(arguments.plusargs, "w") as handle:
            for entry in chains:
                length = len(entry["flops"]) if entry["source"] == entry["chain"] else 0
                handle.write(f"+chain_length_{entry['chain']}={length} +chain_invert_{entry['chain']}={entry['invert']}\n")
        print(f"scan_chains: wrote {arguments.plusargs}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
