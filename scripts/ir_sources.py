#!/usr/bin/env python3
"""Static IR feed points: each rail's bumps over the block, as points on the M9 straps under each pad."""

import argparse
import math
import re
import sys

SEGMENT = re.compile(r"(?:\+ (?:ROUTED|FIXED|COVER)|NEW) (\S+) (\d+)(.*)")
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def read_def(path, layer, nets):
    """Die box and the straps of the given nets on one layer, in um."""
    units = None
    die = None
    straps = {net: [] for net in nets}
    net = None
    inside = False
    with open(path) as design:
        for line in design:
            line = line.strip()
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                die = [float(value) for pair in POINT.findall(line) for value in pair]
            elif line.startswith("SPECIALNETS"):
                inside = True
            elif line.startswith("END SPECIALNETS"):
                inside = False
            elif inside and line.startswith("- "):
                net = line.split()[1]
            elif inside and net in straps:
                match = SEGMENT.search(line)
                if not match or match.group(1) != layer:
                    continue
                points = POINT.findall(match.group(3))
                if len(points) != 2:
                    continue
                (x1, y1), (x2, y2) = points
                x2 = x1 if x2 == "*" else x2
                y2 = y1 if y2 == "*" else y2
                straps[net].append((float(match.group(2)), float(x1), float(y1), float(x2), float(y2)))
    if units is None or die is None:
        raise ValueError("no UNITS or DIEAREA")
    scale = 1.0 / units
    die = [value * scale for value in die]
    boxes = {}
    for name, segments in straps.items():
        boxes[name] = []
        for width, x1, y1, x2, y2 in segments:
            half = width * scale / 2
            left, right = sorted((x1 * scale, x2 * scale))
            bottom, top = sorted((y1 * scale, y2 * scale))
            if left == right:
                boxes[name].append((left - half, bottom, right + half, top))
            else:
                boxes[name].append((left, bottom - half, right, top + half))
    return die, boxes


def bump_centres(die, origin, pitch, pad):
    """Centres of one rail's array whose pads reach the die, centres off the die included."""
    x0, y0, x1, y1 = die
    half = pad / 2
    first_x = origin[0] - pitch * math.floor((origin[0] - (x0 - half)) / pitch)
    first_y = origin[1] - pitch * math.floor((origin[1] - (y0 - half)) / pitch)
    centres = []
    y = first_y
    while y - half < y1:
        x = first_x
        while x - half < x1:
            if x + half > x0 and y + half > y0:
                centres.append((x, y))
            x += pitch
        y += pitch
    return centres


def origins(die, pitch, shifts):
    """Each rail's array origin. The two arrays interleave, VSS half a pitch off VDD in both axes,
    and with no shift the die's centre lies midway between a VDD and a VSS bump."""
    centre = ((die[0] + die[2]) / 2, (die[1] + die[3]) / 2)
    quarter = pitch / 4
    return {
        "VDD": (centre[0] - quarter + shifts["VDD"][0], centre[1] - quarter + shifts["VDD"][1]),
        "VSS": (centre[0] + quarter + shifts["VSS"][0], centre[1] + quarter + shifts["VSS"][1]),
    }


def feed_points(die, straps, origin, pitch, pad, points, least=0.0):
    """Points on every strap that a pad of the array overlaps by at least least um in each axis,
    and the pads that feed."""
    half = pad / 2
    sources = []
    feeding = 0
    for x, y in bump_centres(die, origin, pitch, pad):
        box = (x - half, y - half, x + half, y + half)
        found = 0
        for left, bottom, right, top in straps:
            low_x, high_x = max(left, box[0]), min(right, box[2])
            low_y, high_y = max(bottom, box[1]), min(top, box[3])
            if high_x - low_x < max(least, 1e-9) or high_y - low_y < max(least, 1e-9):
                continue
            found += 1
            vertical = (top - bottom) >= (right - left)
            for step in range(points):
                share = (step + 0.5) / points
                if vertical:
                    sources.append(((left + right) / 2, low_y + share * (high_y - low_y)))
                else:
                    sources.append((low_x + share * (high_x - low_x), (bottom + top) / 2))
        if found:
            feeding += 1
    return sources, feeding


def along_straps(straps, spacing):
    """Points along the middle of every strap, for a feed that takes the layers above out."""
    points = []
    for left, bottom, right, top in straps:
        vertical = (top - bottom) >= (right - left)
        length = (top - bottom) if vertical else (right - left)
        count = max(1, int(length // spacing))
        for step in range(count):
            share = (step + 0.5) / count
            if vertical:
                points.append(((left + right) / 2, bottom + share * length))
            else:
                points.append((left + share * length, (bottom + top) / 2))
    return points


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--output", required=True, help="TOML file with the [power] sources")
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--pitch", type=float, default=50.0, help="bump pitch of each rail, um")
    parser.add_argument("--pad", type=float, default=16.0, help="pad side, um")
    parser.add_argument("--points", type=int, default=3, help="points along each strap under a pad")
    parser.add_argument("--least-overlap", type=float, default=0.11,
                        help="overlap in each axis below which a pad does not reach a strap, um: two top-via cuts")
    parser.add_argument("--shift", type=float, nargs=2, default=None, metavar=("DX", "DY"),
                        help="moves both arrays from their place at the die's centre, um")
    parser.add_argument("--vdd-shift", type=float, nargs=2, default=None, metavar=("DX", "DY"),
                        help="moves the VDD array alone")
    parser.add_argument("--ideal", metavar="LAYER",
                        help="feeds every strap of each rail on LAYER every --spacing um instead of the bumps, "
                             "to find the share of the drop that lies below that layer")
    parser.add_argument("--spacing", type=float, default=1.0)
    parser.add_argument("--vss-shift", type=float, nargs=2, default=None, metavar=("DX", "DY"),
                        help="moves the VSS array alone")
    args = parser.parse_args()

    rails = ("VDD", "VSS")
    both = tuple(args.shift) if args.shift else (0.0, 0.0)
    shifts = {
        "VDD": tuple(args.vdd_shift) if args.vdd_shift else both,
        "VSS": tuple(args.vss_shift) if args.vss_shift else both,
    }
    layer = args.ideal or args.layer
    try:
        die, straps = read_def(args.def_file, layer, rails)
    except (OSError, ValueError) as error:
        print(f"ir_sources: cannot read {args.def_file}: {error}")
        return 1

    sources = {}
    failures = []
    for rail, origin in origins(die, args.pitch, shifts).items():
        if not straps[rail]:
            failures.append(f"{rail} has no straps on {layer}")
            continue
        if args.ideal:
            sources[rail], feeding = along_straps(straps[rail], args.spacing), 0
        else:
            sources[rail], feeding = feed_points(die, straps[rail], origin, args.pitch, args.pad, args.points,
                                                 args.least_overlap)
        if not sources[rail]:
            failures.append(f"no {rail} pad overlaps a {rail} strap")
        print(f"{rail}: shift {shifts[rail][0]:g} {shifts[rail][1]:g} um, {feeding} pads on its straps, "
              f"{len(sources[rail])} points on {layer}")

    if failures:
        for failure in failures:
            print(f"ir_sources: {failure}")
        return 1

    with open(args.output, "w") as output:
        output.write(f"# Generated by scripts/ir_sources.py from {args.def_file}; rerun it rather than edit.\n")
        if args.ideal:
            output.write(f"# Not the bumps: every {layer} strap is fed every {args.spacing:g} um, so the drop is what lies below {layer}.\n")
        else:
            output.write(f"# The chip's bump map is assumed, as the integration notes state: each rail's bumps on a\n"
                         f"# {args.pitch:g} um array with {args.pad:g} um pads, VSS {args.pitch / 2:g} um off VDD in x and in y.\n"
                         f"# A pad feeds {args.points} points on every {layer} strap of its rail that it overlaps by\n"
                         f"# {args.least_overlap:g} um or more in each axis, also where its centre lies off the die.\n")
            for rail in rails:
                if shifts[rail] != (0.0, 0.0):
                    output.write(f"# The {rail} array is moved by {shifts[rail][0]:g} um in x and {shifts[rail][1]:g} um in y "
                                 f"from its place at the die's centre.\n")
        output.write("[power]\n")
        for rail in rails:
            points = ",\n".join(f'  ["{layer}", {x:.3f}, {y:.3f}]' for x, y in sources[rail])
            output.write(f"sources.{rail} = [\n{points},\n]\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
