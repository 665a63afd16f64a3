#!/usr/bin/env python3
"""Supply feed points on the M9 straps, for sign-off's IR drop check."""

import argparse
import collections
import math
import re
import sys

NETS = ("VDD", "VSS")
LAYER = "M9"


def read_straps(path):
    """{net: [(x0, y0, x1, y1) in um]} for the M9 stripes of each supply net, and the die box in um."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        sys.exit(f"bumps: FAIL cannot read {path}: {error}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not (units and die and section):
        sys.exit(f"bumps: FAIL {path} has no units, die area or special nets")
    scale = float(units.group(1))
    box = [int(value) / scale for value in die.groups()]

    straps = collections.defaultdict(list)
    net = None
    for line in section.group(1).splitlines():
        start = re.match(r"^\s*- (\S+)", line)
        if start:
            net = start.group(1)
        wire = re.search(rf"(?:ROUTED|NEW) {LAYER} (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)", line)
        if net in NETS and wire:
            width, x0, y0, x1, y1 = wire.groups()
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            half = int(width) / 2
            x0, y0, x1, y1 = (int(value) for value in (x0, y0, x1, y1))
            if x0 == x1:
                rectangle = (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
            else:
                rectangle = (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
            straps[net].append(tuple(value / scale for value in rectangle))
    return straps, box


def feed_points(straps, centres, pad):
    """Points on the net's straps under a square pad at each bump, the bump moved across onto the nearest strap."""
    points, misses, moved = [], [], 0.0
    for bx, by in centres:
        upright = [(abs((x0 + x1) / 2 - bx), (x0 + x1) / 2) for x0, y0, x1, y1 in straps if x1 - x0 < y1 - y0 and y0 <= by <= y1]
        lying = [(abs((y0 + y1) / 2 - by), (y0 + y1) / 2) for x0, y0, x1, y1 in straps if x1 - x0 >= y1 - y0 and x0 <= bx <= x1]
        if upright and (not lying or min(upright)[0] <= min(lying)[0]):
            distance, bx = min(upright)
        elif lying:
            distance, by = min(lying)
        else:
            misses.append((bx, by))
            continue
        moved = max(moved, distance)
        for x0, y0, x1, y1 in straps:
            if x1 - x0 < y1 - y0 and abs((x0 + x1) / 2 - bx) <= pad / 2:
                points += [((x0 + x1) / 2, y) for y in (by - pad / 2, by, by + pad / 2) if y0 <= y <= y1]
            elif x1 - x0 >= y1 - y0 and abs((y0 + y1) / 2 - by) <= pad / 2:
                points += [(x, (y0 + y1) / 2) for x in (bx - pad / 2, bx, bx + pad / 2) if x0 <= x <= x1]
    return points, misses, moved


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("output")
    parser.add_argument("--pitch", type=float, default=50.0, help="bump pitch of each rail in um")
    parser.add_argument("--pad", type=float, default=16.0, help="bump pad width in um")
    arguments = parser.parse_args()

    straps, (left, bottom, right, top) = read_straps(arguments.def_file)
    pitch = arguments.pitch
    print(f"bumps: die {right - left:.1f} x {top - bottom:.1f} um, {pitch:g} um pitch, {arguments.pad:g} um pads")

    # Lay the bumps on a lattice of half the pitch, centred on the die with each pad inside it: VDD takes the even
    # columns of the even rows and VSS the odd columns of the odd rows, so that each rail's bumps stand one pitch apart.
    failed = False
    sources = {}
    step = pitch / 2
    columns = max(1, math.floor((right - left - arguments.pad) / step) + 1)
    rows = max(1, math.floor((top - bottom - arguments.pad) / step) + 1)
    x0 = left + (right - left - (columns - 1) * step) / 2
    y0 = bottom + (top - bottom - (rows - 1) * step) / 2
    for shift, net in enumerate(NETS):
        if not straps[net]:
            print(f"bumps: FAIL {net} has no {LAYER} straps")
            failed = True
            continue
        centres = [(x0 + column * step, y0 + row * step)
                   for column in range(shift, columns, 2) for row in range(shift, rows, 2)]
        points, misses, moved = feed_points(straps[net], centres, arguments.pad)
        print(f"bumps: {net} {len(straps[net])} straps, {len(centres)} bumps moved up to {moved:.1f} um onto them, "
              f"{len(points)} feed points")
        for bx, by in misses:
            print(f"bumps: FAIL {net} bump at ({bx:.1f}, {by:.1f}) um lies over no {net} strap")
            failed = True
        sources[net] = points
    if failed:
        sys.exit(1)

    # Write the sign-off power table
    with open(arguments.output, "w") as handle:
        handle.write(f"# Generated by flow/checks/bumps.py from {arguments.def_file}; do not edit.\n")
        handle.write(f"# {LAYER} feed points under {arguments.pad:g} um bumps, {pitch:g} um apart on each rail\n")
        handle.write("[power]\n")
        for net in NETS:
            rows = ",\n    ".join(f'["{LAYER}", {x:.3f}, {y:.3f}]' for x, y in sources[net])
            handle.write(f"sources.{net} = [\n    {rows},\n]\n")
    print(f"bumps: pass, wrote {arguments.output}")


if __name__ == "__main__":
    main()
