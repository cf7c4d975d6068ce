#!/usr/bin/env python3
"""Static IR feed points: each rail's bumps over the block, as points on the M9 straps under each pad."""

import argparse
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


def bump_centres(die, origin, pitch):
    """Centres of one rail's array that fall on the die."""
    x0, y0, x1, y1 = die
    first_x = origin[0] - pitch * int((origin[0] - x0) // pitch)
    first_y = origin[1] - pitch * int((origin[1] - y0) // pitch)
    centres = []
    y = first_y
    while y <= y1:
        x = first_x
        while x <= x1:
            centres.append((x, y))
            x += pitch
        y += pitch
    return centres


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--output", required=True, help="TOML file with the [power] sources")
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--pitch", type=float, default=50.0, help="bump pitch of each rail, um")
    parser.add_argument("--pad", type=float, default=16.0, help="pad side, um")
    parser.add_argument("--points", type=int, default=3, help="points along each strap under a pad")
    parser.add_argument("--shift", type=float, nargs=2, default=(0.0, 0.0), metavar=("DX", "DY"),
                        help="moves both arrays from their place at the block's centre, um")
    args = parser.parse_args()

    rails = ("VDD", "VSS")
    try:
        die, straps = read_def(args.def_file, args.layer, rails)
    except (OSError, ValueError) as error:
        print(f"ir_sources: cannot read {args.def_file}: {error}")
        return 1

    # The two arrays interleave, VSS half a pitch off VDD in both axes, and the block's centre
    # lies midway between a VDD and a VSS bump, so both rails get the same number of pads.
    centre = ((die[0] + die[2]) / 2, (die[1] + die[3]) / 2)
    quarter = args.pitch / 4
    dx, dy = args.shift
    origins = {
        "VDD": (centre[0] - quarter + dx, centre[1] - quarter + dy),
        "VSS": (centre[0] + quarter + dx, centre[1] + quarter + dy),
    }

    half = args.pad / 2
    sources = {}
    failures = []
    for rail in rails:
        if not straps[rail]:
            failures.append(f"{rail} has no straps on {args.layer}")
            continue
        sources[rail] = []
        pads = bump_centres(die, origins[rail], args.pitch)
        for x, y in pads:
            pad = (x - half, y - half, x + half, y + half)
            found = 0
            for left, bottom, right, top in straps[rail]:
                low_x, high_x = max(left, pad[0]), min(right, pad[2])
                low_y, high_y = max(bottom, pad[1]), min(top, pad[3])
                if low_x > high_x or low_y > high_y:
                    continue
                found += 1
                vertical = (top - bottom) >= (right - left)
                for step in range(args.points):
                    share = (step + 0.5) / args.points
                    if vertical:
                        point = ((left + right) / 2, low_y + share * (high_y - low_y))
                    else:
                        point = (low_x + share * (high_x - low_x), (bottom + top) / 2)
                    sources[rail].append(point)
            if found == 0:
                failures.append(f"{rail} pad at ({x:.1f}, {y:.1f}) lies over no {rail} strap")
        print(f"{rail}: {len(pads)} pads over the block, {len(sources[rail])} points on {args.layer}")

    if failures:
        for failure in failures:
            print(f"ir_sources: {failure}")
        return 1

    with open(args.output, "w") as output:
        output.write(f"# Generated by scripts/ir_sources.py from {args.def_file}; rerun it rather than edit.\n"
                     f"# The chip's bump map is assumed, as the integration notes state: each rail's bumps on a\n"
                     f"# {args.pitch:g} um array with {args.pad:g} um pads over the block, VSS {args.pitch / 2:g} um off VDD in x and\n"
                     f"# in y. Each pad feeds {args.points} points on every {args.layer} strap of its rail under it.\n")
        if args.shift != (0.0, 0.0):
            output.write(f"# Both arrays are moved by {dx:g} um in x and {dy:g} um in y from their place at the block's centre.\n")
        output.write("[power]\n")
        for rail in rails:
            points = ",\n".join(f'  ["{args.layer}", {x:.3f}, {y:.3f}]' for x, y in sources[rail])
            output.write(f"sources.{rail} = [\n{points},\n]\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
