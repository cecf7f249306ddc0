#!/usr/bin/env python3
"""Placed layouts that break one floorplan rule"""

import argparse
import os
import re
import sys

M5_TRACK = 48
M7_PITCH = 64
M7_OFFSET = 16
PIN_SIZES = {"M4": (250, 12), "M5": (12, 250), "M6": (250, 16), "M7": (16, 250)}
STRAP = re.compile(r"M5 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)")


def pin_span(text, pin):
    """Return where the PINS entry of one pin starts and ends."""
    start = text.index(f"\n    - {pin} + NET ")
    return start, text.index(";", start)


def pin_geometry(text, pin):
    """Return the layer, half sizes and placement point of one pin."""
    start, end = pin_span(text, pin)
    body = text[start:end]
    layer = re.search(r"\+ LAYER (\w+) ", body)
    point = re.search(r"\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \)", body)
    if not layer or not point:
        raise ValueError(f"cannot parse the geometry of pin {pin}")
    return layer[1], int(point[2]), int(point[3])


def set_pin(text, pin, layer, x, y):
    """Give one pin a new layer, with that layer's pin size, and a new placement point."""
    start, end = pin_span(text, pin)
    width, height = PIN_SIZES[layer]
    body, layers = re.subn(r"\+ LAYER \w+ \( -?\d+ -?\d+ \) \( -?\d+ -?\d+ \)",
                           f"+ LAYER {layer} ( -{width} -{height} ) ( {width} {height} )", text[start:end])
    body, points = re.subn(r"\+ (FIXED|PLACED) \( -?\d+ -?\d+ \)", lambda match: f"+ {match[1]} ( {x} {y} )", body)
    if layers != 1 or points != 1:
        raise ValueError(f"pin {pin} has {layers} shapes and {points} placement points")
    return text[:start] + body + text[end:]


def move_pin(text, pin, dx, dy):
    """Move the placement point of one pin."""
    layer, x, y = pin_geometry(text, pin)
    return set_pin(text, pin, layer, x + dx, y + dy)


def m5_straps(text):
    """Return the net, width, position, span and file offset of every M5 strap."""
    start = text.index("\nSPECIALNETS ")
    end = text.index("\nEND SPECIALNETS", start)
    straps = []
    net = None
    for found in re.finditer(r"(?m)^    - (\S+) |" + STRAP.pattern, text[start:end]):
        if found[1]:
            net = found[1]
        else:
            straps.append((net, int(found[2]), int(found[3]), int(found[4]), int(found[6]), start + found.start()))
    if not straps:
        raise ValueError("the layout has no M5 straps")
    return straps


def nearest_strap(text, x, net=None):
    """Return the M5 strap, of one net if given, that reaches the south rows nearest to x."""
    low = [strap for strap in m5_straps(text) if strap[3] < 1000 and net in (None, strap[0])]
    return min(low, key=lambda strap: abs(strap[2] - x))


def swap_pins(text, first, second):
    """Swap the layers and placement points of two pins."""
    one = pin_geometry(text, first)
    other = pin_geometry(text, second)
    text = set_pin(text, first, *other)
    return set_pin(text, second, *one)


def move_onto_other_layer(text, pin):
    """Move an M5 pin onto M7, at the nearest M7 track."""
    layer, x, y = pin_geometry(text, pin)
    if layer != "M5":
        raise ValueError(f"pin {pin} is on {layer}, not M5")
    track = M7_OFFSET + round((x - M7_OFFSET) / M7_PITCH) * M7_PITCH
    return set_pin(text, pin, "M7", track, y), track - x


def move_towards_strap(text, pin, tracks):
    """Move an M5 pin by whole M5 tracks towards the nearest M5 strap."""
    layer, x, y = pin_geometry(text, pin)
    if layer != "M5":
        raise ValueError(f"pin {pin} is on {layer}, not M5")
    net, width, strap_x, _, _, _ = nearest_strap(text, x)
    step = tracks * M5_TRACK * (1 if strap_x > x else -1)
    gap = abs(strap_x - (x + step)) - width // 2 - PIN_SIZES["M5"][0]
    return move_pin(text, pin, step, 0), net, strap_x, gap


def cut_strap(text, pin, net, low):
    """Raise the south end of the strap of one net nearest a pin, as if the grid had cut it there."""
    _, x, _ = pin_geometry(text, pin)
    net, width, strap_x, y_min, y_max, offset = nearest_strap(text, x, net)
    old = f"M5 {width} + SHAPE STRIPE ( {strap_x} {y_min} ) ( {strap_x} {y_max} )"
    if not text.startswith(old, offset):
        raise ValueError(f"cannot find the {net} strap at x = {strap_x}")
    new = f"M5 {width} + SHAPE STRIPE ( {strap_x} {low} ) ( {strap_x} {y_max} )"
    return text[:offset] + new + text[offset + len(old):], net, strap_x, y_min


def add_edge_rail(text, net):
    """Add an M2 rail on the south die edge, half of it below the die, as the edge rows had it."""
    start = text.index(f"\n    - {net} ( PIN {net} )")
    routed = text.index("+ ROUTED ", start)
    line_end = text.index("\n", routed)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    x_min, y_min, x_max = int(die[1]), int(die[2]), int(die[3])
    rail = f"\n      NEW M2 18 + SHAPE FOLLOWPIN ( {x_min} {y_min} ) ( {x_max} {y_min} )"
    return text[:line_end] + rail + text[line_end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout")
    parser.add_argument("output")
    parser.add_argument("--mode", choices=["rail", "swap", "layer", "strap", "track", "clock", "cut"], required=True)
    parser.add_argument("--net", default="VSS")
    arguments = parser.parse_args()

    with open(arguments.layout) as handle:
        text = handle.read()

    # Break the copy
    if arguments.mode == "rail":
        text = add_edge_rail(text, arguments.net)
        print(f"break_layout: added an M2 rail of {arguments.net} on the south die edge")
    elif arguments.mode == "swap":
        text = swap_pins(text, "issue_path[3]", "issue_path[4]")
        print("break_layout: swapped issue_path[3] and issue_path[4]")
    elif arguments.mode == "layer":
        text, shift = move_onto_other_layer(text, "s_axi_wdata[5]")
        print(f"break_layout: moved s_axi_wdata[5] from M5 onto M7, {shift / 1000:.3f} um along the edge")
    elif arguments.mode == "strap":
        # Two tracks, because one leaves exactly the 72 nm spacing, which is legal.
        text, net, strap_x, gap = move_towards_strap(text, "scan_en", 2)
        print(f"break_layout: moved scan_en 0.096 um towards the {net} strap at x = {strap_x / 1000:.3f} um, "
              f"{gap / 1000:.3f} um clear")
    elif arguments.mode == "track":
        text = move_pin(text, "instr_ready", 0, 10)
        print("break_layout: moved instr_ready 0.010 um north, off its M4 track")
    elif arguments.mode == "clock":
        text = move_pin(text, "core_clk", -5000, 0)
        print("break_layout: moved core_clk 5 um west")
    else:
        text, net, strap_x, y_min = cut_strap(text, "scan_en", arguments.net, 1000)
        print(f"break_layout: raised the south end of the {net} strap at x = {strap_x / 1000:.3f} um "
              f"from y = {y_min / 1000:.3f} to 1.000 um")

    os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
    with open(arguments.output, "w") as handle:
        handle.write(text)
    print(f"break_layout: wrote {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
