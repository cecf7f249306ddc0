#!/usr/bin/env python3
"""Cell census of a gate-level netlist"""

import argparse
import collections
import fnmatch
import os
import re
import sys

KEYWORDS = {
    "input", "output", "inout", "wire", "reg", "tri", "wand", "wor", "supply0", "supply1",
    "assign", "parameter", "localparam", "defparam", "genvar", "integer", "specify",
    "endspecify", "initial", "always", "function", "endfunction", "task", "endtask",
}
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\"[^\"]*\"|.",
                   re.S)


def fail(message):
    print(f"census: error: {message}", file=sys.stderr)
    sys.exit(1)


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    return [token for token in TOKEN.findall(text) if not token.isspace()]


def skip_group(words, index):
    """Return the index after the parenthesised group that starts at index."""
    depth = 0
    while index < len(words):
        if words[index] == "(":
            depth += 1
        elif words[index] == ")":
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1
    fail("unbalanced parentheses")


def parse_modules(words):
    """Return {module: [master of each instance]}."""
    modules = {}
    index = 0
    while index < len(words):
        if words[index] != "module":
            index += 1
            continue
        name = words[index + 1]
        masters = []
        index += 2
        while index < len(words) and words[index] != ";":
            index = skip_group(words, index) if words[index] == "(" else index + 1
        index += 1
        statement_start = True
        while index < len(words) and words[index] != "endmodule":
            word = words[index]
            if statement_start and word not in KEYWORDS and re.match(r"[A-Za-z_\\]", word):
                master = word
                index += 1
                if index < len(words) and words[index] == "#":
                    index = skip_group(words, index + 1)
                while index + 1 < len(words) and words[index + 1] in ("(", "["):
                    if words[index + 1] == "[":
                        fail(f"instance array of {master} is not supported")
                    masters.append(master)
                    index = skip_group(words, index + 1)
                    if words[index] != ",":
                        break
                    index += 1
                statement_start = False
                continue
            if word == "(":
                index = skip_group(words, index)
                continue
            statement_start = word == ";"
            index += 1
        modules[name] = masters
        index += 1
    return modules


def flatten(modules, top):
    counts = collections.Counter()

    def visit(name, weight, path):
        if name in path:
            fail(f"module {name} instantiates itself")
        for master in modules[name]:
            if master in modules:
                visit(master, weight, path + (name,))
            else:
                counts[master] += weight

    visit(top, 1, ())
    return counts


def flavour(master):
    match = re.search(r"_ASAP7_75t_([A-Z]+)$", master)
    return FLAVOURS.get(match.group(1), match.group(1)) if match else "-"


def main():
    parser = argparse.ArgumentParser(description="Count the cells of a netlist by master.")
    parser.add_argument("netlist")
    parser.add_argument("--approved", required=True, help="approved cell list, one name a line")
    parser.add_argument("--top", help="top module (default: the one that nothing instantiates)")
    parser.add_argument("--out", help="census table to write")
    parser.add_argument("--macros", default="fakeram*", help="allowed macro masters, comma separated")
    parser.add_argument("--physical", default="TAPCELL*_ASAP7_75t_*,FILLER*_ASAP7_75t_*,DECAP*_ASAP7_75t_*",
                        help="allowed physical-only masters, comma separated")
    parser.add_argument("--slvt-cap", type=float, default=32.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    # Read the approved list
    try:
        with open(args.approved) as handle:
            approved = {line.split()[0] for line in handle if line.strip()}
    except OSError as error:
        fail(f"{args.approved}: {error.strerror}")
    if not approved:
        fail(f"{args.approved} is empty")

    # Parse the netlist
    print(f"census: reading {args.netlist}")
    try:
        with open(args.netlist) as handle:
            modules = parse_modules(tokens(handle.read()))
    except OSError as error:
        fail(f"{args.netlist}: {error.strerror}")
    if not modules:
        fail(f"{args.netlist} holds no module")
    top = args.top
    if top is None:
        used = {master for masters in modules.values() for master in masters}
        roots = [name for name in modules if name not in used]
        if len(roots) != 1:
            fail(f"cannot tell the top module among {', '.join(sorted(roots))}; give --top")
        top = roots[0]
    if top not in modules:
        fail(f"no module {top}")
    counts = flatten(modules, top)
    if not counts:
        fail(f"{top} has no instance")

    # Sort masters into classes
    macro_patterns = [pattern for pattern in args.macros.split(",") if pattern]
    physical_patterns = [pattern for pattern in args.physical.split(",") if pattern]
    rows = []
    offenders = []
    for master, count in sorted(counts.items()):
        if master in approved:
            kind = "cell"
        elif any(fnmatch.fnmatchcase(master, pattern) for pattern in macro_patterns):
            kind = "macro"
        elif any(fnmatch.fnmatchcase(master, pattern) for pattern in physical_patterns):
            kind = "physical"
        else:
            kind = "NOT APPROVED"
            offenders.append((master, count))
        rows.append((master, count, "-" if kind == "macro" else flavour(master), kind))

    # Share of SLVT among logic cells
    logic = sum(count for master, count, vt, kind in rows if kind in ("cell", "NOT APPROVED"))
    by_flavour = collections.Counter()
    for master, count, vt, kind in rows:
        if kind in ("cell", "NOT APPROVED"):
            by_flavour[vt] += count
    slvt_share = 100.0 * by_flavour["SLVT"] / logic if logic else 0.0

    # Write the table
    width = max(len(row[0]) for row in rows)
    lines = [f"# census of {top} in {args.netlist}",
             f"{'master':<{width}}  {'count':>7}  {'vt':<5}  class"]
    lines += [f"{master:<{width}}  {count:>7}  {vt:<5}  {kind}" for master, count, vt, kind in rows]
    totals = collections.Counter()
    for master, count, vt, kind in rows:
        totals[kind] += count
    lines.append("")
    summary_start = len(lines)
    lines.append(f"standard cells      {logic:>7}")
    for name in ("RVT", "LVT", "SLVT"):
        share = 100.0 * by_flavour[name] / logic if logic else 0.0
        lines.append(f"  {name:<17} {by_flavour[name]:>7}  {share:5.1f}%")
    lines.append(f"macros              {totals['macro']:>7}")
    lines.append(f"physical cells      {totals['physical']:>7}")
    lines.append(f"not approved        {totals['NOT APPROVED']:>7}")
    lines.append(f"SLVT share          {slvt_share:6.1f}%  (cap {args.slvt_cap:g}%)")
    text = "\n".join(lines) + "\n"
    if args.out:
        os.makedirs(os.path.dirname(args.out) or ".", exist_ok=True)
        with open(args.out, "w") as handle:
            handle.write(text)
        print(f"census: wrote {args.out}")
    print("\n".join(lines[summary_start:]))

    # Judge
    failed = False
    for master, count in offenders:
        print(f"census: error: {master} is not on the approved list ({count} instances)",
              file=sys.stderr)
        failed = True
    if slvt_share > args.slvt_cap:
        print(f"census: error: SLVT share {slvt_share:.1f}% is above the cap of {args.slvt_cap:g}%",
              file=sys.stderr)
        failed = True
    if failed:
        sys.exit(1)
    print("census: pass")


if __name__ == "__main__":
    main()
