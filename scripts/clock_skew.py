#!/usr/bin/env python3
"""Judge the core_clk skew report of clock_skew.tcl against the target at every corner."""

import argparse
import re
import sys

CORNERS = ("SS", "TT", "FF")
CORNER_LINE = re.compile(
    r"corner (\S+) sinks (\d+) sram_pins (\d+) earliest_ps (\S+) latest_ps (\S+) mean_ps (\S+) skew_ps (\S+)$")
PORT_LINE = re.compile(r"corner (\S+) port_registers (\d+)(?: earliest_offset_ps (\S+) latest_offset_ps (\S+))?$")


def read_report(path):
    sram_pins = None
    corners = {}
    ports = {}
    with open(path) as report:
        for line in report:
            line = line.rstrip("\n")
            if not line or line.startswith("#") or line.startswith("  "):
                continue
            if line.startswith("sram_clock_pins "):
                sram_pins = int(line.split()[1])
                continue
            match = PORT_LINE.match(line)
            if match:
                ports[match.group(1)] = (int(match.group(2)), float(match.group(3) or 0.0), float(match.group(4) or 0.0))
                continue
            match = CORNER_LINE.match(line)
            if not match:
                raise ValueError(f"unparsed line: {line}")
            name = match.group(1)
            corners[name] = {
                "sinks": int(match.group(2)),
                "sram_pins": int(match.group(3)),
                "skew_ps": float(match.group(7)),
                "mean_ps": float(match.group(6)),
            }
    if sram_pins is None:
        raise ValueError("no sram_clock_pins line")
    return sram_pins, corners, ports


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("--target-ps", type=float, default=80.0)
    parser.add_argument("--sram-pins", type=int, default=14,
                        help="SRAM clock pins in the design: 12 macros, the two register files with two each")
    parser.add_argument("--port-window-ps", type=float,
                        help="largest offset of a port register's clock from the mean arrival")
    args = parser.parse_args()

    try:
        sram_pins, corners, ports = read_report(args.report)
    except (OSError, ValueError) as error:
        print(f"clock_skew: cannot read {args.report}: {error}")
        return 1

    failures = []
    if sram_pins != args.sram_pins:
        failures.append(f"{sram_pins} SRAM clock pins in the layout, {args.sram_pins} expected")
    sinks = {corner["sinks"] for corner in corners.values()}
    if len(sinks) > 1:
        failures.append(f"the corners count different sinks: {sorted(sinks)}")
    for name in CORNERS:
        corner = corners.get(name)
        if corner is None:
            failures.append(f"corner {name} missing")
            continue
        if corner["sram_pins"] != sram_pins:
            failures.append(f"{name}: {corner['sram_pins']} of {sram_pins} SRAM clock pins measured")
        verdict = "met" if corner["skew_ps"] <= args.target_ps else "MISSED"
        print(f"core_clk skew {name}: {corner['skew_ps']:.1f} ps over {corner['sinks']} sinks "
              f"(mean latency {corner['mean_ps']:.1f} ps), target {args.target_ps:.0f} ps {verdict}")
        if corner["skew_ps"] > args.target_ps:
            failures.append(f"{name}: skew {corner['skew_ps']:.1f} ps over {args.target_ps:.0f} ps")
        if args.port_window_ps is None:
            continue
        if name not in ports or ports[name][0] == 0:
            failures.append(f"{name}: no port registers measured")
            continue
        count, earliest, latest = ports[name]
        worst = max(abs(earliest), abs(latest))
        verdict = "met" if worst <= args.port_window_ps else "MISSED"
        print(f"port registers {name}: {count}, clocked {earliest:+.1f} to {latest:+.1f} ps from the mean, "
              f"window {args.port_window_ps:.1f} ps {verdict}")
        if worst > args.port_window_ps:
            failures.append(f"{name}: a port register is clocked {worst:.1f} ps from the mean")

    for failure in failures:
        print(f"clock_skew: {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
