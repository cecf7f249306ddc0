#!/usr/bin/env python3
"""Hand-off SDC against the sign-off slack"""

import argparse
import concurrent.futures
import json
import os
import subprocess
import sys

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "handoff_slack.tcl")
CASES = [("func", "slow", "SS", "max", "setup"), ("func", "fast", "FF", "min", "hold"),
         ("shift", "slow", "SS", "max", "setup"), ("shift", "fast", "FF", "min", "hold")]
ITEMS = {"setup": "output_setup", "hold": "output_hold"}


def run(arguments, mode, corner, process, side):
    """Time one mode at one corner; return {'worst': ps, 'output': ps}."""
    name = f"{mode}_{corner}_{side}"
    out = os.path.join(arguments.work, f"{name}.txt")
    log = os.path.join(arguments.work, f"{name}.log")
    if os.path.exists(out):
        os.remove(out)
    env = dict(os.environ, SLACK_CORNER=process, SLACK_SIDE=side, SLACK_OUT=out,
               SLACK_NETLIST=os.path.join(arguments.handoff, "lss_scheduler.v"),
               SLACK_SPEF=os.path.join(arguments.handoff, f"lss_scheduler_{corner}.spef"),
               SLACK_SDC=os.path.join(arguments.handoff, f"{arguments.prefix}_{mode}_{corner}.sdc"),
               SLACK_SEQ_DIR=arguments.liberty)
    with open(log, "w") as handle:
        status = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", "-threads", "1", SCRIPT],
                                stdout=handle, stderr=subprocess.STDOUT, env=env).returncode
    figures = {}
    if status == 0 and os.path.exists(out):
        with open(out) as handle:
            for line in handle:
                key, value = line.split()
                figures[key] = float(value)
    if "worst" not in figures:
        raise RuntimeError(f"the timer failed on {mode} at the {corner} corner, see {log}")
    return figures


def endpoints(arguments, mode, corner, process, side):
    """Each endpoint's worst slack in ps, from sign-off and from the hand-off session."""
    signoff = {}
    path = os.path.join(arguments.timing, mode, process, "sta.tsv")
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack" and fields[1] == side:
                signoff[fields[5]] = (float(fields[4]) * 1000, fields[6])
    handoff = {}
    with open(os.path.join(arguments.work, f"{mode}_{corner}_{side}.txt.ends")) as handle:
        for line in handle:
            endpoint, slack, _ = line.rstrip("\n").split("\t")
            handoff[endpoint] = float(slack)
    if not signoff:
        raise RuntimeError(f"{path} lists no {side} slack")
    return signoff, handoff


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", required=True, help="hand-off folder")
    parser.add_argument("--prefix", required=True, help="start of the SDC names of one grade, such as lss_scheduler_900")
    parser.add_argument("--report", required=True, help="report.json of the sign-off run of that grade")
    parser.add_argument("--timing", required=True, help="timing folder of the sign-off run, with MODE/CORNER/sta.tsv")
    parser.add_argument("--liberty", required=True, help="folder of the run-time SEQ Liberty copies")
    parser.add_argument("--work", required=True)
    parser.add_argument("--limit", type=float, default=2.0, help="largest difference in ps")
    parser.add_argument("--jobs", type=int, default=1)
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)

    # Read the sign-off figures
    with open(arguments.report) as handle:
        report = json.load(handle)
    figures = report["figures"]
    items = {item["name"]: item["text"] for item in report["checks"]["slack"]["items"]}

    # Time each mode at the corner that binds its check
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        jobs = {case: pool.submit(run, arguments, *case[:4]) for case in CASES}
        try:
            results = {case: job.result() for case, job in jobs.items()}
        except RuntimeError as error:
            print(f"check_handoff_sdc: error: {error}", file=sys.stderr)
            return 1

    # Compare with sign-off
    failures = 0
    print(f"{'check':<24} {'sign-off ps':>12} {'hand-off ps':>12} {'difference':>11}")
    for case in CASES:
        mode, corner, process, side, check = case
        key = f"{check}_slack_{mode}_{process}_ns"
        if key not in figures:
            print(f"check_handoff_sdc: error: {arguments.report} has no {key}", file=sys.stderr)
            return 1
        rows = [(f"{check}/{mode}/{process}", figures[key] * 1000, results[case]["worst"])]
        item = f"{ITEMS[check]}/{mode}/{process}"
        if item in items and "output" in results[case]:
            rows.append((item, float(items[item].split()[0]) * 1000, results[case]["output"]))
        for name, signoff, handoff in rows:
            difference = handoff - signoff
            verdict = "ok" if abs(difference) <= arguments.limit else "FAIL"
            failures += verdict != "ok"
            print(f"{name:<24} {signoff:>12.2f} {handoff:>12.2f} {difference:>+11.2f}  {verdict}")

        # Every endpoint, so that a port budget off by some ps shows where another path is the worst
        try:
            signoff, handoff = endpoints(arguments, mode, corner, process, side)
        except (OSError, RuntimeError) as error:
            print(f"check_handoff_sdc: error: {error}", file=sys.stderr)
            return 1
        missing = [endpoint for endpoint in signoff if endpoint not in handoff]
        gaps = sorted(((handoff[endpoint] - slack, endpoint, start) for endpoint, (slack, start) in signoff.items()
                       if endpoint in handoff), key=lambda gap: -abs(gap[0]))
        ports = sum("/" not in start or "/" not in endpoint for _, endpoint, start in gaps)
        over = [gap for gap in gaps if abs(gap[0]) > arguments.limit]
        verdict = "ok" if not missing and not over else "FAIL"
        failures += verdict != "ok"
        worst = gaps[0] if gaps else (0.0, "-", "-")
        print(f"{check}/{mode}/{process} endpoints: {len(gaps)} compared ({ports} on port paths), {len(missing)} missing, "
              f"{len(over)} over {arguments.limit} ps, largest {worst[0]:+.2f} ps at {worst[1]}  {verdict}")
    if failures:
        print(f"check_handoff_sdc: {failures} figures differ from sign-off by more than {arguments.limit} ps")
        return 1
    print(f"check_handoff_sdc: every figure within {arguments.limit} ps of sign-off")
    return 0


if __name__ == "__main__":
    sys.exit(main())
