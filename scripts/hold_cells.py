#!/usr/bin/env python3
"""Hold buffers of a placed or routed DEF: their count and area against every logic cell."""

import argparse
import glob
import os
import re
import sys

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILL|DECAP)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
MACRO = re.compile(r"^MACRO\s+(\S+)")
SIZE = re.compile(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)")


def lef_areas(lef_dir):
    areas = {}
    files = glob.glob(os.path.join(lef_dir, "*.lef"))
    if not files:
        raise ValueError(f"no LEF in {lef_dir}")
    for path in files:
        master = None
        with open(path) as lef:
            for line in lef:
                match = MACRO.match(line)
                if match:
                    master = match.group(1)
                    continue
                match = SIZE.match(line)
                if match and master:
                    areas[master] = float(match.group(1)) * float(match.group(2))
                    master = None
    return areas


def components(path):
    inside = False
    with open(path) as design:
        for line in design:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                return
            if inside:
                match = COMPONENT.match(line)
                if match:
                    yield match.group(1), match.group(2)
    raise ValueError(f"{path}: no END COMPONENTS")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="DEF")
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--prefix", default="hold", help="name prefix of the hold repair's buffers")
    args = parser.parse_args()

    try:
        areas = lef_areas(args.lef_dir)
        cells = 0
        cell_area = 0.0
        hold = 0
        hold_area = 0.0
        for name, master in components(args.design):
            if PHYSICAL.match(master):
                continue
            if master not in areas:
                raise ValueError(f"{name}: master {master} has no LEF size")
            if master.startswith("fake"):
                continue
            cells += 1
            cell_area += areas[master]
            if re.match(rf"{re.escape(args.prefix)}\d+$", name):
                hold += 1
                hold_area += areas[master]
    except (OSError, ValueError) as error:
        print(f"hold_cells: {error}", file=sys.stderr)
        return 1
    if cells == 0:
        print("hold_cells: no logic cells in the DEF", file=sys.stderr)
        return 1
    print(f"logic_cells {cells}")
    print(f"logic_area_um2 {cell_area:.1f}")
    print(f"hold_cells {hold}")
    print(f"hold_area_um2 {hold_area:.1f}")
    print(f"hold_cells_pct {100.0 * hold / cells:.2f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
