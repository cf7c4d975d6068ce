#!/usr/bin/env python3
"""Copy a SPEF without the parasitics of the named nets, whose pins a patch has changed."""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--nets", required=True, help="file with one net name a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    wanted = {line.strip() for line in open(args.nets) if line.strip()}
    names = {}
    dropped = 0
    keep = True
    in_map = False
    with open(args.spef) as source, open(args.out, "w") as out:
        for line in source:
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line[1:2].isdigit():
                in_map = False
            if in_map and line[1:2].isdigit():
                index, name = line.split(None, 1)
                names[index] = name.strip().replace("\\", "")
            if line.startswith("*D_NET"):
                token = line.split()[1]
                name = names.get(token, token).replace("\\", "")
                keep = name not in wanted
                if not keep:
                    dropped += 1
            if keep:
                out.write(line)
            if line.startswith("*END"):
                keep = True
    print(f"spef_without: {dropped} of {len(wanted)} nets dropped")
    return 0


if __name__ == "__main__":
    sys.exit(main())
