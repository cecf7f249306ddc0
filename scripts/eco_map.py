#!/usr/bin/env python3
"""Functional ECO patch of a base layout netlist"""

import argparse
import collections
import fnmatch
import gzip
import json
import math
import os
import random
import re
import sys

KIND_ORDER = ["NAND2", "NOR2", "INV", "AOI22", "OAI22", "XOR2", "XNOR2", "BUF", "flop", "tie"]


class EcoError(Exception):
    pass


def log(message):
    print(f"eco_map: {message}", flush=True)


# Liberty

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\[\s\S])*"|[{}();:,]|\\|[^\s{}();:,"\\]+')
LIBERTY_CELL = re.compile(r'\bcell\s*\(\s*"?([^"\s()]+)"?\s*\)\s*\{')
LIBERTY_TYPE = re.compile(r'\btype\s*\(\s*"?([^"\s()]+)"?\s*\)\s*\{([^{}]*)\}')


def unquote(token):
    if token.startswith('"'):
        return re.sub(r"\\\n", " ", token[1:-1])
    return token


def parse_liberty_body(tokens, index, where):
    items = []
    while index < len(tokens):
        name = tokens[index]
        if name == "}":
            return items, index + 1
        if index + 1 >= len(tokens):
            break
        follow = tokens[index + 1]
        if follow == ":":
            if index + 2 >= len(tokens):
                break
            items.append((name, "attribute", unquote(tokens[index + 2]), None))
            index += 3
            if index < len(tokens) and tokens[index] == ";":
                index += 1
        elif follow == "(":
            try:
                close = tokens.index(")", index + 2)
            except ValueError:
                break
            arguments = [unquote(token) for token in tokens[index + 2:close] if token != ","]
            index = close + 1
            if index < len(tokens) and tokens[index] == "{":
                body, index = parse_liberty_body(tokens, index + 1, where)
                items.append((name, "group", arguments, body))
            else:
                if index < len(tokens) and tokens[index] == ";":
                    index += 1
                items.append((name, "complex", arguments, None))
        else:
            raise EcoError(f"{where}: cannot parse Liberty near '{name} {follow}'")
    raise EcoError(f"{where}: Liberty group is not closed")


# Parse a Liberty function into Python source over the names given
FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_\[\]]*)|([01])|([!'*&+|^()]))")


def compile_function(text, names, where, used=None):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match or match.end() == position:
            raise EcoError(f"{where}: cannot parse function '{text}'")
        position = match.end()
        if match.group(1):
            tokens.append(("name", match.group(1)))
        elif match.group(2):
            tokens.append(("const", match.group(2)))
        elif match.group(3):
            tokens.append(("op", match.group(3)))
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else (None, None)

    def primary():
        nonlocal position
        kind, value = peek()
        if kind == "op" and value == "!":
            position += 1
            return f"(M ^ {primary()})"
        if kind == "op" and value == "(":
            position += 1
            inner = or_term()
            if peek() != ("op", ")"):
                raise EcoError(f"{where}: unbalanced parenthesis in '{text}'")
            position += 1
            result = f"({inner})"
        elif kind == "name":
            if value not in names:
                raise EcoError(f"{where}: function '{text}' names {value}, which is not a pin")
            position += 1
            result = names[value]
            if used is not None:
                used.add(value)
        elif kind == "const":
            position += 1
            result = "M" if value == "1" else "0"
        else:
            raise EcoError(f"{where}: cannot parse function '{text}'")
        while peek() == ("op", "'"):
            position += 1
            result = f"(M ^ {result})"
        return result

    # Inversion binds first, then XOR, AND and OR, as Liberty orders them
    def xor_term():
        nonlocal position
        result = primary()
        while peek() == ("op", "^"):
            position += 1
            result = f"({result} ^ {primary()})"
        return result

    def and_term():
        nonlocal position
        result = xor_term()
        while True:
            kind, value = peek()
            if kind == "op" and value in "*&":
                position += 1
            elif not (kind in ("name", "const") or (kind == "op" and value in "!(")):
                return result
            result = f"({result} & {xor_term()})"

    def or_term():
        nonlocal position
        result = and_term()
        while peek()[0] == "op" and peek()[1] in "+|":
            position += 1
            result = f"({result} | {and_term()})"
        return result

    source = or_term()
    if position != len(tokens):
        raise EcoError(f"{where}: cannot parse function '{text}'")
    return source


class Cell:
    def __init__(self, name):
        self.name = name
        self.kind = None
        self.inputs = []
        self.outputs = []
        self.widths = {}
        self.functions = {}
        self.next_state = None
        self.state_inputs = []
        self.state_outputs = {}
        self.constant = None


def make_lambda(arguments, source):
    return eval(f"lambda M, {', '.join(arguments)}: {source}" if arguments else f"lambda M: {source}")


def build_cell(name, body, types, where):
    cell = Cell(name)
    output_functions = {}
    flop = None
    latch = clock_gate = state_table = False
    for key, form, arguments, group in body:
        if form == "attribute" and key == "clock_gating_integrated_cell":
            clock_gate = True
        if form != "group":
            continue
        if key in ("pin", "bus"):
            attributes = {item[0]: item[2] for item in group if item[1] == "attribute"}
            direction = attributes.get("direction")
            for pin in arguments:
                if direction == "input":
                    cell.inputs.append(pin)
                elif direction == "output":
                    cell.outputs.append(pin)
                    output_functions[pin] = attributes.get("function")
                elif direction in ("internal", None):
                    continue
                else:
                    raise EcoError(f"{where}: cell {name} pin {pin} has direction {direction}")
                if key == "bus":
                    bus_type = types.get(attributes.get("bus_type"))
                    if bus_type is None:
                        raise EcoError(f"{where}: cell {name} bus {pin} has no known bus_type")
                    cell.widths[pin] = bus_type
        elif key == "bundle":
            raise EcoError(f"{where}: cell {name} has a bundle, which is not supported")
        elif key == "ff":
            attributes = {item[0]: item[2] for item in group if item[1] == "attribute"}
            if len(arguments) != 2 or "next_state" not in attributes:
                raise EcoError(f"{where}: cell {name} has an ff group without two states and next_state")
            flop = (arguments, attributes["next_state"])
        elif key in ("latch", "ff_bank", "latch_bank"):
            latch = True
        elif key == "statetable":
            state_table = True

    pin_names = {pin: f"p{index}" for index, pin in enumerate(cell.inputs)}
    if flop:
        if latch or clock_gate:
            raise EcoError(f"{where}: cell {name} mixes a flop with other state")
        cell.kind = "flop"
        (first, second), next_state = flop
        used = set()
        source = compile_function(next_state, pin_names, f"{where}: {name} next_state", used)
        cell.state_inputs = [pin for pin in cell.inputs if pin in used]
        cell.next_state = make_lambda([pin_names[pin] for pin in cell.state_inputs], source)
        for pin in cell.outputs:
            function = output_functions[pin]
            if function is None:
                raise EcoError(f"{where}: flop {name} output {pin} has no function")
            source = compile_function(function, {first: "s", second: "t"}, f"{where}: {name} pin {pin}")
            cell.state_outputs[pin] = make_lambda(["s", "t"], source)
    elif clock_gate:
        cell.kind = "gate"
    elif latch or state_table:
        cell.kind = "unsupported"
    elif cell.outputs and all(output_functions[pin] is not None for pin in cell.outputs):
        cell.kind = "logic"
        for pin in cell.outputs:
            source = compile_function(output_functions[pin], pin_names, f"{where}: {name} pin {pin}")
            cell.functions[pin] = make_lambda(list(pin_names.values()), source)
            if source in ("0", "M") and not cell.inputs:
                cell.constant = 0 if source == "0" else 1
    elif cell.outputs and all(output_functions[pin] is None for pin in cell.outputs):
        cell.kind = "macro"
    elif not cell.outputs:
        cell.kind = "physical"
    else:
        raise EcoError(f"{where}: cell {name} has outputs with and without functions")
    return cell


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        try:
            with opener(path, "rt", errors="replace") as handle:
                text = handle.read()
        except OSError as error:
            raise EcoError(f"cannot read Liberty {path}: {error}")
        where = os.path.basename(path)
        types = {}
        for match in LIBERTY_TYPE.finditer(text):
            fields = dict(re.findall(r"(\w+)\s*:\s*([^;\s]+)\s*;", match.group(2)))
            try:
                types[match.group(1)] = (int(fields["bit_from"]), int(fields["bit_to"]))
            except (KeyError, ValueError):
                raise EcoError(f"{where}: bus type {match.group(1)} has no bit_from and bit_to")
        starts = list(LIBERTY_CELL.finditer(text))
        if not starts:
            raise EcoError(f"{where}: no cell found")
        for number, match in enumerate(starts):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            end = starts[number + 1].start() if number + 1 < len(starts) else len(text)
            chunk = re.sub(r"/\*.*?\*/", " ", text[match.end():end], flags=re.S)
            tokens = [token for token in LIBERTY_TOKEN.findall(chunk) if token != "\\"]
            body, _ = parse_liberty_body(tokens, 0, f"{where}: cell {name}")
            cells[name] = build_cell(name, body, types, where)
    return cells


# Verilog

VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|\S")
CONSTANT = re.compile(r"(\d+)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_]+)$")


class Netlist:
    def __init__(self, path):
        self.path = path
        self.module = None
        self.ports = {}
        self.port_order = []
        self.ranges = {}
        self.instances = []


def read_verilog(path):
    try:
        with open(path, errors="replace") as handle:
            text = handle.read()
    except OSError as error:
        raise EcoError(f"cannot read netlist {path}: {error}")
    text = re.sub(r"/\*.*?\*/|//[^\n]*", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    matches = list(VERILOG_TOKEN.finditer(text))
    tokens = [match.group(0) for match in matches]
    netlist = Netlist(path)
    where = os.path.basename(path)

    def line_of(index):
        position = matches[min(index, len(matches) - 1)].start()
        return text.count("\n", 0, position) + 1

    def stop(index, message):
        line = line_of(index)
        snippet = text.splitlines()[line - 1].strip() if line <= text.count("\n") + 1 else ""
        raise EcoError(f"{where}: cannot parse line {line}: {message}: {snippet[:100]}")

    def name_at(index):
        token = tokens[index]
        if token.startswith("\\"):
            return token[1:]
        if re.match(r"[A-Za-z_]", token):
            return token
        stop(index, "expected a name")

    def number_at(index):
        if not tokens[index].isdigit():
            stop(index, "expected a number")
        return int(tokens[index])

    def bits_of(name):
        if name in netlist.ranges:
            high, low = netlist.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    def expression(index):
        """Return the bit nets, most significant first, and the index after the expression."""
        token = tokens[index]
        if token == "{":
            bits = []
            index += 1
            while True:
                part, index = expression(index)
                bits += part
                if tokens[index] == ",":
                    index += 1
                elif tokens[index] == "}":
                    return bits, index + 1
                else:
                    stop(index, "expected ',' or '}' in a concatenation")
        match = CONSTANT.match(token)
        if match:
            width, base, digits = int(match.group(1)), match.group(2).lower(), match.group(3).replace("_", "")
            if re.search(r"[xXzZ]", digits):
                stop(index, "unknown or floating constant")
            value = int(digits, {"b": 2, "o": 8, "d": 10, "h": 16}[base])
            return [f"1'b{(value >> bit) & 1}" for bit in range(width - 1, -1, -1)], index + 1
        name = name_at(index)
        index += 1
        if tokens[index] == "[" and not token.startswith("\\"):
            high = number_at(index + 1)
            if tokens[index + 2] == "]":
                return [f"{name}[{high}]"], index + 3
            if tokens[index + 2] == ":" and tokens[index + 4] == "]":
                low = number_at(index + 3)
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)], index + 5
            stop(index, "cannot parse a bit select")
        return bits_of(name), index

    index = 0
    count = len(tokens)
    while index < count:
        token = tokens[index]
        if token == "module":
            if netlist.module is not None:
                stop(index, "a second module; the netlist must be flat")
            netlist.module = name_at(index + 1)
            index += 2
            if tokens[index] == "(":
                close = tokens.index(")", index)
                netlist.port_order = [name_at(position) for position in range(index + 1, close)
                                      if tokens[position] != ","]
                index = close + 1
            if tokens[index] != ";":
                stop(index, "expected ';' after the module header")
            index += 1
        elif token == "endmodule":
            index += 1
        elif token in ("input", "output", "wire", "inout"):
            kind = token
            index += 1
            declared_range = None
            if tokens[index] == "[":
                declared_range = (number_at(index + 1), number_at(index + 3))
                if tokens[index + 2] != ":" or tokens[index + 4] != "]":
                    stop(index, "cannot parse a range")
                index += 5
            while True:
                name = name_at(index)
                if declared_range:
                    netlist.ranges[name] = declared_range
                if kind == "inout":
                    stop(index, f"inout port {name} is not supported")
                if kind != "wire":
                    netlist.ports[name] = kind
                index += 1
                if tokens[index] == ",":
                    index += 1
                    continue
                if tokens[index] == ";":
                    index += 1
                    break
                stop(index, "expected ',' or ';' in a declaration")
        elif token in ("assign", "reg", "parameter", "defparam", "always", "initial", "supply0", "supply1",
                       "tri", "generate", "localparam"):
            stop(index, f"'{token}' is not supported in a flat gate netlist")
        else:
            if netlist.module is None:
                stop(index, "a statement outside a module")
            master = name_at(index)
            if tokens[index + 1] == "#":
                stop(index, "instance parameters are not supported")
            instance = name_at(index + 1)
            index += 2
            if tokens[index] != "(":
                stop(index, "expected '(' after an instance name")
            index += 1
            pins = {}
            while tokens[index] != ")":
                if tokens[index] != ".":
                    stop(index, "only named pin connections are supported")
                pin = name_at(index + 1)
                if tokens[index + 2] != "(":
                    stop(index, "expected '(' after a pin name")
                index += 3
                if tokens[index] == ")":
                    bits = []
                else:
                    bits, index = expression(index)
                if tokens[index] != ")":
                    stop(index, "expected ')' after a pin connection")
                index += 1
                if pin in pins:
                    stop(index, f"pin {pin} of {instance} is connected twice")
                pins[pin] = bits
                if tokens[index] == ",":
                    index += 1
                elif tokens[index] != ")":
                    stop(index, "expected ',' or ')' after a pin connection")
            if tokens[index + 1] != ";":
                stop(index + 1, "expected ';' after an instance")
            index += 2
            netlist.instances.append((master, instance, pins))
    if netlist.module is None:
        raise EcoError(f"{where}: no module found")
    return netlist


# Netlist as a circuit

REGISTER_SUFFIX = re.compile(r"\$_[A-Za-z0-9_]*$")


def register_name(instance):
    return REGISTER_SUFFIX.sub("", instance.strip())


class Circuit:
    def __init__(self, netlist, library, label):
        self.label = label
        self.netlist = netlist
        self.instances = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.registers = {}
        self.gates = {}
        self.macros = {}
        self.logic = []
        self.input_bits = []
        self.output_bits = []
        for port in netlist.port_order or sorted(netlist.ports):
            if port not in netlist.ports:
                raise EcoError(f"{label}: port {port} has no direction")
            bits = [port]
            if port in netlist.ranges:
                high, low = netlist.ranges[port]
                step = -1 if high >= low else 1
                bits = [f"{port}[{bit}]" for bit in range(high, low + step, step)]
            if netlist.ports[port] == "input":
                self.input_bits += bits
                for bit in bits:
                    self.driver[bit] = ("port", None)
            else:
                self.output_bits += bits
        for master, name, pins in netlist.instances:
            self.add(master, name, pins, library)

    def add(self, master, name, pins, library):
        cell = library.get(master)
        if cell is None:
            raise EcoError(f"{self.label}: unknown cell {master} (instance {name})")
        if cell.kind == "unsupported":
            raise EcoError(f"{self.label}: cell {master} (instance {name}) holds state that is not a flop "
                           f"or a clock gate")
        if name in self.instances:
            raise EcoError(f"{self.label}: instance {name} appears twice")
        for pin, bits in pins.items():
            if pin not in cell.inputs and pin not in cell.outputs:
                raise EcoError(f"{self.label}: pin {pin} of {name} is not a pin of {master}")
            if pin in cell.widths:
                first, last = cell.widths[pin]
                if bits and len(bits) != abs(first - last) + 1:
                    raise EcoError(f"{self.label}: bus {pin} of {name} has {len(bits)} bits, "
                                   f"{master} has {abs(first - last) + 1}")
            elif len(bits) > 1:
                raise EcoError(f"{self.label}: pin {pin} of {name} takes {len(bits)} bits")
            for bit in bits:
                if pin in cell.outputs:
                    if bit.startswith("1'b"):
                        raise EcoError(f"{self.label}: output {pin} of {name} drives a constant")
                    if bit in self.driver:
                        raise EcoError(f"{self.label}: net {bit} has two drivers")
                    self.driver[bit] = (name, pin)
                else:
                    self.loads[bit].append((name, pin))
        self.instances[name] = (cell, pins)
        if cell.kind == "flop":
            register = register_name(name)
            if register in self.registers:
                raise EcoError(f"{self.label}: register {register} appears twice")
            self.registers[register] = name
        elif cell.kind == "gate":
            self.gates[name] = name
        elif cell.kind == "macro":
            self.macros[name] = name
        elif cell.kind == "logic":
            self.logic.append(name)

    def order(self):
        """Return the logic instances in topological order."""
        waiting = {}
        for name in self.logic:
            cell, pins = self.instances[name]
            count = 0
            for pin in cell.inputs:
                for bit in pins.get(pin, []):
                    source = self.driver.get(bit)
                    if source and source[0] != "port" and self.instances[source[0]][0].kind == "logic":
                        count += 1
            waiting[name] = count
        ready = sorted(name for name, count in waiting.items() if count == 0)
        result = []
        while ready:
            name = ready.pop()
            result.append(name)
            cell, pins = self.instances[name]
            for pin in cell.outputs:
                for bit in pins.get(pin, []):
                    for load, _ in self.loads.get(bit, []):
                        if load in waiting:
                            waiting[load] -= 1
                            if waiting[load] == 0:
                                ready.append(load)
        if len(result) != len(self.logic):
            stuck = sorted(name for name, count in waiting.items() if count > 0)
            raise EcoError(f"{self.label}: combinational loop through {len(stuck)} cells, "
                           f"for example {', '.join(stuck[:3])}")
        return result


# Bit-parallel simulation

class Words:
    def __init__(self, seed, vectors, zero_ports):
        self.seed = seed
        self.vectors = vectors
        self.mask = (1 << vectors) - 1
        self.zero_ports = set(zero_ports)
        self.cache = {}

    def source(self, key):
        if key not in self.cache:
            self.cache[key] = random.Random(f"{self.seed}/{key}").getrandbits(self.vectors)
        return self.cache[key]


def port_of(bit):
    return bit.split("[")[0]


def simulate(circuit, words, order):
    mask = words.mask
    value = {"1'b0": 0, "1'b1": mask}
    for bit in circuit.input_bits:
        value[bit] = 0 if port_of(bit) in words.zero_ports else words.source(f"port {bit}")
    for register, instance in circuit.registers.items():
        cell, pins = circuit.instances[instance]
        for pin in cell.outputs:
            for bit in pins.get(pin, []):
                value[bit] = words.source(f"register {register} {pin}")
    for instance in circuit.macros:
        cell, pins = circuit.instances[instance]
        for pin in cell.outputs:
            bits = pins.get(pin, [])
            for position, bit in enumerate(bits):
                value[bit] = words.source(f"macro {instance} {pin}[{len(bits) - 1 - position}]")
    for instance in circuit.gates:
        cell, pins = circuit.instances[instance]
        for pin in cell.outputs:
            for bit in pins.get(pin, []):
                value[bit] = None
    for instance in order:
        cell, pins = circuit.instances[instance]
        arguments = []
        for pin in cell.inputs:
            bits = pins.get(pin)
            arguments.append(value.get(bits[0]) if bits else None)
        known = None not in arguments
        for pin in cell.outputs:
            bits = pins.get(pin)
            if bits:
                value[bits[0]] = cell.functions[pin](mask, *arguments) if known else None
    return value


def next_state(circuit, value, mask, instance, override=None):
    """Return the next word of each output pin of a flop, None where it is not known."""
    cell, pins = circuit.instances[instance]
    arguments = []
    for pin in cell.state_inputs:
        if override and pin in override:
            arguments.append(override[pin])
            continue
        bits = pins.get(pin)
        arguments.append(value.get(bits[0]) if bits else None)
    if None in arguments:
        return None
    state = cell.next_state(mask, *arguments)
    return {pin: function(mask, state, mask ^ state) for pin, function in cell.state_outputs.items()}


def data_polarity(circuit, value, mask, instance, label):
    """Return True when the flop's outputs follow its D pin, False when they invert it."""
    cell, _ = circuit.instances[instance]
    if "D" not in cell.state_inputs:
        raise EcoError(f"{label}: flop {instance} has no D pin")
    high = next_state(circuit, value, mask, instance, {"D": mask})
    low = next_state(circuit, value, mask, instance, {"D": 0})
    if high is None or low is None or len(high) != 1:
        raise EcoError(f"{label}: next state of {instance} is not known or has several outputs")
    (pin, word_high), = high.items()
    word_low = low[pin]
    if word_high == mask and word_low == 0:
        return True
    if word_high == 0 and word_low == mask:
        return False
    raise EcoError(f"{label}: next state of {instance} does not follow its D pin alone "
                   f"(is the scan enable at 0?)")


def endpoints(circuit, value, mask):
    result = {}
    for register, instance in circuit.registers.items():
        words = next_state(circuit, value, mask, instance)
        if words is None:
            raise EcoError(f"{circuit.label}: next state of register {register} depends on an undriven net "
                           f"or a clock")
        for pin, word in words.items():
            result[f"register {register} {pin}"] = word
    for group in (circuit.gates, circuit.macros):
        for instance in group:
            cell, pins = circuit.instances[instance]
            for pin in cell.inputs:
                bits = pins.get(pin, [])
                for position, bit in enumerate(bits):
                    result[f"input {instance}/{pin}[{len(bits) - 1 - position}]"] = value.get(bit)
    for bit in circuit.output_bits:
        result[f"port {bit}"] = value.get(bit)
    return result


# Matching

def expand(pattern):
    match = re.search(r"\[(\d+):(\d+)\]", pattern)
    if not match:
        return [pattern]
    high, low = int(match.group(1)), int(match.group(2))
    step = -1 if high >= low else 1
    names = []
    for bit in range(high, low + step, step):
        names += expand(pattern[:match.start()] + f"[{bit}]" + pattern[match.end():])
    return names


def kind_of(master):
    match = re.match(r"([A-Z]+\d*?)x", master)
    kind = match.group(1) if match else master
    if kind.startswith("TIE"):
        return "tie"
    return kind


def safe_name(name):
    return re.sub(r"_+", "_", re.sub(r"[^A-Za-z0-9]", "_", name)).strip("_")


class Timing:
    def __init__(self, arrival, slack, drive, reach):
        self.arrival = arrival
        self.slack = slack
        self.drive = drive
        self.reach = reach


def read_arrivals(path):
    """Return the timing of each net of a layout, from scripts/eco_arrivals.tcl, and its worst slack."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise EcoError(f"cannot read arrivals {path}: {error}")
    arrivals = {}
    worst = None
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if not text:
            continue
        if text.startswith("#"):
            match = re.match(r"#\s*worst slack\s+(\S+)$", text)
            if match:
                worst = float(match.group(1))
            continue
        fields = text.split()
        try:
            if len(fields) != 5:
                raise ValueError
            drive = None if fields[3] == "-" else float(fields[3])
            arrivals[fields[0]] = Timing(float(fields[1]), float(fields[2]), drive, float(fields[4]))
        except ValueError:
            raise EcoError(f"{path}: cannot parse line {number}: {text[:100]}")
    if worst is None:
        raise EcoError(f"{path}: no worst slack line")
    if not arrivals:
        raise EcoError(f"{path}: no net")

    # Take the weakest drive for a port, whose driver is outside
    weakest = max(timing.drive for timing in arrivals.values() if timing.drive is not None)
    for timing in arrivals.values():
        if timing.drive is None:
            timing.drive = weakest
    return arrivals, worst


DEFAULT_ROLES = {"flop": "SDFHx1_ASAP7_75t_R", "inverter": "INVx1_ASAP7_75t_L", "tie_low": "TIELOx1_ASAP7_75t_L",
                 "tie_high": "TIEHIx1_ASAP7_75t_L"}


def read_spare_group(path):
    masters = []
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise EcoError(f"cannot read the spare group {path}: {error}")
    for number, line in enumerate(lines, 1):
        fields = line.split("#")[0].split()
        if not fields:
            continue
        if len(fields) != 2 or not fields[1].isdigit():
            raise EcoError(f"{path}: cannot parse line {number}: {line.strip()}")
        masters.append(fields[0])
    if not masters:
        raise EcoError(f"{path}: no spare master")
    return masters


def choose_roles(arguments, library, spare_masters):
    """Set the flop, inverter and tie masters, from the spare group where one is given."""

    # Tell each spare master's role by its function
    def role_of(cell):
        if cell.kind == "flop":
            return "flop"
        if cell.kind != "logic" or len(cell.outputs) != 1:
            return None
        function = cell.functions[cell.outputs[0]]
        if not cell.inputs:
            return {0: "tie_low", 1: "tie_high"}.get(cell.constant)
        if len(cell.inputs) == 1 and function(1, 0) == 1 and function(1, 1) == 0:
            return "inverter"
        return None

    found = collections.defaultdict(list)
    for master in spare_masters or []:
        if master not in library:
            raise EcoError(f"spare master {master} is not in the Liberty files")
        role = role_of(library[master])
        if role:
            found[role].append(master)
    for role, default in DEFAULT_ROLES.items():
        if getattr(arguments, role):
            master = getattr(arguments, role)
        elif spare_masters is None:
            master = default
        elif len(found[role]) == 1:
            master = found[role][0]
        else:
            raise EcoError(f"the spare group has {len(found[role])} masters that can serve as {role.replace('_', ' ')}")
        if master not in library:
            raise EcoError(f"cell {master} is not in the Liberty files")
        if spare_masters is not None and master not in spare_masters:
            raise EcoError(f"{role.replace('_', ' ')} {master} is not a spare master")
        setattr(arguments, role, master)
    arguments.spare_masters = spare_masters


class Mapper:
    def __init__(self, base, patched, base_value, patched_value, words, arguments, library, arrivals=None,
                 slack_floor=float("-inf")):
        self.base = base
        self.patched = patched
        self.base_value = base_value
        self.patched_value = patched_value
        self.mask = words.mask
        self.minimum = max(1, int(arguments.min_share * words.vectors))
        self.prefix = arguments.prefix
        self.arguments = arguments
        self.library = library
        self.arrivals = arrivals
        self.reuse_before = arguments.reuse_before
        self.slack_floor = slack_floor
        self.cells = []
        self.nets = {}
        self.memo = {}
        self.made = {}
        self.by_word = {}
        self.inverters = {}
        self.ties = {}
        self.new_outputs = {}
        self.forced = {}
        self.rebuilt = set()
        self.added = collections.Counter()
        self.index = self.build_index()

    def balanced(self, word):
        ones = word.bit_count()
        return ones >= self.minimum and self.mask.bit_count() - ones >= self.minimum

    def build_index(self):
        """Map each balanced base word to its nets, the preferred first.

        With arrivals the earliest net comes first. Without them the copy behind the most buffers and
        inverters is taken, because repair buffering made those copies to serve loads away from the
        driver, and on the trial of release 3.1 tapping the root nets instead slowed the paths they
        already carried.
        """

        # Count the buffers and inverters between a net and the logic that makes its function
        def depth_of(net):
            hops = 0
            while hops < 100:
                source = self.base.driver.get(net)
                if not source or source[0] == "port":
                    break
                cell, pins = self.base.instances[source[0]]
                if cell.kind != "logic" or len(cell.inputs) != 1 or not pins.get(cell.inputs[0]):
                    break
                upstream = pins[cell.inputs[0]][0]
                word = self.base_value.get(net)
                if self.base_value.get(upstream) not in (word, self.mask ^ word):
                    break
                hops += 1
                net = upstream
            return hops

        index = collections.defaultdict(list)
        missing = []
        for net in sorted(self.base.driver):
            word = self.base_value.get(net)
            if word is None or not self.balanced(word):
                continue
            if self.arrivals is None:
                rank = (-depth_of(net), net)
            elif net in self.arrivals:
                rank = (self.arrivals[net].arrival, net)
            else:
                missing.append(net)
                continue
            index[word].append(rank)
        if missing:
            raise EcoError(f"base net {missing[0]} has no arrival in the layout ({len(missing)} nets in all)")
        return {word: [net for _, net in sorted(ranks)] for word, ranks in index.items()}

    def delay(self, net, loads):
        """Estimate how much later a base net arrives with this many more loads (ps)."""
        timing = self.arrivals[net]
        total = self.added[net] + loads
        if total == 0:
            return 0.0
        return timing.drive * (timing.reach * self.arguments.wire_cap + total * self.arguments.pin_cap)

    def room(self, net, loads):
        return self.arrivals[net].slack - self.delay(net, loads) >= self.slack_floor

    def timely(self, net, loads):
        return self.arrivals[net].arrival + self.delay(net, loads) <= self.reuse_before

    def pick(self, word, loads, forced=False):
        """Return the base net of this word to reuse, or None.

        A net is taken where it keeps its slack with the added loads and still arrives in time. Forced,
        the timing is waived, because a register, port or macro output cannot be rebuilt.
        """
        candidates = self.index.get(word)
        if not candidates:
            return None
        if self.arrivals is None:
            return candidates[0]
        fitting = [net for net in candidates if self.room(net, loads) and (forced or self.timely(net, loads))]
        if fitting:
            return min(fitting, key=lambda net: (self.arrivals[net].arrival + self.delay(net, loads), net))
        if not forced:
            return None
        net = max(candidates, key=lambda net: (self.arrivals[net].slack - self.delay(net, loads), net))
        self.forced[net] = self.arrivals[net]
        return net

    def take(self, net, loads):
        self.added[net] += loads
        return net

    def new_net(self, origin):
        name = f"{self.prefix}net_{len(self.nets) + 1}"
        self.nets[name] = origin
        return name

    def add_cell(self, master, pins, origin):
        name = f"{self.prefix}cell_{len(self.cells) + 1}"
        self.cells.append({"name": name, "master": master, "kind": kind_of(master), "pins": pins,
                           "origin": origin})
        return name

    def invert(self, net):
        if net not in self.inverters:
            cell = self.library[self.arguments.inverter]
            output = self.new_net(f"inverse of {net}")
            self.add_cell(cell.name, {cell.inputs[0]: net, cell.outputs[0]: output}, f"inverse of {net}")
            self.inverters[net] = output
        return self.inverters[net]

    def tie(self, level):
        if level not in self.ties:
            master = self.arguments.tie_high if level else self.arguments.tie_low
            cell = self.library[master]
            output = self.new_net(f"constant {level}")
            self.add_cell(master, {cell.outputs[0]: output}, f"constant {level}")
            self.ties[level] = output
        return self.ties[level]

    def match(self, word, loads, leaf):
        """Return the net of the changed layout that carries this word without new logic, or None."""
        if not self.balanced(word):
            return None
        inverse = self.mask ^ word
        net = self.pick(word, loads)
        if net is not None:
            return self.take(net, loads)
        if word in self.by_word:
            return self.by_word[word]
        net = self.pick(inverse, 1)
        if net is not None:
            return self.invert(self.take(net, 1))
        if not leaf:
            return None

        # Take a late or tight net where the function has no other source
        net = self.pick(word, loads, forced=True)
        if net is not None:
            return self.take(net, loads)
        net = self.pick(inverse, 1, forced=True)
        if net is not None:
            return self.invert(self.take(net, 1))
        return None

    def resolve(self, net):
        """Return the net of the changed layout that carries the patched net's function."""
        if net in self.memo:
            return self.memo[net]
        if net in ("1'b0", "1'b1"):
            result = self.tie(int(net[-1]))
            self.memo[net] = result
            return result
        word = self.patched_value.get(net)
        if word is None:
            raise EcoError(f"patched net {net} has no known value (undriven or a clock)")
        source = self.patched.driver.get(net)
        if source is None:
            raise EcoError(f"patched net {net} has no driver")
        instance, pin = source
        cell, pins = (None, None) if instance == "port" else self.patched.instances[instance]
        if cell is not None and cell.kind == "flop" and register_name(instance) in self.new_outputs:
            self.memo[net] = self.new_outputs[register_name(instance)]
            return self.memo[net]
        loads = max(1, len(self.patched.loads.get(net, [])))
        result = self.match(word, loads, cell is None or cell.kind != "logic")
        if result is not None:
            self.memo[net] = result
            return result
        if cell is None:
            raise EcoError(f"patched input {net} has no net of equal function in the base netlist")
        if cell.kind == "flop":
            raise EcoError(f"output of register {register_name(instance)} has no net of equal function "
                           f"in the base netlist")
        if cell.kind != "logic":
            raise EcoError(f"patched net {net} is driven by {cell.kind} {instance}, which has no match "
                           f"in the base")
        if cell.constant is not None:
            result = self.tie(cell.constant)
            self.memo[net] = result
            return result
        if self.balanced(word) and (word in self.index or self.mask ^ word in self.index):
            self.rebuilt.add(net)
        if instance not in self.made:
            connections = {}
            for input_pin in cell.inputs:
                bits = pins.get(input_pin)
                if not bits:
                    raise EcoError(f"input {input_pin} of patched cell {instance} is open")
                connections[input_pin] = self.resolve(bits[0])
            outputs = {}
            for output_pin in cell.outputs:
                bits = pins.get(output_pin)
                if bits:
                    outputs[output_pin] = self.new_net(bits[0])
                    connections[output_pin] = outputs[output_pin]
            self.add_cell(cell.name, connections, instance)
            self.made[instance] = outputs
        result = self.made[instance][pin]
        if self.balanced(word):
            self.by_word.setdefault(word, result)
        self.memo[net] = result
        return result


# Patch timing estimate

INTRINSIC_PS = {"INV": 8.0, "BUF": 15.0, "XOR2": 20.0, "XNOR2": 20.0}


class PatchTiming:
    """Longest-path estimate of the patch, from the base nets' arrivals and a delay per cell and load.

    Wires are not known before the spares are chosen, so each load stands for its pin and a short wire.
    """

    def __init__(self, cells, rewires, registers, library, base_arrival, register_arrival, arguments):
        self.library = library
        self.base_arrival = base_arrival
        self.register_arrival = register_arrival
        self.arguments = arguments
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for cell in cells:
            outputs = set(library[cell["master"]].outputs)
            for pin, net in cell["pins"].items():
                if pin in outputs:
                    self.driver[net] = cell
                else:
                    self.loads[net].append(("cell", cell, pin))
        for rewire in rewires:
            self.loads[rewire["new_net"]].append(("rewire", rewire, rewire["pin"]))
        for register in registers:
            for pin, net in register["pins"].items():
                if pin == "D":
                    self.loads[net].append(("register", register, pin))
                else:
                    self.driver[net] = None
        self.arrival_memo = {}
        self.tail_memo = {}

    def cell_delay(self, cell):
        kind = cell["kind"]
        output = self.output_of(cell)
        per_load = self.arguments.load_delay / (2.0 if kind == "BUF" else 1.0)
        return INTRINSIC_PS.get(kind, self.arguments.cell_delay) + per_load * max(1, len(self.loads[output]))

    def output_of(self, cell):
        outputs = self.library[cell["master"]].outputs
        return cell["pins"][outputs[0]]

    def arrival(self, net):
        if net not in self.arrival_memo:
            if net not in self.driver:
                self.arrival_memo[net] = self.base_arrival(net)
            elif self.driver[net] is None:
                self.arrival_memo[net] = self.register_arrival
            else:
                cell = self.driver[net]
                outputs = set(self.library[cell["master"]].outputs)
                inputs = [other for pin, other in cell["pins"].items() if pin not in outputs]
                self.arrival_memo[net] = max((self.arrival(other) for other in inputs), default=0.0) \
                    + self.cell_delay(cell)
        return self.arrival_memo[net]

    def through(self, load):
        kind, item, _ = load
        if kind != "cell":
            return 0.0
        return self.cell_delay(item) + self.tail(self.output_of(item))

    def tail(self, net):
        if net not in self.tail_memo:
            self.tail_memo[net] = max((self.through(load) for load in self.loads[net]), default=0.0)
        return self.tail_memo[net]

    def criticality(self, net):
        return self.arrival(net) + self.tail(net)


def buffer_base_nets(mapper, rewires, registers, library, arguments, base_arrival, register_arrival):
    """Put the patch loads of a weakly driven base net behind one spare buffer.

    Where the estimated delay that the patch adds to a base net is at least --buffer-base, the net and the
    paths it already carries see a single buffer input instead.
    """
    loads = collections.defaultdict(list)
    for cell in mapper.cells:
        outputs = set(library[cell["master"]].outputs)
        for pin, net in cell["pins"].items():
            if pin not in outputs and net in mapper.arrivals:
                loads[net].append(cell["pins"])
    buffered = 0
    cell = library[arguments.buffer]
    timing = PatchTiming(mapper.cells, rewires, registers, library, base_arrival, register_arrival, arguments)
    ends = [rewire["new_net"] for rewire in rewires] + [register["pins"]["D"] for register in registers]
    worst = max(timing.arrival(net) for net in ends)
    for net in sorted(loads):
        count = len(loads[net]) + sum(1 for rewire in rewires if rewire["new_net"] == net) + \
            sum(1 for register in registers if register["pins"]["D"] == net)
        if count < 2 or mapper.delay(net, 0) < arguments.buffer_base:
            continue
        if timing.criticality(net) < worst - arguments.split_window:
            continue
        branch = mapper.new_net(f"buffered {net}")
        before = mapper.delay(net, 0)
        mapper.add_cell(cell.name, {cell.inputs[0]: net, cell.outputs[0]: branch}, f"buffer of base net {net}")
        for pins in loads[net]:
            for pin in [pin for pin, other in pins.items() if other == net]:
                pins[pin] = branch
        for rewire in rewires:
            if rewire["new_net"] == net:
                rewire["new_net"] = branch
        for register in registers:
            if register["pins"]["D"] == net:
                register["pins"]["D"] = branch
        mapper.added[net] = 1
        buffered += 1
        log(f"buffer: base net {net} ({count} patch loads, {before:.0f} ps added) now sees one buffer")
    return buffered


def split_fanout(mapper, rewires, registers, library, arguments, base_arrival, register_arrival):
    """Take the slack-rich loads of late high-fanout patch nets off their driver.

    The moved loads go to a spare buffer on the net, or to a copy of the driver, so the critical loads see
    a lighter net. Each split is followed by a new estimate, because it changes the paths after it.
    """
    done = set()
    splits = 0
    while True:
        timing = PatchTiming(mapper.cells, rewires, registers, library, base_arrival, register_arrival, arguments)
        ends = [rewire["new_net"] for rewire in rewires] + [register["pins"]["D"] for register in registers]
        worst = max(timing.arrival(net) for net in ends)
        candidates = [net for net, cell in timing.driver.items()
                      if cell is not None and net not in done and len(timing.loads[net]) >= arguments.split_fanout
                      and timing.criticality(net) >= worst - arguments.split_window]
        if not candidates:
            break
        net = max(candidates, key=lambda name: (timing.criticality(name), name))
        done.add(net)
        ranked = sorted(timing.loads[net], key=lambda load: -timing.through(load))
        top = timing.through(ranked[0])
        keep = [load for load in ranked if timing.through(load) >= top - arguments.split_margin]
        keep = ranked[:max(1, min(len(keep), len(ranked) - 2))]
        moved = ranked[len(keep):]
        driver = timing.driver[net]
        branch = mapper.new_net(f"branch of {net}")
        if arguments.split_with == "buffer":
            cell = library[arguments.buffer]
            name = mapper.add_cell(cell.name, {cell.inputs[0]: net, cell.outputs[0]: branch}, f"buffer of {net}")
        else:
            pins = dict(driver["pins"])
            pins[library[driver["master"]].outputs[0]] = branch
            name = mapper.add_cell(driver["master"], pins, f"copy of {driver['name']}")
        done.add(branch)
        for kind, item, pin in moved:
            if kind == "cell":
                item["pins"][pin] = branch
            elif kind == "rewire":
                item["new_net"] = branch
            else:
                item["pins"]["D"] = branch
        splits += 1
        log(f"split: {net} ({driver['master']}, {len(ranked)} loads, {timing.criticality(net):.0f} ps) keeps "
            f"{len(keep)}, {name} takes {len(moved)}")
    return splits


# Spare cells of the base layout

class Layout:
    def __init__(self, path):
        self.path = path
        self.units = None
        self.places = {}
        self.instance_names = {}
        self.net_names = {}
        self.ports = {}


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """Return the placements and the database names of a DEF."""
    try:
        with open(path, errors="replace") as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise EcoError(f"cannot read DEF {path}: {error}")
    layout = Layout(path)
    where = os.path.basename(path)
    section = None
    statement = []
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if section is None:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+) ;", text)
            if match:
                layout.units = int(match.group(1))
            match = re.match(r"(COMPONENTS|PINS|NETS)\s+\d+\s*;", text)
            if match:
                section = match.group(1)
            continue
        if text.startswith("END "):
            if statement:
                raise EcoError(f"{where}: line {number}: {section} ends inside a statement")
            section = None
            continue
        if section == "NETS":
            if text.startswith("- "):
                name = text.split()[1]
                layout.net_names[unescape(name)] = name
            continue
        if text.startswith("- "):
            statement = []
        statement.append(text)
        if not text.endswith(";"):
            continue
        joined = " ".join(statement)
        statement = []
        fields = joined.split()
        if section == "COMPONENTS":
            match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", joined)
            if len(fields) < 3 or not match:
                continue
            name = fields[1]
            layout.instance_names[unescape(name)] = name
            layout.places[unescape(name)] = (fields[2], int(match.group(1)), int(match.group(2)), match.group(3))
        elif section == "PINS":
            match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", joined)
            net = re.search(r"\+ NET (\S+)", joined)
            if match and net:
                layout.ports[unescape(net.group(1))] = (int(match.group(1)), int(match.group(2)))
    if layout.units is None or not layout.places or not layout.net_names:
        raise EcoError(f"{where}: no units, placed components or nets")
    return layout


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        try:
            with open(path, errors="replace") as handle:
                text = handle.read()
        except OSError as error:
            raise EcoError(f"cannot read LEF {path}: {error}")
        for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, flags=re.S | re.M):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


class Spares:
    """Free spare cells of the base, their places, and what the change takes from them."""

    def __init__(self, base, layout, sizes, library, prefix, pool_prefix, anchors):
        self.base = base
        self.pool_prefix = pool_prefix
        self.layout = layout
        self.library = library
        self.sizes = sizes
        self.prefix = prefix
        self.free = collections.defaultdict(list)
        self.used = {}
        self.ties = set()
        self.anchors = []
        for pattern in anchors:
            self.anchors += [self.centre(name) for name in sorted(layout.places)
                             if fnmatch.fnmatchcase(name, pattern)]
        if not self.anchors:
            raise EcoError(f"no placed instance matches {' '.join(anchors)}")
        self.pool = (sum(x for x, _ in self.anchors) / len(self.anchors),
                     sum(y for _, y in self.anchors) / len(self.anchors))
        self.find()

    def centre(self, instance):
        if instance not in self.layout.places:
            raise EcoError(f"instance {instance} is not placed in {self.layout.path}")
        master, x, y, orient = self.layout.places[instance]
        if master not in self.sizes:
            raise EcoError(f"master {master} of {instance} is in no LEF file")
        width, height = self.sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return x / self.layout.units + width / 2, y / self.layout.units + height / 2

    def net_place(self, net):
        """Return the place of a base net's driver."""
        source = self.base.driver.get(net)
        if source is None:
            raise EcoError(f"base net {net} has no driver")
        if source[0] == "port":
            if net not in self.layout.ports:
                raise EcoError(f"port {net} is not placed in {self.layout.path}")
            x, y = self.layout.ports[net]
            return x / self.layout.units, y / self.layout.units
        return self.centre(source[0])

    def find(self):
        """Collect the spares whose inputs are all on a spare tie-low net and whose outputs are open."""
        for name, (cell, pins) in self.base.instances.items():
            if cell.kind == "logic" and cell.constant == 0 and name.startswith(self.prefix):
                for bit in pins.get(cell.outputs[0], []):
                    self.ties.add(bit)
        for name in sorted(self.base.instances):
            cell, pins = self.base.instances[name]
            if not name.startswith(self.prefix) or cell.kind not in ("logic", "flop"):
                continue
            if cell.kind == "flop":
                free = bool(pins.get("D")) and pins["D"][0] in self.ties
                free = free and bool(pins.get("CLK")) and clock_root(self.base, pins["CLK"][0]) is not None
            else:
                free = all(pins.get(pin) and pins[pin][0] in self.ties for pin in cell.inputs)
                free = free and not any(self.base.loads.get(bit) for pin in cell.outputs
                                        for bit in pins.get(pin, []))
            if free:
                self.free[cell.name].append(name)

    def masters_for(self, master, swap):
        """Return the spare masters that can stand for a patch master, its own first."""
        result = [master] if master in self.free else []
        if not swap:
            return result
        wanted = self.library[master]
        for other in sorted(self.free):
            cell = self.library[other]
            if other == master or cell.kind != wanted.kind or cell.inputs != wanted.inputs \
                    or cell.outputs != wanted.outputs:
                continue
            if cell.kind == "flop" or same_function(cell, wanted):
                result.append(other)
        return result

    def nearest(self, master, target, swap, pool_only, count, include_used=False):
        """Return the free spares of the master nearest the target."""
        found = []
        for spare_master in self.masters_for(master, swap):
            for name in self.free[spare_master]:
                if (name in self.used and not include_used) or (pool_only and not name.startswith(self.pool_prefix)):
                    continue
                x, y = self.centre(name)
                found.append((abs(x - target[0]) + abs(y - target[1]), spare_master != master, name))
        return [name for _, _, name in sorted(found)[:count]]

    def take(self, master, target, swap, what):
        """Take the free spare nearest the target, from the pool while it has one of the master."""
        best = None
        for spare_master in self.masters_for(master, swap):
            for name in self.free[spare_master]:
                if name in self.used:
                    continue
                x, y = self.centre(name)
                cost = (not name.startswith(self.pool_prefix), abs(x - target[0]) + abs(y - target[1]),
                        spare_master != master, name)
                if best is None or cost < best:
                    best = cost
        if best is None:
            total = sum(len(self.free[other]) for other in self.masters_for(master, swap))
            raise EcoError(f"no free spare left for {what} ({master}; {total} free in the base)")
        self.used[best[-1]] = what
        return best[-1]


def same_function(first, second):
    inputs = len(first.inputs)
    if inputs > 8:
        return False
    mask = (1 << (1 << inputs)) - 1
    columns = []
    for position in range(inputs):
        word = 0
        for row in range(1 << inputs):
            if row >> position & 1:
                word |= 1 << row
        columns.append(word)
    return all(first.functions[pin](mask, *columns) == second.functions[pin](mask, *columns)
               for pin in first.outputs)


def clock_root(circuit, net):
    """Follow a clock net back through buffers and inverters to its port."""
    inversions = 0
    for _ in range(100):
        source = circuit.driver.get(net)
        if source is None:
            return None
        if source[0] == "port":
            return net, inversions % 2
        cell, pins = circuit.instances[source[0]]
        if cell.kind != "logic" or len(cell.inputs) != 1:
            return None
        function = cell.functions[source[1]]
        if function(1, 0) == 1:
            inversions += 1
        net = pins[cell.inputs[0]][0]
    return None


def place_patch(patch, spares, order, swap, passes, timing_weight=0.0, timing=None):
    """Put each patch cell and new register on a free spare, greedily, near what it connects to."""
    new_nets = {net["name"] for net in patch["nets"]}

    # Weigh the nets of the late patch paths
    # A net within 30 ps of the latest estimated path counts up to 1 + timing_weight times in the wire cost.
    criticality = patch.get("criticality", {})
    latest = max(criticality.values(), default=0.0)

    def weight(net):
        if net not in criticality:
            return 1.0
        return 1.0 + timing_weight * math.exp(-(latest - criticality[net]) / 30.0)

    items = [{"name": cell["name"], "master": cell["master"], "pins": cell["pins"], "cell": cell}
             for cell in patch["cells"]]
    items += [{"name": register["register"], "master": register["master"], "pins": register["pins"],
               "register": register} for register in patch["new_registers"]]
    output_pins = {}
    for item in items:
        cell = spares.library[item["master"]]
        output_pins[item["name"]] = set(cell.outputs)

    # Link the items through the new nets, and pin each to the base places it connects to
    on_net = collections.defaultdict(list)
    driver = {}
    fixed = collections.defaultdict(list)
    for item in items:
        for pin, net in item["pins"].items():
            if net in new_nets:
                on_net[net].append(item["name"])
                if pin in output_pins[item["name"]]:
                    driver[net] = item["name"]
            else:
                fixed[item["name"]].append((spares.net_place(net), weight(net)))
    for rewire in patch["rewires"]:
        if rewire["new_net"] in new_nets:
            fixed[driver[rewire["new_net"]]].append((spares.centre(rewire["instance"]), weight(rewire["new_net"])))
    neighbours = {item["name"]: sorted({(other, weight(net)) for net in item["pins"].values() if net in new_nets
                                        for other in on_net[net] if other != item["name"]}) for item in items}

    # Count the levels before and after each item; registers end a path
    index = {item["name"]: position for position, item in enumerate(items)}
    registers = {item["name"] for item in items if "register" in item}
    fanin = {item["name"]: [driver[net] for pin, net in item["pins"].items()
                            if net in new_nets and pin not in output_pins[item["name"]]
                            and driver.get(net) not in registers and net in driver] for item in items}
    fanout = collections.defaultdict(list)
    for name, drivers in fanin.items():
        for source in drivers:
            fanout[source].append(name)
    level = {}
    height = {}

    def level_of(name):
        if name not in level:
            level[name] = 1 + max((level_of(source) for source in fanin[name]), default=0)
        return level[name]

    def height_of(name):
        if name not in height:
            height[name] = 1 + max((height_of(load) for load in fanout[name] if load not in registers),
                                   default=0)
        return height[name]

    for name in index:
        level_of(name)
        height_of(name)
    if order == "sources":
        ranked = sorted(index, key=lambda name: (level[name], index[name]))
    elif order == "sinks":
        ranked = sorted(index, key=lambda name: (height[name], index[name]))
    elif order == "timing":
        late = {item["name"]: max(criticality.get(net, 0.0) for net in item["pins"].values()) for item in items}
        ranked = sorted(index, key=lambda name: (-late[name], level[name], index[name]))
    else:
        ranked = sorted(index, key=lambda name: (-(level[name] + height[name]), level[name], index[name]))

    # Take the free spare nearest the mean place of each item's placed connections
    placed = {}
    by_name = {item["name"]: item for item in items}
    for name in ranked:
        points = fixed[name] + [(placed[other], share) for other, share in neighbours[name] if other in placed]
        if points:
            total = sum(share for _, share in points)
            target = (sum(x * share for (x, _), share in points) / total,
                      sum(y * share for (_, y), share in points) / total)
        else:
            target = spares.pool
        item = by_name[name]
        spare = spares.take(item["master"], target, swap, name)
        placed[name] = spares.centre(spare)
        item["spare"] = spare

    # Move items to nearer free spares while that shortens their nets
    # The greedy pass fixes each item before its later neighbours are known, so this pass follows it.
    members = collections.defaultdict(set)
    anchors = collections.defaultdict(list)
    for item in items:
        for net in item["pins"].values():
            members[net].add(item["name"])
    for net in members:
        if net not in new_nets:
            anchors[net].append(spares.net_place(net))
    for rewire in patch["rewires"]:
        anchors[rewire["new_net"]].append(spares.centre(rewire["instance"]))
    nets_of = {item["name"]: sorted(set(item["pins"].values())) for item in items}

    def length(net, moved=None, place=None):
        points = anchors[net] + [place if other == moved else placed[other] for other in sorted(members[net])]
        return max(x for x, _ in points) - min(x for x, _ in points) + max(y for _, y in points) - min(y for _, y in points)

    moves = 0
    for _ in range(passes):
        for name in ranked:
            item = by_name[name]
            points = [point for point, _ in fixed[name]] + [placed[other] for other, _ in neighbours[name]]
            if not points:
                continue
            target = (sorted(x for x, _ in points)[len(points) // 2], sorted(y for _, y in points)[len(points) // 2])
            before = sum(weight(net) * length(net) for net in nets_of[name])
            best = None
            pool_only = item["spare"].startswith(spares.pool_prefix)
            for spare in spares.nearest(item["master"], target, swap, pool_only, 10):
                place = spares.centre(spare)
                after = sum(weight(net) * length(net, name, place) for net in nets_of[name])
                if after < before - 0.01 and (best is None or after < best[0]):
                    best = (after, spare, place)
            if best:
                del spares.used[item["spare"]]
                spares.used[best[1]] = name
                item["spare"] = best[1]
                placed[name] = best[2]
                moves += 1
    log(f"{len(items)} items on spares, {moves} moved to shorten their nets in {passes} passes")
    if timing is not None and timing.passes:
        improve_timing(items, by_name, placed, spares, swap, anchors, members, new_nets, output_pins, level,
                       patch, timing)
    return items


def improve_timing(items, by_name, placed, spares, swap, anchors, members, new_nets, output_pins, level, patch,
                   timing):
    """Move the cells of the latest estimated paths to the spares that make those paths earliest.

    Each candidate place is timed on the whole patch. A cell can also trade places with a patch cell of its
    own master, because the spares nearest the lead registers are taken first by the greedy pass.
    """
    order = sorted(by_name, key=lambda name: (level[name], name))
    outputs = {}
    inputs = {}
    for name in order:
        item = by_name[name]
        outputs[name] = [net for pin, net in item["pins"].items() if pin in output_pins[name]]
        inputs[name] = [net for pin, net in item["pins"].items() if pin not in output_pins[name]]
    registers = {name for name in order if "register" in by_name[name]}
    ends = [rewire["new_net"] for rewire in patch["rewires"]] + \
        [by_name[name]["pins"]["D"] for name in registers]
    loads = collections.defaultdict(int)
    for name in order:
        for net in inputs[name]:
            loads[net] += 1
    for net in ends:
        loads[net] += 1

    def length(net):
        points = anchors[net] + [placed[other] for other in members[net]]
        return max(x for x, _ in points) - min(x for x, _ in points) + \
            max(y for _, y in points) - min(y for _, y in points)

    def capacitance(net):
        return timing.wire_cap * length(net) + timing.pin_cap * loads[net]

    def evaluate():
        arrival = {}

        def arrival_of(net):
            if net in arrival:
                return arrival[net]
            if net in new_nets:
                return 0.0
            return timing.base_arrival(net) + timing.base_drive(net) * capacitance(net)

        for name in order:
            item = by_name[name]
            for net in outputs[name]:
                if name in registers:
                    start = timing.register_arrival
                else:
                    start = max((arrival_of(other) for other in inputs[name]), default=0.0)
                kind = item["cell"]["kind"] if "cell" in item else "flop"
                strength = 2.0 if kind == "BUF" else 1.0
                arrival[net] = start + timing.intrinsic(kind) + timing.ps_per_ff / strength * capacitance(net)
        late = sorted((arrival_of(net) for net in ends), reverse=True)
        return (round(late[0], 2), round(sum(late[:timing.depth]), 2)), arrival

    def critical(arrival, worst):
        tail = {}
        through = {}
        for name in reversed(order):
            if name in registers:
                continue
            out = outputs[name][0]
            delay = arrival[out] - max((arrival.get(net, timing.base_arrival(net) if net not in new_nets else 0.0)
                                        for net in inputs[name]), default=0.0)
            through[name] = arrival[out] + tail.get(out, 0.0)
            for net in inputs[name]:
                tail[net] = max(tail.get(net, 0.0), tail.get(out, 0.0) + delay)
        return sorted((name for name in through if through[name] >= worst - timing.window),
                      key=lambda name: (-through[name], name))

    score, arrival = evaluate()
    start = score
    moved = 0
    for _ in range(timing.passes):
        improved = False
        for name in critical(arrival, score[0]):
            item = by_name[name]
            points = [placed[other] for net in item["pins"].values() for other in members[net] if other != name]
            points += [point for net in item["pins"].values() for point in anchors[net]]
            target = (sorted(x for x, _ in points)[len(points) // 2], sorted(y for _, y in points)[len(points) // 2])
            best = None
            home = placed[name]
            pool_only = item["spare"].startswith(spares.pool_prefix)
            for spare in spares.nearest(item["master"], target, swap, pool_only, timing.candidates,
                                        include_used=True):
                if spare == item["spare"]:
                    continue
                other = spares.used.get(spare)
                if other is not None and (other not in by_name or by_name[other]["master"] != item["master"]):
                    continue
                place = spares.centre(spare)
                placed[name] = place
                if other is not None:
                    placed[other] = home
                trial, _ = evaluate()
                placed[name] = home
                if other is not None:
                    placed[other] = place
                if trial < score and (best is None or trial < best[0]):
                    best = (trial, spare, place, other)
            if best is None:
                continue
            trial, spare, place, other = best
            old_spare = item["spare"]
            if other is not None:
                by_name[other]["spare"] = old_spare
                spares.used[old_spare] = other
                placed[other] = home
            else:
                del spares.used[old_spare]
            spares.used[spare] = name
            item["spare"] = spare
            placed[name] = place
            score, arrival = evaluate()
            moved += 1
            improved = True
        if not improved:
            break
    log(f"timing moves: {moved}, estimated latest patch path {start[0]:.1f} to {score[0]:.1f} ps")


# Patch checks

def merged_netlist(base_netlist, patch, base, library, flop_master):
    """Return the base netlist with the patch applied, as the layout will hold it."""
    merged = Netlist(base_netlist.path)
    merged.module = base_netlist.module
    merged.ports = base_netlist.ports
    merged.port_order = base_netlist.port_order
    merged.ranges = base_netlist.ranges
    rewires = {item["instance"]: item["new_net"] for item in patch["rewires"]}
    for master, name, pins in base_netlist.instances:
        if name in rewires:
            pins = dict(pins)
            pins["D"] = [rewires[name]]
        merged.instances.append((master, name, pins))
    for cell in patch["cells"]:
        pins = {pin: [net] for pin, net in cell["pins"].items()}
        merged.instances.append((cell["master"], cell["name"], pins))
    for register in patch["new_registers"]:
        _, peer_pins = base.instances[register["clock_peer"]]
        pins = {pin: list(bits) for pin, bits in peer_pins.items() if pin in library[flop_master].inputs}
        pins.update({pin: [net] for pin, net in register["pins"].items()})
        merged.instances.append((flop_master, register["instance"], pins))
    return merged


def without_spares(ends, spare_registers):
    return {key: word for key, word in ends.items()
            if not (key.startswith("register ") and key.split()[1] in spare_registers)}


def changed_netlist(base_netlist, moves, renames):
    """Return the base netlist with pins moved to other nets, as the layout will hold it."""
    merged = Netlist(base_netlist.path)
    merged.module = base_netlist.module
    merged.ports = base_netlist.ports
    merged.port_order = base_netlist.port_order
    merged.ranges = base_netlist.ranges
    seen = set()
    for master, name, pins in base_netlist.instances:
        if name in moves:
            pins = dict(pins)
            pins.update({pin: [net] for pin, net in moves[name].items()})
            seen.add(name)
        merged.instances.append((master, renames.get(name, name), pins))
    missing = sorted(set(moves) - seen)
    if missing:
        raise EcoError(f"the change list names instance {missing[0]}, which is not in the base")
    return merged


class PlaceTiming:
    """Delay model of the timing moves: each cell's delay grows with the wire and pins it drives."""

    def __init__(self, arguments, arrivals, register_arrival):
        self.passes = arguments.timing_passes if arrivals else 0
        self.wire_cap = arguments.wire_cap
        self.pin_cap = arguments.pin_cap
        self.ps_per_ff = arguments.ps_per_ff
        self.cell_delay = arguments.cell_delay
        self.register_arrival = register_arrival
        self.window = arguments.timing_window
        self.candidates = arguments.timing_candidates
        self.depth = 10
        self.arrivals = arrivals

    def base_arrival(self, net):
        timing = self.arrivals.get(net)
        return timing.arrival if timing else 0.0

    def base_drive(self, net):
        timing = self.arrivals.get(net)
        return timing.drive if timing else 0.0

    def intrinsic(self, kind):
        if kind == "flop":
            return 0.0
        return INTRINSIC_PS.get(kind, self.cell_delay)


def spare_changes(arguments, base_netlist, base, patched, patch, library, words, patched_value, spare_registers,
                  place_timing=None):
    """Map the patch onto free spares and write the change list of the layout stage."""
    log(f"reading {arguments.def_file}")
    os.makedirs(arguments.out, exist_ok=True)
    layout = read_def(arguments.def_file)
    sizes = read_lef_sizes(arguments.lef)
    spares = Spares(base, layout, sizes, library, arguments.spare_prefix, arguments.pool_prefix, arguments.anchors)
    log(f"{sum(len(names) for names in spares.free.values())} free spares in the base; pool centre "
        f"({spares.pool[0]:.2f}, {spares.pool[1]:.2f}) um")
    for master in sorted(spares.free):
        log(f"free: {master} {len(spares.free[master])}")
    items = place_patch(patch, spares, arguments.spare_order, arguments.swap_flavour, arguments.refine_passes,
                        arguments.timing_weight, place_timing)

    taken = [item["spare"] for item in items]
    if len(set(taken)) != len(taken) or set(taken) != set(spares.used):
        raise EcoError("a spare was given to two patch cells")

    # Give each new register the net of its spare's output, which already carries the scan chain
    renames = {}
    outputs = {}
    flop_cell = library[arguments.flop]
    for item in items:
        if "register" not in item:
            continue
        register = item["register"]
        spare = item["spare"]
        cell, pins = base.instances[spare]
        output = flop_cell.outputs[0]
        if not pins.get(output):
            raise EcoError(f"spare flop {spare} has no net on {output}")
        outputs[register["pins"][output]] = pins[output][0]
        wanted = clock_root(patched, patched.instances[patched.registers[register["register"]]][1]["CLK"][0])
        found = clock_root(base, pins["CLK"][0])
        if wanted is None or found is None or wanted != found:
            raise EcoError(f"spare flop {spare} is clocked from {found}, new register {register['register']} "
                           f"from {wanted}")
        renames[spare] = register["register"]
        register["spare"] = spare

    # List the new nets, then the moved pins
    base_nets = set(base.driver) | set(base.loads) | set(layout.net_names)
    changes = []
    for net in patch["nets"]:
        if net["name"] in outputs:
            continue
        if net["name"] in base_nets:
            raise EcoError(f"new net {net['name']} is already in the base")
        changes.append(("net", net["name"]))
    moves = collections.defaultdict(dict)
    for item in items:
        spare_cell, spare_pins = base.instances[item["spare"]]
        for pin, net in sorted(item["pins"].items()):
            if pin not in spare_cell.inputs and pin not in spare_cell.outputs:
                raise EcoError(f"spare {item['spare']} has no pin {pin} for {item['name']}")
            if spare_pins.get(pin) != [outputs.get(net, net)]:
                moves[item["spare"]][pin] = outputs.get(net, net)
        if "cell" in item:
            item["cell"]["spare"] = item["spare"]
    for rewire in patch["rewires"]:
        if rewire["instance"] in moves:
            raise EcoError(f"changed register {rewire['instance']} is also a spare")
        moves[rewire["instance"]][rewire["pin"]] = outputs.get(rewire["new_net"], rewire["new_net"])
    for instance in sorted(moves, key=lambda name: (name not in spares.used, name)):
        for pin, net in sorted(moves[instance].items()):
            changes.append(("connect", instance, pin, net))

    # Apply the list to the base netlist and compare it with the patched netlist
    merged = Circuit(changed_netlist(base_netlist, moves, renames), library, "changed spares")
    merged_value = simulate(merged, words, merged.order())
    unused = spare_registers - set(renames)
    mismatched = compare(endpoints(patched, patched_value, words.mask),
                         without_spares(endpoints(merged, merged_value, words.mask), unused), "spare check")
    if mismatched:
        raise EcoError(f"the base with the change list differs from the patched netlist at {mismatched[0]} "
                       f"({len(mismatched)} endpoints)")
    log(f"check: the base with the change list equals the patched netlist at every endpoint on seed {words.seed}")

    # Write the change list in the database's names
    def database_name(names, name, kind):
        if name not in names:
            raise EcoError(f"{kind} {name} is not in {arguments.def_file}")
        return names[name]

    lines = [f"# {len([change for change in changes if change[0] == 'net'])} nets, "
             f"{len([change for change in changes if change[0] == 'connect'])} pin moves"]
    for change in changes:
        if change[0] == "net":
            lines.append(f"net {change[1]}")
        else:
            _, instance, pin, net = change
            net_name = net if net not in base_nets else database_name(layout.net_names, net, "net")
            lines.append(f"connect {database_name(layout.instance_names, instance, 'instance')} {pin} {net_name}")
    with open(os.path.join(arguments.out, "changes.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # Write the spares taken, with their distance to the nearest lead register
    leads = [spares.centre(name) for name in sorted(layout.places) if fnmatch.fnmatchcase(name, arguments.lead)]
    if not leads:
        raise EcoError(f"no placed instance matches {arguments.lead}")
    rows = []
    for item in items:
        x, y = spares.centre(item["spare"])
        distance = min(math.hypot(x - lead_x, y - lead_y) for lead_x, lead_y in leads)
        rows.append((item["spare"], base.instances[item["spare"]][0].name, x, y, distance, item["name"]))
    rows.sort(key=lambda row: (row[1], row[4], row[0]))
    width = max(len(row[0]) for row in rows)
    table = [f"# spares taken by the change; distance (um) to the nearest {arguments.lead} register",
             f"{'instance':<{width}} {'master':<22} {'x_um':>8} {'y_um':>8} {'lead_um':>8} takes"]
    table += [f"{row[0]:<{width}} {row[1]:<22} {row[2]:8.2f} {row[3]:8.2f} {row[4]:8.2f} {row[5]}" for row in rows]
    with open(os.path.join(arguments.out, "spares_used.txt"), "w") as handle:
        handle.write("\n".join(table) + "\n")

    # Count the spares taken against those free
    taken = collections.Counter(row[1] for row in rows)
    swapped = sum(1 for item in items if base.instances[item["spare"]][0].name != item["master"])
    patch["spare_counts"] = {master: {"taken": taken[master], "free": len(spares.free[master])}
                             for master in sorted(set(taken) | set(spares.free))}
    patch["spares_swapped"] = swapped
    distances = sorted(row[4] for row in rows)
    log(f"{len(rows)} spares taken, {swapped} of another flavour; distance to a lead register "
        f"median {distances[len(distances) // 2]:.1f} um, largest {distances[-1]:.1f} um")
    log(f"change list in {os.path.join(arguments.out, 'changes.txt')}, "
        f"{len(lines) - 1} lines")


def compare(reference, candidate, label):
    missing = sorted(set(reference) ^ set(candidate))
    if missing:
        raise EcoError(f"{label}: endpoint {missing[0]} is in one netlist only ({len(missing)} in all)")
    differing = sorted(key for key in reference if reference[key] != candidate[key])
    return differing


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="base layout netlist")
    parser.add_argument("--patched", required=True, help="synthesis of the patched RTL from spare cell types")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of the cells and macros")
    parser.add_argument("--new", action="append", default=[],
                        help="register that only the patched netlist has; [high:low] ranges are expanded")
    parser.add_argument("--zero", action="append", default=[], help="input port held at 0, such as scan_en")
    parser.add_argument("--out", required=True, help="folder for patch.json and counts.txt")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--vectors", type=int, default=4096)
    parser.add_argument("--min-share", type=float, default=0.01,
                        help="share of vectors that a matched word must have of ones and of zeros")
    parser.add_argument("--prefix", default="eco_", help="prefix of new instance and net names")
    parser.add_argument("--spare-group", help="spare masters as MASTER COUNT lines; the patch may use no other, "
                        "and the flop, inverter and tie masters are taken from it")
    parser.add_argument("--flop", help="layout master of a new register (default SDFHx1_ASAP7_75t_R)")
    parser.add_argument("--inverter", help="default INVx1_ASAP7_75t_L")
    parser.add_argument("--tie-low", help="default TIELOx1_ASAP7_75t_L")
    parser.add_argument("--tie-high", help="default TIEHIx1_ASAP7_75t_L")
    parser.add_argument("--arrivals", help="arrival and slack of each base net, from scripts/eco_arrivals.tcl")
    parser.add_argument("--reuse-before", type=float, default=float("inf"), metavar="PS",
                        help="latest arrival of a reused base net; later ones are rebuilt from their fan-in")
    parser.add_argument("--load-margin", type=float, default=0.0, metavar="PS",
                        help="slack above the layout's worst that a reused base net must keep")
    parser.add_argument("--wire-cap", type=float, default=0.173, metavar="FF_PER_UM",
                        help="wire capacitance of a new branch to the spare pool")
    parser.add_argument("--pin-cap", type=float, default=0.6, metavar="FF", help="input capacitance of a new load")
    parser.add_argument("--def", dest="def_file", help="base layout; the patch is then put on its free spares")
    parser.add_argument("--lef", nargs="+", default=[], help="LEF files with the sizes of the cells of the DEF")
    parser.add_argument("--spare-prefix", default="spare_", help="name prefix of the spare cells")
    parser.add_argument("--pool-prefix", default="spare_pool_",
                        help="name prefix of the spares that the change takes first")
    parser.add_argument("--anchors", nargs="+", default=["dispatch.lead*", "dispatch.ticks_seen*"],
                        help="instances around which the spare pool stands")
    parser.add_argument("--spare-order", choices=["critical", "timing", "sources", "sinks"], default="critical",
                        help="order in which the patch cells take their spares")
    parser.add_argument("--split-fanout", type=int, default=0, metavar="LOADS",
                        help="split late patch nets with this many loads or more (0: none)")
    parser.add_argument("--split-with", choices=["buffer", "copy"], default="buffer",
                        help="what takes the slack-rich loads of a split net")
    parser.add_argument("--split-window", type=float, default=40.0, metavar="PS",
                        help="split only nets on paths within this of the latest patch path")
    parser.add_argument("--split-margin", type=float, default=15.0, metavar="PS",
                        help="loads within this of the net's latest path stay on the driver")
    parser.add_argument("--buffer-base", type=float, default=0.0, metavar="PS",
                        help="buffer a reused base net from its patch loads where they add this much delay (0: never)")
    parser.add_argument("--buffer", help="buffer master for splits (default: the spare group's buffer)")
    parser.add_argument("--cell-delay", type=float, default=12.0, metavar="PS",
                        help="estimated intrinsic delay of a patch gate")
    parser.add_argument("--load-delay", type=float, default=5.0, metavar="PS",
                        help="estimated delay of each further load on a patch gate")
    parser.add_argument("--timing-weight", type=float, default=0.0,
                        help="extra weight of the nets on late patch paths when spares are chosen")
    parser.add_argument("--timing-passes", type=int, default=0,
                        help="passes that move the cells of the latest estimated paths to earlier spares")
    parser.add_argument("--timing-window", type=float, default=20.0, metavar="PS",
                        help="cells on paths within this of the latest estimated path are moved")
    parser.add_argument("--timing-candidates", type=int, default=8,
                        help="spares tried for each moved cell")
    parser.add_argument("--ps-per-ff", type=float, default=5.0,
                        help="delay of a spare gate for each fF it drives, in the timing moves")
    parser.add_argument("--refine-passes", type=int, default=3,
                        help="passes that move patch cells to nearer free spares where that shortens their nets")
    parser.add_argument("--lead", default="dispatch.lead*",
                        help="registers that the spare table gives each spare's distance to")
    parser.add_argument("--swap-flavour", action="store_true",
                        help="let a spare of another master with the same pins and function stand for a patch cell")
    arguments = parser.parse_args()

    # Read both netlists and the cells they use
    log(f"reading {arguments.base}")
    base_netlist = read_verilog(arguments.base)
    log(f"reading {arguments.patched}")
    patched_netlist = read_verilog(arguments.patched)
    wanted = {master for netlist in (base_netlist, patched_netlist) for master, _, _ in netlist.instances}
    spare_masters = read_spare_group(arguments.spare_group) if arguments.spare_group else None
    wanted |= set(spare_masters or DEFAULT_ROLES.values())
    wanted |= {getattr(arguments, role) for role in DEFAULT_ROLES if getattr(arguments, role)}
    if arguments.buffer:
        wanted.add(arguments.buffer)
    library = read_liberty(arguments.liberty, wanted)
    log(f"{len(library)} of {len(wanted)} cell types found in {len(arguments.liberty)} Liberty files")
    choose_roles(arguments, library, spare_masters)
    base = Circuit(base_netlist, library, "base")
    patched = Circuit(patched_netlist, library, "patched")
    for port in arguments.zero:
        for circuit in (base, patched):
            if port not in circuit.netlist.ports or circuit.netlist.ports[port] != "input":
                raise EcoError(f"{circuit.label}: held port {port} is not an input")
    log(f"base: {len(base.instances)} cells, {len(base.registers)} registers; "
        f"patched: {len(patched.instances)} cells, {len(patched.registers)} registers")

    # Check the registers of both sides
    listed = []
    for pattern in arguments.new:
        listed += expand(pattern)
    only_patched = sorted(set(patched.registers) - set(base.registers))
    spare_registers = {name for name in base.registers if name.startswith(arguments.spare_prefix)}
    only_base = sorted(set(base.registers) - set(patched.registers) - spare_registers)
    if only_base:
        raise EcoError(f"register {only_base[0]} is in the base netlist only ({len(only_base)} in all)")
    unlisted = [name for name in only_patched if name not in listed]
    if unlisted:
        raise EcoError(f"register {unlisted[0]} is in the patched netlist only and not listed as new "
                       f"({len(unlisted)} in all)")
    absent = [name for name in listed if name not in only_patched]
    if absent:
        raise EcoError(f"listed new register {absent[0]} is not a new register of the patched netlist")
    for name in sorted(set(base.registers) - spare_registers):
        base_pins = library[base.instances[base.registers[name]][0].name].outputs
        patched_pins = library[patched.instances[patched.registers[name]][0].name].outputs
        if base_pins != patched_pins:
            raise EcoError(f"register {name} has outputs {base_pins} in the base and {patched_pins} patched")
    if sorted(base.gates) != sorted(patched.gates) or sorted(base.macros) != sorted(patched.macros):
        raise EcoError("the clock gates or macros differ in name between the netlists")

    # Simulate both netlists on the same words
    words = Words(arguments.seed, arguments.vectors, arguments.zero)
    base_order = base.order()
    patched_order = patched.order()
    log(f"simulating {arguments.vectors} vectors, seed {arguments.seed}")
    base_value = simulate(base, words, base_order)
    patched_value = simulate(patched, words, patched_order)
    base_ends = endpoints(base, base_value, words.mask)
    base_ends = without_spares(base_ends, spare_registers)
    patched_ends = endpoints(patched, patched_value, words.mask)

    # Find the registers whose next state changes
    new_keys = {key for key in patched_ends if key.startswith("register ") and key.split()[1] in only_patched}
    differing = compare(base_ends, {key: word for key, word in patched_ends.items() if key not in new_keys},
                        "first pass")
    other = [key for key in differing if not key.startswith("register ")]
    if other:
        raise EcoError(f"{other[0]} differs between the netlists, which rewiring register inputs cannot mend "
                       f"({len(other)} in all)")
    changed = sorted({key.split()[1] for key in differing})
    if not changed and not only_patched:
        raise EcoError("the netlists have the same next state everywhere; nothing to map")
    log(f"{len(changed)} registers change their next state, {len(only_patched)} are new")

    # Read the base nets' arrivals
    arrivals = None
    slack_floor = float("-inf")
    if arguments.arrivals:
        arrivals, worst = read_arrivals(arguments.arrivals)
        slack_floor = worst + arguments.load_margin
        log(f"{len(arrivals)} net arrivals read, worst slack {worst:.1f} ps; a reused net arrives by "
            f"{arguments.reuse_before:.0f} ps with a slack of {slack_floor:.1f} ps or more")
    elif arguments.reuse_before != float("inf"):
        raise EcoError("--reuse-before needs --arrivals")

    # Walk back from each changed D pin
    mapper = Mapper(base, patched, base_value, patched_value, words, arguments, library, arrivals, slack_floor)
    log(f"{len(mapper.index)} distinct balanced base functions to match against")
    new_registers = []
    for register in only_patched:
        qn_pins = library[patched.instances[patched.registers[register]][0].name].outputs
        if qn_pins != library[arguments.flop].outputs:
            raise EcoError(f"new register {register} has outputs {qn_pins}, {arguments.flop} has "
                           f"{library[arguments.flop].outputs}")
        net = f"{arguments.prefix}{safe_name(register)}_{qn_pins[0].lower()}"
        mapper.new_outputs[register] = net
    sys.setrecursionlimit(max(10000, sys.getrecursionlimit()))
    rewires = []
    for register in changed:
        base_instance = base.registers[register]
        patched_instance = patched.registers[register]
        _, patched_pins = patched.instances[patched_instance]
        _, base_pins = base.instances[base_instance]
        net = mapper.resolve(patched_pins["D"][0])
        same = (data_polarity(base, base_value, words.mask, base_instance, "base")
                == data_polarity(patched, patched_value, words.mask, patched_instance, "patched"))
        if not same:
            net = mapper.invert(net)
        rewires.append({"register": register, "instance": base_instance, "pin": "D",
                        "old_net": base_pins["D"][0], "new_net": net})

    # Place each new register beside a peer on the same clock
    flop_cell = library[arguments.flop]
    patched_clock = {}
    for register, instance in patched.registers.items():
        _, pins = patched.instances[instance]
        patched_clock[register] = pins.get("CLK", [None])[0]
    for register in only_patched:
        patched_instance = patched.registers[register]
        _, pins = patched.instances[patched_instance]
        clock = pins.get("CLK", [None])[0]
        peers = [name for name in base.registers if patched_clock.get(name) == clock]
        if not peers:
            raise EcoError(f"new register {register} has no existing register on its clock {clock}")
        peer = min(peers, key=lambda name: (-len(os.path.commonprefix([name, register])), name))
        peer_instance = base.registers[peer]

        # Compare the D polarity of the layout flop, on the peer's scan pins, with the patched flop
        _, peer_pins = base.instances[peer_instance]
        probe = Circuit(Netlist("probe"), library, "probe")
        probe.instances["probe"] = (flop_cell, {pin: peer_pins.get(pin, []) for pin in flop_cell.inputs})
        same = (data_polarity(probe, base_value, words.mask, "probe", f"new register {register}")
                == data_polarity(patched, patched_value, words.mask, patched_instance, "patched"))
        new_pins = {"D": mapper.resolve(pins["D"][0])}
        if not same:
            new_pins["D"] = mapper.invert(new_pins["D"])
        new_pins[flop_cell.outputs[0]] = mapper.new_outputs[register]
        new_registers.append({"register": register, "instance": register, "master": arguments.flop,
                              "pins": new_pins, "clock_peer": peer_instance})

    # Split late high-fanout nets of the patch
    def base_arrival(net):
        if arrivals is None or net not in arrivals:
            return 0.0
        return arrivals[net].arrival + mapper.delay(net, 0)

    register_arrival = 0.0
    if arrivals:
        lead_outputs = [base.instances[instance][1].get(flop_cell.outputs[0], [None])[0]
                        for name, instance in base.registers.items() if fnmatch.fnmatchcase(name, arguments.lead)]
        register_arrival = max((arrivals[net].arrival for net in lead_outputs if net in arrivals), default=0.0)
    if arguments.split_fanout or arguments.buffer_base:
        if not arguments.buffer:
            buffers = [master for master in arguments.spare_masters or []
                       if library[master].kind == "logic" and len(library[master].inputs) == 1
                       and library[master].functions[library[master].outputs[0]](1, 1) == 1
                       and library[master].functions[library[master].outputs[0]](1, 0) == 0]
            if len(buffers) != 1:
                raise EcoError(f"the spare group has {len(buffers)} masters that can serve as buffer")
            arguments.buffer = buffers[0]
        if arguments.buffer not in library:
            raise EcoError(f"buffer {arguments.buffer} is not in the Liberty files")
        if arguments.spare_masters is not None and arguments.buffer not in arguments.spare_masters:
            raise EcoError(f"buffer {arguments.buffer} is not a spare master")
    if arguments.buffer_base:
        if arrivals is None:
            raise EcoError("--buffer-base needs --arrivals")
        buffered = buffer_base_nets(mapper, rewires, new_registers, library, arguments, base_arrival,
                                    register_arrival)
        log(f"{buffered} base nets buffered from the patch loads")
    if arguments.split_fanout:
        splits = split_fanout(mapper, rewires, new_registers, library, arguments, base_arrival, register_arrival)
        log(f"{splits} late nets of {arguments.split_fanout} or more loads split with a {arguments.split_with}")
    timing = PatchTiming(mapper.cells, rewires, new_registers, library, base_arrival, register_arrival, arguments)
    criticality = {net: round(timing.criticality(net), 1) for net in set(timing.loads) | set(timing.driver)}
    ends = [rewire["new_net"] for rewire in rewires] + [register["pins"]["D"] for register in new_registers]
    log(f"estimated latest patch arrival {max(timing.arrival(net) for net in ends):.1f} ps "
        f"(cell {arguments.cell_delay:.0f} ps plus {arguments.load_delay:.0f} ps a load)")

    # Collect the patch
    patch = {
        "base": os.path.abspath(arguments.base),
        "patched": os.path.abspath(arguments.patched),
        "seed": arguments.seed,
        "vectors": arguments.vectors,
        "min_share": arguments.min_share,
        "prefix": arguments.prefix,
        "cells": mapper.cells,
        "nets": [{"name": name, "origin": origin} for name, origin in mapper.nets.items()],
        "reused": [],
        "rewires": rewires,
        "new_registers": new_registers,
        "criticality": criticality,
    }
    for register in new_registers:
        patch["nets"].append({"name": register["pins"][flop_cell.outputs[0]],
                              "origin": f"output of new register {register['register']}"})
    new_nets = {net["name"] for net in patch["nets"]}
    loads = collections.defaultdict(list)
    for item in mapper.cells + new_registers:
        for pin, net in item["pins"].items():
            if net not in new_nets:
                loads[net].append(f"{item['name'] if 'name' in item else item['instance']}/{pin}")
    for item in rewires:
        if item["new_net"] not in new_nets:
            loads[item["new_net"]].append(f"{item['instance']}/{item['pin']}")
    patch["reused"] = []
    for net in sorted(loads):
        item = {"net": net, "loads": loads[net]}
        if arrivals and net in arrivals:
            item["arrival"], item["slack"] = arrivals[net].arrival, arrivals[net].slack
            item["added_delay"] = round(mapper.delay(net, 0), 1)
        if net in mapper.forced:
            item["forced"] = True
        patch["reused"].append(item)
    patch["reuse_before"] = None if arguments.reuse_before == float("inf") else arguments.reuse_before
    patch["slack_floor"] = None if slack_floor == float("-inf") else slack_floor
    patch["rebuilt"] = sorted(mapper.rebuilt)
    if spare_masters is not None:
        foreign = sorted({cell["master"] for cell in mapper.cells} - set(spare_masters))
        if foreign:
            raise EcoError(f"patch cell master {foreign[0]} is not a spare master")
    counts = collections.Counter(cell["kind"] for cell in mapper.cells)
    counts["flop"] = len(new_registers)
    unknown = sorted(set(counts) - set(KIND_ORDER))
    if unknown:
        raise EcoError(f"patch holds cell kind {unknown[0]}, which is not a spare type")
    patch["counts"] = {kind: counts.get(kind, 0) for kind in KIND_ORDER}

    # Apply the patch to the base and compare it with the patched netlist on fresh words
    check_words = Words(arguments.seed + 1, arguments.vectors, arguments.zero)
    merged = Circuit(merged_netlist(base_netlist, patch, base, library, arguments.flop), library, "changed")
    merged_value = simulate(merged, check_words, merged.order())
    check_value = simulate(patched, check_words, patched_order)
    mismatched = compare(endpoints(patched, check_value, words.mask),
                         without_spares(endpoints(merged, merged_value, words.mask), spare_registers), "check")
    if mismatched:
        raise EcoError(f"the changed base differs from the patched netlist at {mismatched[0]} "
                       f"({len(mismatched)} endpoints)")
    log(f"check: the changed base equals the patched netlist at every endpoint on seed {arguments.seed + 1}")

    # Put the patch on the free spares of the base layout
    if arguments.def_file:
        place_timing = PlaceTiming(arguments, arrivals, register_arrival)
        spare_changes(arguments, base_netlist, base, patched, patch, library, check_words, check_value,
                      spare_registers, place_timing)

    # Write the patch and the count
    os.makedirs(arguments.out, exist_ok=True)
    with open(os.path.join(arguments.out, "patch.json"), "w") as handle:
        json.dump(patch, handle, indent=1)
        handle.write("\n")
    lines = [f"# changed registers {len(changed)}, new registers {len(new_registers)}, "
             f"reused base nets {len(patch['reused'])}",
             "# kind count"]
    lines += [f"{kind} {patch['counts'][kind]}" for kind in KIND_ORDER]
    lines.append(f"total {sum(patch['counts'].values())}")
    if "spare_counts" in patch:
        lines += ["# spare master taken free"]
        lines += [f"{master} {counts['taken']} {counts['free']}" for master, counts in patch["spare_counts"].items()]
    with open(os.path.join(arguments.out, "counts.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # Write the count by master, in the spare group's order
    by_master = collections.Counter(cell["master"] for cell in mapper.cells)
    by_master[arguments.flop] += len(new_registers)
    order = arguments.spare_masters or sorted(by_master)
    with open(os.path.join(arguments.out, "masters.txt"), "w") as handle:
        handle.write("".join(f"{master} {by_master[master]}\n" for master in order if by_master[master]))
    for register in changed:
        log(f"changed: {register}")
    if arrivals:
        latest = max((item for item in patch["reused"] if "arrival" in item), key=lambda item: item["arrival"])
        log(f"{len(mapper.rebuilt)} base functions rebuilt as too late or too tight, "
            f"{len(mapper.forced)} register, port or macro nets reused all the same; "
            f"latest reused net {latest['net']} at {latest['arrival']:.1f} ps")
        for net, timing in sorted(mapper.forced.items()):
            log(f"reused all the same: {net} arrives at {timing.arrival:.1f} ps with a slack of "
                f"{timing.slack:.1f} ps")
    for line in lines:
        log(line)
    log(f"patch in {os.path.join(arguments.out, 'patch.json')}")


if __name__ == "__main__":
    try:
        main()
    except EcoError as error:
        print(f"eco_map: error: {error}", file=sys.stderr)
        sys.exit(1)
