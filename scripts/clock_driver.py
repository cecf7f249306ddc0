#!/usr/bin/env python3
"""Clock driver sizing for the block's clock pins"""

import argparse
import os
import re
import subprocess
import sys
import tempfile

CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
NETLIST = """module driver_test (input core_in, input cfg_in, output core_clk, output cfg_clk);
  {cell} core_driver (.A(core_in), .Y(core_clk));
  {cell} cfg_driver (.A(cfg_in), .Y(cfg_clk));
endmodule
"""


def fail(message):
    sys.exit(f"clock_driver: error: {message}")


def pin_capacitance(liberty, pin):
    """Return the capacitance of PIN in a timing model, in fF."""
    text = open(liberty).read()
    match = re.search(r"pin\s*\(\s*\"?%s\"?\s*\)\s*\{[^}]*?capacitance\s*:\s*([0-9.eE+-]+)" % re.escape(pin), text)
    if not match:
        fail(f"no capacitance for pin {pin} in {liberty}")
    return float(match.group(1))


def time_driver(library, cell, loads, transition, work):
    """Return the rise delay and output transition of CELL into each load, in ps."""
    os.makedirs(work, exist_ok=True)
    netlist = os.path.join(work, f"{cell}.v")
    with open(netlist, "w") as stream:
        stream.write(NETLIST.format(cell=cell))
    script = os.path.join(work, f"{cell}.tcl")
    with open(script, "w") as stream:
        stream.write(f"read_liberty {library}\nread_verilog {netlist}\nlink_design driver_test\n")
        stream.write("create_clock -name virtual -period 1000\n")
        stream.write(f"set_input_transition {transition} [all_inputs]\n")
        for port, load in loads.items():
            stream.write(f"set_load {load} [get_ports {port}]\n")
        for port in loads:
            driver = "core_driver" if port == "core_clk" else "cfg_driver"
            stream.write(f"puts \"arc {port}\"\nreport_dcalc -from {driver}/A -to {driver}/Y -digits 2\n")
    result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", script], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"sta stopped on {cell}:\n{result.stdout}{result.stderr}")
    figures = {}
    port = None
    for line in result.stdout.splitlines():
        if line.startswith("arc "):
            port = line.split()[1]
            continue
        match = re.match(r"\s*Delay\s*=\s*([0-9.]+)", line)
        if match and port and "delay" not in figures.get(port, {}):
            figures.setdefault(port, {})["delay"] = float(match.group(1))
        match = re.match(r"\s*Slew\s*=\s*([0-9.]+)", line)
        if match and port and "slew" not in figures.get(port, {}):
            figures.setdefault(port, {})["slew"] = float(match.group(1))
    for port in loads:
        if set(figures.get(port, {})) != {"delay", "slew"}:
            fail(f"cannot parse the rise arc of {cell} into {port}:\n{result.stdout}")
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", required=True, help="folder with the timing models lss_scheduler_CORNER.lib")
    parser.add_argument("--lib-dir", required=True, help="folder of the kit's NLDM Liberty")
    parser.add_argument("--cells", nargs="+", required=True, help="driver cells, such as BUFx12_ASAP7_75t_L")
    parser.add_argument("--wire", type=float, default=0.0, help="wire capacitance added to each pin, in fF")
    parser.add_argument("--transition", type=float, default=10.0, help="input transition of the driver, in ps")
    parser.add_argument("--work", default="build/clock_driver")
    arguments = parser.parse_args()

    print(f"clock_driver: drivers into the clock pins, {arguments.wire:g} fF of wire, "
          f"{arguments.transition:g} ps input transition")
    print(f"{'corner':8} {'cell':22} {'core_clk fF':>11} {'delay ps':>9} {'slew ps':>8} "
          f"{'cfg_clk fF':>10} {'delay ps':>9} {'slew ps':>8} {'core - cfg':>10}")
    largest_load = largest_delay = 0.0
    for corner, process in CORNERS.items():
        model = os.path.join(arguments.handoff, f"lss_scheduler_{corner}.lib")
        if not os.path.isfile(model):
            fail(f"no timing model {model}")
        loads = {pin: round(pin_capacitance(model, pin) + arguments.wire, 3) for pin in ("core_clk", "cfg_clk")}
        largest_load = max(largest_load, abs(loads["core_clk"] - loads["cfg_clk"]))
        for cell in arguments.cells:
            flavour = {"R": "RVT", "L": "LVT", "SL": "SLVT"}[cell.rsplit("_", 1)[1]]
            library = os.path.join(arguments.lib_dir, f"asap7sc7p5t_INVBUF_{flavour}_{process}_nldm_220122.lib.gz")
            if not os.path.isfile(library):
                fail(f"no Liberty {library}")
            figures = time_driver(library, cell, loads, arguments.transition,
                                  os.path.join(arguments.work, corner))
            core, cfg = figures["core_clk"], figures["cfg_clk"]
            largest_delay = max(largest_delay, core["delay"] - cfg["delay"], key=abs)
            print(f"{corner:8} {cell:22} {loads['core_clk']:11.2f} {core['delay']:9.1f} {core['slew']:8.1f} "
                  f"{loads['cfg_clk']:10.2f} {cfg['delay']:9.1f} {cfg['slew']:8.1f} "
                  f"{core['delay'] - cfg['delay']:+10.1f}")

    # The models hold the pins' loads but no path to a register, so the gap between the trees is not timed here
    print(f"clock_driver: the pins' loads differ by up to {largest_load:.2f} fF, so one cell on both pins switches "
          f"core_clk up to {largest_delay:+.1f} ps from cfg_clk")
    print("clock_driver: the models give no register arrival behind the pins; make clock-report gives the two trees' "
          "register means behind each driver")


if __name__ == "__main__":
    main()
