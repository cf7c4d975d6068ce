#!/usr/bin/env python3
"""Routed signal wire length by layer of one or more DEFs, as a CSV table.

Reads the NETS section (supplies in SPECIALNETS are left out) and adds up, for each routed path,
the distance between its consecutive points on the path's layer. Patches (RECT) and vias add no
length. Each DEF is one column, named by --name or by its path. Exits 1 when a file has no NETS
section or no routed wire.
"""

import argparse
import re
import sys
from collections import defaultdict

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
PATH_START = re.compile(r"(?:\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)|NEW)\s+(\S+)\s*(.*)")


def path_length(points_text):
    """Length in database units of one path's points, '*' repeating the previous coordinate."""
    length = 0
    previous = None
    for x_text, y_text in POINT.findall(points_text.split("RECT")[0]):
        x = previous[0] if x_text == "*" else int(x_text)
        y = previous[1] if y_text == "*" else int(y_text)
        if previous is not None:
            length += abs(x - previous[0]) + abs(y - previous[1])
        previous = (x, y)
    return length


def wire_by_layer(path):
    units = None
    lengths = defaultdict(int)
    in_nets = False
    found_nets = False
    statement = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not in_nets:
                if words[:2] == ["UNITS", "DISTANCE"]:
                    units = int(words[3])
                elif words[:1] == ["NETS"]:
                    in_nets = found_nets = True
                continue
            if words[:2] == ["END", "NETS"]:
                break
            statement.append(line.strip())
            if line.rstrip().endswith(";"):
                text = " ".join(statement)
                statement = []
                for part in re.split(r"(?=\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)\b)|(?=\bNEW\b)", text):
                    match = PATH_START.match(part.strip())
                    if match:
                        lengths[match.group(1)] += path_length(match.group(2))
    if not found_nets:
        raise SystemExit(f"{path}: no NETS section")
    if units is None:
        raise SystemExit(f"{path}: no UNITS DISTANCE line")
    if not lengths:
        raise SystemExit(f"{path}: no routed wire in NETS")
    return {layer: value / units for layer, value in lengths.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("defs", nargs="+")
    parser.add_argument("--name", action="append", default=[], help="column name, once for each DEF")
    args = parser.parse_args()
    names = args.name or args.defs
    if len(names) != len(args.defs):
        parser.error("give --name once for each DEF, or not at all")
    tables = [wire_by_layer(path) for path in args.defs]
    layers = sorted({layer for table in tables for layer in table},
                    key=lambda name: (re.sub(r"\d", "", name), int(re.sub(r"\D", "", name) or 0)))
    print("layer," + ",".join(names))
    for layer in layers:
        print(layer + "," + ",".join(f"{table.get(layer, 0.0):.0f}" for table in tables))
    print("total," + ",".join(f"{sum(table.values()):.0f}" for table in tables))
    return 0


if __name__ == "__main__":
    sys.exit(main())
