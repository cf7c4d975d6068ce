#!/usr/bin/env python3
"""Counts the instances that the floorplan revision added, resized or moved against the base."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "scripts"))
from layout_def import read_def  # noqa: E402

# fill, decaps and taps are laid anew around every change and are not counted
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def instances(path):
    design = read_def(path)
    return {name: (c.master, c.x, c.y, c.orient) for name, c in design.components.items()
            if not PHYSICAL.match(c.master)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="the base's final DEF")
    parser.add_argument("--revision", required=True, help="the revision's final DEF")
    parser.add_argument("--limit-pct", type=float, required=True)
    args = parser.parse_args()

    for path in (args.base, args.revision):
        if not os.path.exists(path):
            print(f"FAIL missing {path}")
            return 1
    base = instances(args.base)
    revision = instances(args.revision)
    if not base or not revision:
        print(f"FAIL no instances read: {len(base)} in the base, {len(revision)} in the revision")
        return 1

    added = [name for name in revision if name not in base]
    removed = [name for name in base if name not in revision]
    kept = [name for name in revision if name in base]
    resized = [name for name in kept if revision[name][0] != base[name][0]]
    moved = [name for name in kept if revision[name][1:] != base[name][1:]]
    changed = len(added) + len(set(resized) | set(moved))
    share = 100.0 * changed / len(base)
    print(f"base instances {len(base)}, added {len(added)}, removed {len(removed)}, "
          f"resized {len(resized)}, moved {len(moved)}")
    verdict = "pass" if share <= args.limit_pct and not removed else "FAIL"
    print(f"{verdict} changed instances {changed}, {share:.2f}% of the base (limit {args.limit_pct}%), "
          f"{len(removed)} removed")
    return 0 if verdict == "pass" else 1


if __name__ == "__main__":
    sys.exit(main())
