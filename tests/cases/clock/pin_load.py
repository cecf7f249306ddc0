#!/usr/bin/env python3
"""Layout with the loads of a clock pin's buffer moved back onto the pin"""

import argparse
import re
import sys

CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def connections(statement):
    """Return the (instance, pin) pairs of a net statement, ahead of its first option."""
    return CONNECTION.findall(statement.split("+", 1)[0])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("output")
    parser.add_argument("--port", default="core_clk", help="clock port whose buffer is bypassed")
    arguments = parser.parse_args()

    # Cut out the NETS section
    text = open(arguments.def_file).read()
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        print(f"pin_load: error: {arguments.def_file} has no NETS section", file=sys.stderr)
        return 1
    statements = text[start:end].split(";")

    # Find the port's net and the net that its buffer drives
    port_index = next((index for index, statement in enumerate(statements)
                       if ("PIN", arguments.port) in connections(statement)), None)
    if port_index is None:
        print(f"pin_load: error: no net holds the pin {arguments.port}", file=sys.stderr)
        return 1
    loads = [pair for pair in connections(statements[port_index]) if pair[0] != "PIN"]
    if len(loads) != 1:
        print(f"pin_load: error: the {arguments.port} pin drives {len(loads)} cells, not one buffer", file=sys.stderr)
        return 1
    buffer = loads[0][0]
    buffered_index = next((index for index, statement in enumerate(statements)
                           if (buffer, "Y") in connections(statement)), None)
    if buffered_index is None:
        print(f"pin_load: error: the buffer {buffer} drives no net", file=sys.stderr)
        return 1

    # Move every load of the buffer's net onto the port's net
    buffered = statements[buffered_index]
    moved = [pair for pair in connections(buffered) if pair != (buffer, "Y")]
    head, options = (buffered.split("+", 1) + [""])[:2]
    name = head.split("(", 1)[0]
    statements[buffered_index] = f"{name}( {buffer} Y )" + (f" +{options}" if options else " ")
    port_head, port_options = (statements[port_index].split("+", 1) + [""])[:2]
    extra = " ".join(f"( {instance} {pin} )" for instance, pin in moved)
    statements[port_index] = f"{port_head.rstrip()} {extra} " + (f"+{port_options}" if port_options else "")
    print(f"pin_load: moved {len(moved)} loads of {buffer} onto the {arguments.port} pin")
    with open(arguments.output, "w") as output:
        output.write(text[:start] + ";".join(statements) + text[end:])
    return 0


if __name__ == "__main__":
    sys.exit(main())
