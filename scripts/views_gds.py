#!/usr/bin/env python3
"""Read a hand-off GDS back: its one top cell, outline and pin labels against the abstract LEF."""

import argparse
import re
import sys

import klayout.db as db


def read_abstract(path):
    """Return the macro's name, size in um and signal pin names."""
    text = open(path).read()
    macro = re.search(r"^MACRO\s+(\S+)", text, re.M)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M)
    if not macro or not size:
        sys.exit(f"{path}: no MACRO or SIZE")
    pins = set()
    for name, body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        if not re.search(r"USE\s+(POWER|GROUND)", body):
            pins.add(name)
    return macro.group(1), (float(size.group(1)), float(size.group(2))), pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("lef")
    args = parser.parse_args()
    name, (width, height), pins = read_abstract(args.lef)

    layout = db.Layout()
    layout.read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    faults = []
    if tops != [name]:
        faults.append(f"top cells {tops}, the abstract's macro is {name}")
    top = layout.cell(name)
    labels = set()
    box = None
    if top is not None:
        box = top.dbbox()
        for index in layout.layer_indexes():
            for shape in top.shapes(index).each(db.Shapes.STexts):
                labels.add(shape.text_string)
        if abs(box.left) > 0.001 or abs(box.bottom) > 0.001 or abs(box.right - width) > 0.001 \
                or abs(box.top - height) > 0.001:
            faults.append(f"outline {box} against the abstract's {width} x {height} um")
        unlabelled = sorted(pins - labels)
        if unlabelled:
            faults.append(f"{len(unlabelled)} pins of the abstract have no label, the first {unlabelled[0]}")
        if top.child_instances() == 0:
            faults.append("the top cell places no cell")

    for fault in faults:
        print(f"views fault: GDS {fault}")
    if faults:
        return 1
    print(f"views: GDS {name} {box.width():.3f} x {box.height():.3f} um, {top.child_instances()} instances, "
          f"all {len(pins)} signal pins labelled")
    return 0


if __name__ == "__main__":
    sys.exit(main())
