#!/usr/bin/env python3
"""Pins, arcs and clock-to-output of a block's timing views, and their order across corners."""

import argparse
import re
import sys

GROUP = re.compile(r"^\s*(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")
VALUES = re.compile(r"values\s*\(\s*\"\s*([-\d.eE+]+)")
# Each corner must be at least this much slower than the next faster one
MIN_STEP = 1.05


def read_view(path):
    """Return pins {name: direction}, arc count and late clock-to-output {pin: ps}."""
    pins = {}
    arcs = 0
    clock_to_output = {}
    stack = []
    pin = None
    timing = None
    table = None
    with open(path) as file:
        for line in file:
            group = GROUP.match(line)
            if group:
                kind, name = group.groups()
                stack.append(kind)
                if kind == "pin":
                    pin = name
                    pins[pin] = None
                elif kind == "timing":
                    arcs += 1
                    timing = {}
                elif kind in ("cell_rise", "cell_fall") and timing is not None:
                    table = kind
                continue
            attribute = ATTRIBUTE.match(line)
            if attribute:
                key, value = attribute.groups()
                if timing is not None:
                    timing[key] = value.strip()
                elif key == "direction" and pin is not None and len(stack) and stack[-1] == "pin":
                    pins[pin] = value.strip()
            values = VALUES.search(line)
            if values and table:
                timing.setdefault("delays", []).append(float(values.group(1)))
                table = None
            if "}" in line and "{" not in line:
                if not stack:
                    raise SystemExit(f"{path}: unbalanced braces near: {line.strip()}")
                kind = stack.pop()
                if kind == "timing":
                    # The group with sdf_cond holds the early times; the late one is judged
                    late = "sdf_cond" not in timing
                    if late and timing.get("timing_type") in ("rising_edge", "falling_edge") and timing.get("delays"):
                        worst = max(timing["delays"])
                        clock_to_output[pin] = max(worst, clock_to_output.get(pin, 0.0))
                    timing = None
                elif kind == "pin":
                    pin = None
    if stack:
        raise SystemExit(f"{path}: {len(stack)} groups left open")
    return pins, arcs, clock_to_output


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corners", required=True, help="corner names, slowest first, as one word list")
    parser.add_argument("views", nargs="+", help="Liberty files in the order of --corners")
    args = parser.parse_args()
    args.corners = args.corners.split()
    if len(args.corners) != len(args.views):
        sys.exit("one Liberty file for each corner")

    faults = []
    results = []
    for corner, path in zip(args.corners, args.views):
        pins, arcs, clock_to_output = read_view(path)
        outputs = [name for name, direction in pins.items() if direction == "output"]
        if not pins or not arcs or not clock_to_output:
            faults.append(f"{corner}: {len(pins)} pins, {arcs} arcs, {len(clock_to_output)} clocked outputs")
        worst = max(clock_to_output.items(), key=lambda item: item[1], default=("none", 0.0))
        best = min(clock_to_output.items(), key=lambda item: item[1], default=("none", 0.0))
        print(f"{corner}: {len(pins)} pins ({len(outputs)} outputs), {arcs} arcs, clock-to-output "
              f"{best[1]:.1f} ps ({best[0]}) to {worst[1]:.1f} ps ({worst[0]})")
        results.append((corner, set(pins), clock_to_output))

    for (slow, slow_pins, slow_times), (fast, fast_pins, fast_times) in zip(results, results[1:]):
        if slow_pins != fast_pins:
            faults.append(f"{slow} and {fast} have different pins")
        if set(slow_times) != set(fast_times):
            faults.append(f"{slow} and {fast} have different clocked outputs")
        for pin in sorted(set(slow_times) & set(fast_times)):
            if slow_times[pin] < MIN_STEP * fast_times[pin]:
                faults.append(f"{pin}: clock-to-output {slow_times[pin]:.1f} ps at {slow} against "
                              f"{fast_times[pin]:.1f} ps at {fast}")

    for fault in faults[:20]:
        print(f"fault: {fault}")
    if faults:
        print(f"views: FAIL, {len(faults)} faults")
        return 1
    print("views: clock-to-output falls from corner to corner on every clocked output")
    return 0


if __name__ == "__main__":
    sys.exit(main())
