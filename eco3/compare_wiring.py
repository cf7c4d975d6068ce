#!/usr/bin/env python3
"""Compares the signal wiring of two DEFs net by net and layer by layer.

Prints the nets whose wiring differs, with the layers on which it differs, and each layer's count
of changed nets. A layer that differs is a mask that the change costs. Special nets (supplies) are
compared as a whole. Exits 1 when a layer outside --free differs, or when a file has no NETS
section.
"""

import argparse
import re
import sys
from collections import defaultdict


def segment_length(points):
    """Length of a routed path from its points, '*' repeating the previous coordinate."""
    coordinates = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", points)
    length = 0
    previous = None
    for x, y in coordinates:
        x = previous[0] if x == "*" else int(x)
        y = previous[1] if y == "*" else int(y)
        if previous is not None:
            length += abs(x - previous[0]) + abs(y - previous[1])
        previous = (x, y)
    return length


def read_wiring(path, section):
    text = open(path).read()
    start = text.find(f"\n{section} ")
    end = text.find(f"\nEND {section}")
    if start < 0 or end < 0:
        print(f"compare_wiring: {path} has no {section} section", file=sys.stderr)
        sys.exit(1)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    nets = {}
    for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", text[start:end], re.M | re.S):
        name, body = match.groups()
        shapes = defaultdict(set)
        for statement in re.split(r"\+ ROUTED|\+ FIXED|\+ COVER|\bNEW\b", body)[1:]:
            statement = statement.split("+ USE")[0].split("+ SOURCE")[0].strip()
            words = statement.split()
            if not words:
                continue
            layer = words[0]
            vias = re.findall(r"\b(VIA\w+)", statement)
            points = re.sub(r"\bVIA\w+", "", statement[len(layer):]).strip()
            if vias:
                for via in vias:
                    shapes[via[:5]].add((via, points))
            if re.search(r"\)\s*\(", statement) or "RECT" in statement:
                shapes[layer].add(points)
                shapes["length"].add((len(shapes["length"]), segment_length(points) / int(units.group(1))))
        nets[name] = shapes
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--free", default="M2,M3,M4,M5,VIA12,VIA23,VIA34,VIA45",
                        help="layers whose wiring may change")
    parser.add_argument("--list", help="file for the changed nets, one a line with their layers")
    args = parser.parse_args()
    free = set(args.free.split(","))

    changed_layers = defaultdict(int)
    changed_nets = []
    for section in ("NETS", "SPECIALNETS"):
        start = read_wiring(args.start, section)
        final = read_wiring(args.final, section)
        for name in sorted(set(start) | set(final)):
            a = start.get(name, {})
            b = final.get(name, {})
            layers = sorted(layer for layer in set(a) | set(b)
                            if layer != "length" and a.get(layer, set()) != b.get(layer, set()))
            if layers:
                lengths = [sum(length for _, length in net.get("length", ())) for net in (a, b)]
                changed_nets.append((section, name, layers, lengths))
                for layer in layers:
                    changed_layers[layer] += 1

    if args.list:
        with open(args.list, "w") as out:
            for section, name, layers, lengths in changed_nets:
                out.write(f"{name} {section} {lengths[0]:.1f} {lengths[1]:.1f} {' '.join(layers)}\n")
    print(f"nets with changed wiring: {len(changed_nets)}")
    for section, name, layers, lengths in changed_nets[:40]:
        print(f"  {name} ({section}): {' '.join(layers)}, wire {lengths[0]:.1f} -> {lengths[1]:.1f} um")
    held = sorted(layer for layer in changed_layers if layer not in free)
    print("masks changed: " + (", ".join(f"{layer} ({changed_layers[layer]} nets)" for layer in sorted(changed_layers)) or "none"))
    if held:
        print(f"FAIL: wiring changed on held layers {', '.join(held)}")
        return 1
    print("held layers unchanged")
    return 0


if __name__ == "__main__":
    sys.exit(main())
