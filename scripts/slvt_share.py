#!/usr/bin/env python3
"""SLVT share of the standard cells in a DEF or a Verilog netlist, against the leakage limit."""

import argparse
import gzip
import re
import sys
from collections import Counter

# ASAP7 cells end in their threshold flavour: _R (RVT), _L (LVT), _SL (SLVT)
CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL)$")
# Taps, fillers and decaps carry no logic and are left out of the count
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
DEF_COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
VERILOG_INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\(")
VERILOG_KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule", "supply0", "supply1"}


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def masters_from_def(lines):
    inside = False
    for line in lines:
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            return
        if inside:
            match = DEF_COMPONENT.match(line)
            if match:
                yield match.group(2)
    raise ValueError("no END COMPONENTS")


def masters_from_verilog(lines):
    for line in lines:
        match = VERILOG_INSTANCE.match(line)
        if match and match.group(1) not in VERILOG_KEYWORDS:
            yield match.group(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="DEF or Verilog netlist (.gz allowed)")
    parser.add_argument("--limit-pct", type=float, default=32.0)
    args = parser.parse_args()

    is_def = re.search(r"\.def(\.gz)?$", args.design) is not None
    counts = Counter()
    physical = 0
    others = Counter()
    try:
        with open_text(args.design) as design:
            masters = masters_from_def(design) if is_def else masters_from_verilog(design)
            for master in masters:
                if PHYSICAL.match(master):
                    physical += 1
                    continue
                match = CELL.match(master)
                if match:
                    counts[match.group(1)] += 1
                else:
                    others[master] += 1
    except (OSError, ValueError, UnicodeDecodeError) as error:
        print(f"slvt_share: cannot read {args.design}: {error}")
        return 1

    cells = sum(counts.values())
    if cells == 0:
        print(f"slvt_share: no standard cells found in {args.design}")
        return 1
    share = 100.0 * counts["SL"] / cells
    verdict = "met" if share <= args.limit_pct else "MISSED"
    print(f"standard cells {cells}: RVT {counts['R']}, LVT {counts['L']}, SLVT {counts['SL']}; "
          f"taps, fillers and decaps left out: {physical}; other instances: {sum(others.values())} "
          f"({', '.join(sorted(others)) or 'none'})")
    print(f"SLVT share {share:.2f}%, limit {args.limit_pct:.0f}% {verdict}")
    return 0 if share <= args.limit_pct else 1


if __name__ == "__main__":
    sys.exit(main())
