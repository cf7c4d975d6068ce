#!/usr/bin/env python3
"""A mode's constraints as one file, each file that it sources from its own folder written in place."""

import argparse
import re
import sys
from pathlib import Path

SOURCE = re.compile(r"^\s*source\s+\[file join \$constraints_dir (\S+)\]\s*$")


def flatten(path, depth=0):
    if depth > 8:
        sys.exit(f"{path}: sources nest too deep")
    lines = []
    for line in path.read_text().splitlines():
        match = SOURCE.match(line)
        if match:
            piece = path.parent / match.group(1)
            if not piece.is_file():
                sys.exit(f"{path}: sources {piece}, which is missing")
            lines.append(f"# from {piece.name}")
            lines.extend(flatten(piece, depth + 1))
        else:
            lines.append(line)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sdc", type=Path)
    parser.add_argument("output", type=Path)
    parser.add_argument("--header", required=True)
    args = parser.parse_args()
    lines = flatten(args.sdc)
    if not any(line.startswith("create_clock") for line in lines):
        sys.exit(f"{args.sdc}: no clock in the flattened constraints")
    args.output.write_text("\n".join([f"# {args.header}"] + lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
