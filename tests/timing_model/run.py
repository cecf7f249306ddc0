#!/usr/bin/env python3
"""Timing model against flat timing of the routed block"""

import argparse
import concurrent.futures
import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
CORNERS = ("slow", "fast")
VIEWS = ("model", "flat")


def session(arguments, top, view, corner):
    """Time the top once; return {(group, direction, side, corner): slack in ps}."""
    out = os.path.join(arguments.work, f"{view}_{corner}.txt")
    log = os.path.join(arguments.work, f"{view}_{corner}.log")
    if os.path.exists(out):
        os.remove(out)
    sdc = os.path.join(arguments.handoff, f"{arguments.prefix}_func_{corner}.sdc")
    port_spef = os.path.join(arguments.work, f"ports_{corner}.spef")
    env = dict(os.environ, TOP_VIEW=view, TOP_CORNER=corner, TOP_HANDOFF=arguments.handoff,
               TOP_NETLIST=top, TOP_SDC=sdc, TOP_OUT=out, TOP_PORT_SPEF=port_spef)
    print(f"model_vs_flat: timing the top {view} at the {corner} corner", flush=True)
    with open(log, "w") as handle:
        status = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", "-threads", "1",
                                 os.path.join(HERE, "model_vs_flat.tcl")],
                                stdout=handle, stderr=subprocess.STDOUT, env=env).returncode
    if status != 0 or not os.path.exists(out):
        raise RuntimeError(f"the timer failed on the {view} top at the {corner} corner, see {log}")
    slacks = {}
    with open(out) as handle:
        for line in handle:
            group, direction, side, corner_name, slack = line.split()
            slacks[(group, direction, side, corner_name)] = None if slack == "none" else float(slack)
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", required=True, help="hand-off folder")
    parser.add_argument("--prefix", required=True, help="start of the SDC names of one grade, such as lss_scheduler_900")
    parser.add_argument("--work", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--limit", type=float, default=5.0, help="largest optimism of the model in ps")
    parser.add_argument("--jobs", type=int, default=1)
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)

    # Build the top from the block's ports
    top = os.path.join(arguments.work, "top.v")
    if subprocess.run([sys.executable, os.path.join(HERE, "top.py"),
                       os.path.join(arguments.handoff, "lss_scheduler.v"), top]).returncode:
        return 1

    # Carry the block's input port nets over to the top's nets, for the flat view
    for corner in CORNERS:
        if subprocess.run([sys.executable, os.path.join(HERE, "port_spef.py"), "--top", top,
                           "--spef", os.path.join(arguments.handoff, f"lss_scheduler_{corner}.spef"),
                           os.path.join(arguments.work, f"ports_{corner}.spef")]).returncode:
            return 1

    # Time it four ways
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        jobs = {(view, corner): pool.submit(session, arguments, top, view, corner) for view in VIEWS for corner in CORNERS}
        try:
            results = {key: job.result() for key, job in jobs.items()}
        except RuntimeError as error:
            print(f"model_vs_flat: error: {error}", file=sys.stderr)
            return 1

    # Tabulate model against flat; a positive difference is the model's optimism
    rows = [f"{'group':<13} {'port':<4} {'check':<6} {'corner':<6} {'flat ps':>9} {'model ps':>9} {'model-flat':>11}"]
    optimistic = 0
    for corner in CORNERS:
        flat = results[("flat", corner)]
        model = results[("model", corner)]
        for key in flat:
            group, direction, side, _ = key
            if key not in model:
                print(f"model_vs_flat: error: the model has no path for {' '.join(key)}", file=sys.stderr)
                return 1
            check = "setup" if side == "max" else "hold"
            if flat[key] is None or model[key] is None:
                if flat[key] is not model[key]:
                    print(f"model_vs_flat: error: only one view has a path for {' '.join(key)}", file=sys.stderr)
                    return 1
                rows.append(f"{group:<13} {direction:<4} {check:<6} {corner:<6} {'none':>9} {'none':>9} {'':>11}"
                            "  held constant by scan_en")
                continue
            difference = model[key] - flat[key]
            mark = "  optimistic" if difference > arguments.limit else ""
            optimistic += bool(mark)
            rows.append(f"{group:<13} {direction:<4} {check:<6} {corner:<6} {flat[key]:>9.2f} {model[key]:>9.2f} "
                        f"{difference:>+11.2f}{mark}")
    with open(arguments.table, "w") as handle:
        handle.write("\n".join(rows) + "\n")
    print("\n".join(rows))
    if optimistic:
        print(f"model_vs_flat: the model is over {arguments.limit} ps optimistic on {optimistic} rows")
        return 1
    print(f"model_vs_flat: the model is nowhere over {arguments.limit} ps optimistic")
    return 0


if __name__ == "__main__":
    sys.exit(main())
