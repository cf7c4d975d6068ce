#!/usr/bin/env python3
"""MTBF of the synchronizers, from the settling tables of the final layouts (flow/settling.tcl)."""

import argparse
import math
import sys

# The kit has no metastability data. The time constant is half the SS fan-out-of-4 inverter delay
# (29.3 ps from the kit's Liberty), doubled for margin; the window is the scan flop's setup and
# hold at SS added together, which bounds it from above.
TAU_PS = 30.0
WINDOW_PS = 40.0
BLOCKS = 96

# Changes per second at each synchronizer's input. req and the acknowledge each rise and fall
# once an access, and back-to-back accesses take at least 6 fabric cycles (15 ns), which is the
# default rate. A reset, counted as one a millisecond, changes its pin twice and core_busy twice.
ACCESSES_PER_S = 1 / 15e-9
RESETS_PER_S = 1e3
KINDS = {
    "u_core_reset": ("core reset", "reset"),
    "u_fabric_reset": ("fabric reset", "reset"),
    "u_regs.u_req_sync": ("req", "access"),
    "u_bridge.u_ack_sync": ("ack", "access"),
    "u_bridge.u_busy_sync": ("core_busy", "reset"),
}
COLUMNS = ["synchronizer", "clock", "period_ps", "stage1", "stage2", "distance_um", "settling_ps",
           "between", "other_loads"]
YEAR_S = 365.25 * 24 * 3600


def read_table(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        sys.exit(f"{path}: {error.strerror}")
    rows = {}
    header = None
    summary = None
    for line in lines:
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "fault:":
            sys.exit(f"{path}: {line}")
        if words[0] == "settling:":
            summary = line
            continue
        if header is None:
            if words != COLUMNS:
                sys.exit(f"{path}: unexpected header {line!r}")
            header = words
            continue
        if len(words) != len(COLUMNS):
            sys.exit(f"{path}: cannot parse {line!r}")
        row = dict(zip(COLUMNS, words))
        try:
            row["period_ps"] = float(row["period_ps"])
            row["settling_ps"] = float(row["settling_ps"])
        except ValueError:
            sys.exit(f"{path}: cannot parse {line!r}")
        rows[row["synchronizer"]] = row
    if header is None or summary is None:
        sys.exit(f"{path}: no table or no summary line")
    if set(rows) != set(KINDS):
        sys.exit(f"{path}: synchronizers {sorted(rows)}, expected {sorted(KINDS)}")
    return rows


def mtbf_s(settling_ps, period_ps, changes, tau_ps, window_ps):
    clock = 1e12 / period_ps
    return math.exp(settling_ps / tau_ps) / (window_ps * 1e-12 * clock * changes)


def years(seconds):
    return f"{seconds / YEAR_S:.3g}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tables", nargs="+", help="settling table of a level's final layout")
    parser.add_argument("--tau-ps", type=float, default=TAU_PS)
    parser.add_argument("--window-ps", type=float, default=WINDOW_PS)
    parser.add_argument("--accesses-per-s", type=float, default=ACCESSES_PER_S,
                        help="register accesses a second in every block (default: back to back)")
    arguments = parser.parse_args()
    changes_per_s = {"access": 2 * arguments.accesses_per_s, "reset": 2 * RESETS_PER_S}

    print(f"tau {arguments.tau_ps:g} ps, window {arguments.window_ps:g} ps, {BLOCKS} blocks, "
          f"{arguments.accesses_per_s:.3g} accesses and {RESETS_PER_S:g} resets a second")
    for path in arguments.tables:
        rows = read_table(path)
        print(path)
        print(f"  {'kind':26} {'settling_ps':>11} {'clock_MHz':>9} {'changes_per_s':>13} "
              f"{'block_years':>12} {'chip_years':>12}")
        rate = 0.0
        entries = []
        for name, (kind, source) in KINDS.items():
            changes = changes_per_s[source]
            row = rows[name]
            entries.append((kind, row["settling_ps"], row["period_ps"], changes))
        for kind, settling, period, changes in entries:
            seconds = mtbf_s(settling, period, changes, arguments.tau_ps, arguments.window_ps)
            rate += BLOCKS / seconds
            print(f"  {kind:26} {settling:11.1f} {1e6 / period:9.1f} {changes:13.3g} "
                  f"{years(seconds):>12} {years(seconds / BLOCKS):>12}")
        print(f"  chip: {BLOCKS * len(KINDS)} synchronizers, MTBF {years(1 / rate)} years")


if __name__ == "__main__":
    main()
