#!/usr/bin/env python3
"""Static IR drop of one level's layout over phases of the chip's bump arrays."""

import argparse
import concurrent.futures
import csv
import json
import math
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import ir_sources  # noqa: E402

RAILS = ("VDD", "VSS")
DROP = re.compile(r"([\d.]+) % \(at most [\d.]+\), ([\d.]+) mV at (\S+) \(([-\d.]+), ([-\d.]+)\)")


def edge_phases(die, straps, pitch, pad, corner, margin):
    """Phases on both sides of each edge where a pad column or row stops overlapping the rail's
    outermost strap. Returns {rail: {"x": {"west": dx, ...}, "y": {...}}} for the pad just gone."""
    half = pad / 2
    zero = ir_sources.origins(die, pitch, {rail: (0.0, 0.0) for rail in RAILS})
    cliffs = {}
    for rail in RAILS:
        boxes = straps[rail]
        west = min(box[0] for box in boxes)
        east = max(box[2] for box in boxes)
        south = min(box[1] for box in boxes)
        north = max(box[3] for box in boxes)
        origin = zero[rail]
        # a column at x overlaps the west strap while x + half > west, so it is gone just below
        # west - half; one at x overlaps the east strap while x - half < east
        cliffs[rail] = {
            "west": (west - half - margin - origin[0]) % pitch,
            "east": (east + half + margin - origin[0]) % pitch,
            "south": (south - half - margin - origin[1]) % pitch,
            "north": (north + half + margin - origin[1]) % pitch,
        }
    return cliffs


def stretches(die, boxes, origin, pitch, pad, side, cliff, window):
    """Phases in x, one inside each stretch between the breakpoints where a pad's edge crosses the
    edge of a strap, within window um of the edge phase on the side where the edge column has left.
    Between two breakpoints every pad covers the same straps, so the drop does not change with dx.
    The straps within one bump pitch and a pad of the edge count, since the next column in is the
    one that then feeds the corner."""
    half = pad / 2
    reach = pitch + pad
    edges = []
    for left, _, right, _ in boxes:
        near = left - die[0] < reach if side == "west" else die[2] - right < reach
        if near:
            edges += [left, right]
    points = sorted({round((edge + sign * half - origin[0]) % pitch, 3) for edge in edges for sign in (-1, 1)})
    middles = []
    for index, point in enumerate(points):
        following = points[index + 1] if index + 1 < len(points) else points[0] + pitch
        middle = ((point + following) / 2) % pitch
        # west: the column has left for dx below the cliff; east: for dx above it
        offset = (cliff - middle) % pitch if side == "west" else (middle - cliff) % pitch
        if 0 < offset < window:
            middles.append(round(middle, 3))
    return middles


def plan(die, straps, pitch, pad, step, corner, margin):
    """Each rail's phases: the coarse plane, both sides of the edge phases at the hotspot's corner,
    the other three corners with both pads gone, and every stretch of dx behind the west and east
    edge phases, at the row's edge phase of the hotspot's corner and of the south-east corner,
    where the history banks stand."""
    cliffs = edge_phases(die, straps, pitch, pad, corner, margin)
    coarse = [round(step * index, 3) for index in range(int(round(pitch / step)))]
    zero = ir_sources.origins(die, pitch, {rail: (0.0, 0.0) for rail in RAILS})
    phases = {}
    for rail in RAILS:
        edge = cliffs[rail]
        x_side = "west" if corner[1] == "w" else "east"
        y_side = "south" if corner[0] == "s" else "north"
        # just inside the cliff the pad still feeds, so the other side is 2 * margin away
        x_gone, y_gone = edge[x_side], edge[y_side]
        x_feeds = (x_gone + (2 * margin if x_side == "west" else -2 * margin)) % pitch
        y_feeds = (y_gone + (2 * margin if y_side == "south" else -2 * margin)) % pitch
        rail_phases = [("plane", dx, dy) for dy in coarse for dx in coarse]
        rail_phases += [("edge", x_gone, y_gone), ("edge", x_feeds, y_gone),
                        ("edge", x_gone, y_feeds), ("edge", x_feeds, y_feeds)]
        for other_x in ("west", "east"):
            for other_y in ("south", "north"):
                if (other_x, other_y) != (x_side, y_side):
                    rail_phases.append(("edge", edge[other_x], edge[other_y]))
        for side in ("west", "east"):
            dy = y_gone if side == x_side else edge["south"]
            rail_phases += [("stretch", dx, dy) for dx in
                            stretches(die, straps[rail], zero[rail], pitch, pad, side, edge[side], 12.5)]
        seen = set()
        unique = []
        for kind, dx, dy in rail_phases:
            key = (round(dx, 3), round(dy, 3))
            if key not in seen:
                seen.add(key)
                unique.append((kind, round(dx, 3), round(dy, 3)))
        phases[rail] = unique
    return cliffs, phases


def pair_runs(phases):
    """One run feeds VDD at one of its phases and VSS at one of its own."""
    vdd, vss = phases["VDD"], phases["VSS"]
    runs = []
    for index in range(max(len(vdd), len(vss))):
        runs.append({rail: phases[rail][index] if index < len(phases[rail]) else None for rail in RAILS})
    return runs


def read_phases(path):
    """Lines of 'RAIL KIND DX DY', for a fine step around a worst phase."""
    phases = {rail: [] for rail in RAILS}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.split("#")[0].strip()
        if not line:
            continue
        fields = line.split()
        if len(fields) != 4 or fields[0] not in RAILS:
            raise ValueError(f"{path}:{number}: expected RAIL KIND DX DY")
        phases[fields[0]].append((fields[1], float(fields[2]) % 50.0, float(fields[3]) % 50.0))
    return phases


def level_config(config, sources, name, swaps, def_file):
    """The level's configuration with its feed points and layout replaced."""
    text = Path(config).read_text()
    text, count = re.subn(r'^def\s*=\s*"[^"]*"', f'def = "{def_file}"', text, flags=re.M)
    if count != 1:
        raise ValueError(f"{config} names no single def")
    match = re.search(r'"(signoff/[^"]*power_sources\.toml)"', text)
    if not match:
        raise ValueError(f"{config} includes no power sources file")
    text = text.replace(match.group(1), sources)
    for old, new in swaps:
        if old not in text:
            raise ValueError(f"{config} does not name {old}")
        text = text.replace(old, new)
    top = text.split("\n[", 1)[0]
    return text if re.search(r"^name\s*=", top, re.M) else f'name = "{name}"\n' + text


def run_one(index, run, args, die, straps, folder, name):
    tag = f"run{index:03d}"
    sources = folder / f"{tag}.sources.toml"
    config = folder / f"{tag}.toml"
    output = folder / tag
    shifts = {rail: (run[rail][1], run[rail][2]) if run[rail] and run[rail][0] != "ideal" else (0.0, 0.0)
              for rail in RAILS}
    command = [sys.executable, str(Path(__file__).resolve().parent / "ir_sources.py"), args.def_file,
               "--output", str(sources), "--pitch", str(args.pitch), "--pad", str(args.pad),
               "--vdd-shift", *map(str, shifts["VDD"]), "--vss-shift", *map(str, shifts["VSS"])]
    if run["VDD"] and run["VDD"][0] == "ideal":
        command += ["--ideal", run["VDD"][3]]
    done = False
    if args.resume and (output / "report.json").exists():
        try:
            items = json.loads((output / "report.json").read_text())["checks"]["ir"]["items"]
            done = all(any(item["name"] == f"drop/{rail}" and DROP.match(item["text"]) for item in items)
                       for rail in RAILS) and sources.exists()
        except (OSError, KeyError, ValueError):
            done = False
    made = subprocess.run(command, capture_output=True, text=True) if not done else None
    if made is not None and made.returncode:
        return tag, run, None, made.stdout + made.stderr
    if not done:
        config.write_text(level_config(args.config, str(sources), name, args.swap, args.def_file))
        log = folder / f"{tag}.log"
        with open(log, "w") as handle:
            subprocess.run(["signoff", "run", str(config), "--only", "ir", "-j", str(args.threads),
                            "--out", str(output)], stdout=handle, stderr=subprocess.STDOUT)
    try:
        report = json.loads((output / "report.json").read_text())
        items = {item["name"]: item for item in report["checks"]["ir"]["items"]}
    except (OSError, KeyError, ValueError) as error:
        return tag, run, None, f"no ir report: {error}"
    watched = {}
    for rail in RAILS:
        path = output / "ir" / f"{rail}.voltage.csv"
        if not args.watch:
            continue
        try:
            with open(path) as handle:
                for row in csv.reader(handle):
                    name = row[0].replace("\\", "")
                    if name in args.watch:
                        volts = float(row[5])
                        watched[(rail, name)] = 1000 * (args.volts - volts if rail == "VDD" else volts)
        except (OSError, ValueError, IndexError) as error:
            return tag, run, None, f"unreadable {path}: {error}"
        for name in args.watch:
            if (rail, name) not in watched:
                return tag, run, None, f"{name} not in {path}"
    items["watched"] = watched
    return tag, run, items, made.stdout if made is not None else "taken from the earlier run"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("config", help="the level's sign-off configuration")
    parser.add_argument("def_file", help="the level's final DEF")
    parser.add_argument("--out", required=True, help="folder for the runs and the table")
    parser.add_argument("--step", type=float, default=12.5, help="coarse step of the phase plane, um")
    parser.add_argument("--corner", choices=("sw", "se", "nw", "ne"), default="nw",
                        help="die corner of the hotspot, for its edge phases")
    parser.add_argument("--margin", type=float, default=0.2,
                        help="distance from an edge phase, um, more than the least overlap that feeds")
    parser.add_argument("--phases", help="file of 'RAIL KIND DX DY' lines instead of the plan")
    parser.add_argument("--pitch", type=float, default=50.0)
    parser.add_argument("--pad", type=float, default=16.0)
    parser.add_argument("--jobs", type=int, default=5, help="runs at once")
    parser.add_argument("--threads", type=int, default=2, help="cores for each run")
    parser.add_argument("--swap", nargs=2, action="append", default=[], metavar=("OLD", "NEW"),
                        help="replaces an include of the configuration, such as its limits")
    parser.add_argument("--ideal", help="instead of phases, feed every strap of these layers (comma list), "
                        "a run each, to split the drop by layer")
    parser.add_argument("--watch", action="append", default=[],
                        help="instance whose own drop each run records, such as a register file")
    parser.add_argument("--volts", type=float, default=0.70, help="supply at the IR check's corner")
    parser.add_argument("--kinds", help="keep only these kinds of the plan (comma list: plane, edge, stretch)")
    parser.add_argument("--resume", action="store_true",
                        help="take a run's figures from its folder where an earlier call finished it")
    parser.add_argument("--plan-only", action="store_true")
    args = parser.parse_args()

    folder = Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)
    die, straps = ir_sources.read_def(args.def_file, "M9", RAILS)
    cliffs, phases = plan(die, straps, args.pitch, args.pad, args.step, args.corner, args.margin)
    if args.kinds:
        keep = args.kinds.split(",")
        phases = {rail: [phase for phase in phases[rail] if phase[0] in keep] for rail in RAILS}
    if args.phases:
        phases = read_phases(args.phases)
    if args.ideal:
        phases = {rail: [("ideal", 0.0, 0.0, layer) for layer in args.ideal.split(",")] for rail in RAILS}
    runs = pair_runs(phases)
    with open(folder / "plan.txt", "w") as handle:
        handle.write(f"# die {die}; edge phases (pad just gone): {json.dumps(cliffs)}\n")
        for index, run in enumerate(runs):
            handle.write(f"run{index:03d} " + " ".join(
                f"{rail} {' '.join(str(value) for value in run[rail])}" if run[rail] else f"{rail} -"
                for rail in RAILS) + "\n")
    print(f"{len(runs)} runs; edge phases with the pad just gone: {json.dumps(cliffs)}")
    if args.plan_only:
        return 0

    name = re.search(r"signoff/(\S+)\.toml", args.config).group(1)
    rows = []
    failures = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        jobs = [pool.submit(run_one, index, run, args, die, straps, folder, name) for index, run in enumerate(runs)]
        for job in concurrent.futures.as_completed(jobs):
            tag, run, items, message = job.result()
            if items is None:
                print(f"{tag}: FAILED: {message.strip()}")
                failures += 1
                continue
            for rail in RAILS:
                if run[rail] is None:
                    continue
                item = items.get(f"drop/{rail}")
                match = DROP.match(item["text"]) if item else None
                if not match:
                    print(f"{tag}: {rail}: unparsed: {item}")
                    failures += 1
                    continue
                kind, dx, dy = run[rail][:3]
                if kind == "ideal":
                    kind = f"ideal {run[rail][3]}"
                rows.append([rail, kind, dx, dy, float(match.group(1)), float(match.group(2)),
                             match.group(3), match.group(4), match.group(5), tag]
                            + [f"{items['watched'][(rail, name)]:.2f}" for name in args.watch])
            print(f"{tag}: " + "; ".join(f"{row[0]} {row[1]} ({row[2]:g}, {row[3]:g}) {row[4]:.2f}%" for row in rows if row[9] == tag),
                  flush=True)

    rows.sort(key=lambda row: (row[0], -row[4]))
    with open(folder / "phases.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["rail", "kind", "dx_um", "dy_um", "drop_pct", "drop_mv", "worst_instance", "x_um", "y_um", "run"]
                        + [f"{name}_mv" for name in args.watch])
        writer.writerows(rows)
    for rail in RAILS:
        mine = [row for row in rows if row[0] == rail]
        if mine:
            worst = mine[0]
            print(f"{rail}: worst {worst[4]:.3f}% ({worst[5]} mV) at phase ({worst[2]:g}, {worst[3]:g}) {worst[1]}, "
                  f"at {worst[6]} ({worst[7]}, {worst[8]}); {len(mine)} phases")
    if failures:
        print(f"ir_phases: {failures} runs or rails gave no figure")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
