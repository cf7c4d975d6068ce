#!/usr/bin/env python3
"""Holds the placed design to the floorplan and scan targets of the plan."""

import argparse
import fnmatch
import math
import os
import sys
import tomllib

from layout_def import core_box, read_def, read_lef_masters, read_settings

MACRO_GROUPS = [
    # name, master, instance prefix, count, row
    ("stream table", "fakeregfile_128x64", "u_frontend.", 2, "north"),
    ("index ways", "fakeram_256x64", "u_index.", 4, "north"),
    ("chain ways", "fakeram_256x64", "u_chain.", 2, "south"),
    ("history banks", "fakeram_256x128", "u_replay.", 4, "south"),
]
PIN_EDGES = [
    ("train_", "west"), ("fb_", "west"), ("pf_", "east"),
    ("ahb_", "north"), ("scan_", "north"), ("core_clk", "north"), ("fabric_clk", "north"),
    ("core_rst_n", "north"), ("fabric_rst_n", "north"),
]
ROUTING_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
GRID = 0.001
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
M4_PITCH = 0.048
FLUSH = 0.5
CHANNEL_TOLERANCE = 1.0
MACRO_STEP = math.lcm(round(ROW_HEIGHT / GRID), round(M4_PITCH / GRID)) * GRID
ROW_PARTS = (("north", "north_row"), ("south west", "south_row_west"), ("south east", "south_row_east"))


class Checker:
    def __init__(self):
        self.failures = []
        self.passes = 0

    def expect(self, condition, message):
        if condition:
            self.passes += 1
        else:
            self.failures.append(message)
            print(f"FAIL {message}")
        return condition


def on_grid(value, step):
    return abs(value / step - round(value / step)) < 1e-6 / step


def plain(name):
    return name.replace("\\", "")


def row_parts(settings):
    """Group names of each part of the macro rows, from its edge, when the settings give them."""
    if "north_row" not in settings:
        return None
    parts = {}
    for part, name in ROW_PARTS:
        value = settings[name]
        parts[part] = value.split() if isinstance(value, str) else list(value)
    return parts


def macro_groups(design, masters, check, parts=None):
    groups = {}
    for label, master, prefix, count, row in MACRO_GROUPS:
        found = sorted((c for c in design.components.values()
                        if c.master == master and plain(c.name).startswith(prefix)),
                       key=lambda c: plain(c.name))
        check.expect(len(found) == count, f"{label}: {len(found)} macros, expected {count}")
        if parts is not None:
            homes = [part for part, names in parts.items() if label.replace(" ", "_") in names]
            check.expect(len(homes) == 1, f"{label}: in the rows {homes}, wanted exactly one")
            row = homes[0].split()[0] if homes else None
        groups[label] = (found, row)
    others = [c for c in design.components.values()
              if masters.get(c.master) and masters[c.master].kind.startswith("BLOCK")
              and not any(c in found for found, _ in groups.values())]
    check.expect(not others, f"macros outside the plan: {[plain(c.name) for c in others]}")
    return groups


def north_tolerance(settings):
    """Largest gap under the north edge, and the words for it."""
    if "north_flush" in settings:
        return settings["north_flush"], f"within {settings['north_flush']} um of the north edge"
    if "north_row" in settings:
        # Rows from the settings go on a core whose height need not suit the macros, so the north
        # row stands at the highest place on the macro grid, less than one grid step down.
        return MACRO_STEP - GRID, f"at the highest place on the {MACRO_STEP:.2f} um macro grid"
    return FLUSH, "flush with the north edge"


def check_macros(design, masters, settings, check):
    core = core_box(design)
    die = design.die
    parts = row_parts(settings)
    groups = macro_groups(design, masters, check, parts)
    halo = settings["macro_halo"]
    flush, flush_words = north_tolerance(settings)

    for label, (macros, row) in groups.items():
        for macro in macros:
            name = plain(macro.name)
            x0, y0, x1, y1 = macro.box(masters)
            check.expect(macro.status in ("FIXED", "PLACED"), f"{name} is not placed")
            check.expect(macro.orient in ("R0", "MY"), f"{name} has orientation {macro.orient}")
            check.expect(on_grid(macro.x, GRID) and on_grid(macro.y, GRID),
                         f"{name} is off the manufacturing grid")
            check.expect(on_grid(macro.x - core[0], SITE_WIDTH) and on_grid(macro.y - core[1], ROW_HEIGHT),
                         f"{name} is off the placement grid")
            check.expect(on_grid(macro.y - die[1], M4_PITCH), f"{name} has its M4 pins off track")
            check.expect(core[0] <= x0 and x1 <= core[2] and core[1] <= y0 and y1 <= core[3],
                         f"{name} leaves the core")
            if row == "north":
                check.expect(0 <= core[3] - y1 <= flush, f"{name} is not {flush_words}")
            else:
                check.expect(abs(y0 - core[1]) <= GRID, f"{name} is not flush with the south edge")
            check.expect(macro.halo is not None and min(macro.halo) >= halo - GRID,
                         f"{name} has no halo of {halo} um")

        # facing pairs: the west macro mirrored, pins across a channel
        for west, east in zip(macros[0::2], macros[1::2]):
            channel = east.box(masters)[0] - west.box(masters)[2]
            check.expect(west.orient == "MY" and east.orient == "R0",
                         f"{label}: {plain(west.name)} and {plain(east.name)} do not face each other")
            check.expect(abs(channel - settings["pin_channel"]) <= CHANNEL_TOLERANCE,
                         f"{label}: pin channel {channel:.2f} um")

    north = [m for label, (macros, row) in groups.items() if row == "north" for m in macros]
    south = [m for label, (macros, row) in groups.items() if row == "south" for m in macros]
    history = groups["history banks"][0]
    if parts is not None:
        check_row_parts(design, masters, settings, groups, parts, check)
        check_bands(design, masters, settings, north, south, history, check)
    else:
        check_base_rows(design, masters, settings, north, south, history, check)
    check_keepouts(design, masters, north + south, check)


def check_base_rows(design, masters, settings, north, south, history, check):
    core = core_box(design)
    west_free = min((m.box(masters)[0] for m in south), default=core[2]) - core[0]
    check.expect(west_free >= settings["south_free"] - GRID,
                 f"south row starts {west_free:.2f} um from the west edge")
    for macro in north:
        x0, _, x1, _ = macro.box(masters)
        over = [plain(h.name) for h in history if h.box(masters)[0] < x1 and h.box(masters)[2] > x0]
        check.expect(not over, f"{plain(macro.name)} stands over history banks {over}")

    band = core[3] - core[1]
    for macro in north:
        x0, y0, x1, _ = macro.box(masters)
        floor = max([s.box(masters)[3] for s in south
                     if s.box(masters)[0] < x1 and s.box(masters)[2] > x0] + [core[1]])
        band = min(band, y0 - floor)
    for macro in south:
        band = min(band, core[3] - macro.box(masters)[3])
    check.expect(band >= settings["logic_band_min"], f"logic band {band:.2f} um")
    print(f"macros: {len(north)} north, {len(south)} south, south-west free {west_free:.2f} um, "
          f"logic band {band:.2f} um")


def check_row_parts(design, masters, settings, groups, parts, check):
    core = core_box(design)
    halo = settings["macro_halo"]
    members = {}
    for part, names in parts.items():
        labels = [label for label in groups if label.replace(" ", "_") in names]
        labels.sort(key=lambda label: names.index(label.replace(" ", "_")))
        members[part] = [m for label in labels for m in groups[label][0]]

    # each part in its listed order, from its own edge
    for part, macros in members.items():
        if not macros:
            continue
        by_x = sorted(macros, key=lambda m: m.box(masters)[0])
        check.expect([plain(m.name) for m in by_x] == [plain(m.name) for m in macros],
                     f"{part} row does not run {' '.join(parts[part])} from its edge")
        if part == "south east":
            gap = core[2] - max(m.box(masters)[2] for m in macros)
            check.expect(-GRID <= gap < SITE_WIDTH, f"{part} row ends {gap:.3f} um from the east edge")
        else:
            gap = min(m.box(masters)[0] for m in macros) - core[0]
            check.expect(abs(gap) <= GRID, f"{part} row starts {gap:.3f} um from the west edge")

    # request pins on the south edge, between the two parts of the south row
    clearance = settings["request_pin_clearance"]
    west_end = max((m.box(masters)[2] + halo for m in members["south west"]), default=core[0])
    east_start = min((m.box(masters)[0] - halo for m in members["south east"]), default=core[2])
    check.expect(west_end <= east_start + GRID,
                 f"the south row's parts overlap: west part to {west_end:.2f} um, "
                 f"east part from {east_start:.2f} um")
    south_pins = []
    for pin in design.pins.values():
        box = pin_box(pin)
        if pin.net not in ("VDD", "VSS") and box and pin_edge(box, design.die) == "south":
            south_pins.append((pin, box))
    check.expect(south_pins, "no pins on the south edge")
    for pin, (x0, _, x1, _) in south_pins:
        check.expect(x0 >= west_end + clearance - GRID and x1 <= east_start - clearance + GRID,
                     f"pin {pin.name} at x {x0:.3f} um is not between the south row's parts "
                     f"({west_end + clearance:.2f} to {east_start - clearance:.2f} um)")
    low = min((box[0] for _, box in south_pins), default=0.0)
    high = max((box[2] for _, box in south_pins), default=0.0)
    print(f"south row: west part to {west_end:.2f} um, east part from {east_start:.2f} um with halos, "
          f"{len(south_pins)} pins at x {low:.3f} to {high:.3f} um")


def check_bands(design, masters, settings, north, south, history, check):
    core = core_box(design)
    halo = settings["macro_halo"]
    band_min = settings["logic_band_min"]

    def overlapping(macros, x0, x1):
        return [m for m in macros if m.box(masters)[0] < x1 and m.box(masters)[2] > x0]

    def floor_under(x0, x1):
        return max([m.box(masters)[3] + halo for m in overlapping(south, x0, x1)] + [core[1]])

    for macro in north:
        x0, _, x1, _ = macro.box(masters)
        over = [plain(h.name) for h in overlapping(history, x0, x1)]
        check.expect(not over, f"{plain(macro.name)} stands over history banks {over}")

    # clearance under each north macro, halo to halo
    band = core[3] - core[1]
    for macro in north:
        x0, y0, x1, _ = macro.box(masters)
        band = min(band, y0 - halo - floor_under(x0, x1))
    check.expect(band >= band_min - GRID, f"logic band {band:.2f} um, wanted {band_min} um")
    print(f"macros: {len(north)} north, {len(south)} south, narrowest logic band {band:.2f} um")

    if "step_width_min" not in settings:
        return

    # The band under the north row and the band over the history banks meet in the step, the
    # full-height columns between the two rows' macro bodies, which must be wide and must share
    # enough height with each band.
    if not check.expect(north and history, "no north row or history banks to measure the step"):
        return
    step_west = max((m.box(masters)[2] for m in north), default=core[0])
    step_east = min((m.box(masters)[0] for m in history), default=core[2])
    step_width = step_east - step_west
    step_floor = floor_under(step_west, step_east)
    last = max(north, key=lambda m: m.box(masters)[2])
    last_x0, last_y0, last_x1, _ = last.box(masters)
    west_overlap = last_y0 - halo - max(floor_under(last_x0, last_x1), step_floor)
    east_floor = max([m.box(masters)[3] + halo for m in history] + [core[1]])
    east_overlap = core[3] - max(east_floor, step_floor)
    check.expect(step_width >= settings["step_width_min"] - GRID,
                 f"step {step_width:.2f} um wide, wanted {settings['step_width_min']} um")
    check.expect(west_overlap >= band_min - GRID,
                 f"the step shares {west_overlap:.2f} um with the west band, wanted {band_min} um")
    check.expect(east_overlap >= band_min - GRID,
                 f"the step shares {east_overlap:.2f} um with the east band, wanted {band_min} um")
    print(f"step: {step_width:.2f} um wide from x {step_west:.2f} um, floor {step_floor - core[1]:.2f} um up, "
          f"sharing {west_overlap:.2f} um with the west band and {east_overlap:.2f} um with the east band")


def check_keepouts(design, masters, macros, check):
    # keep-outs: no standard cell in a macro's halo
    boxes = []
    for macro in macros:
        x0, y0, x1, y1 = macro.box(masters)
        left, bottom, right, top = macro.halo or (0, 0, 0, 0)
        boxes.append((x0 - left, y0 - bottom, x1 + right, y1 + top, plain(macro.name)))
    intruders = 0
    for component in design.components.values():
        master = masters.get(component.master)
        if not master or master.kind.startswith("BLOCK") or component.status == "UNPLACED":
            continue
        cx0, cy0, cx1, cy1 = component.box(masters)
        for x0, y0, x1, y1, _ in boxes:
            if cx0 < x1 - GRID and cx1 > x0 + GRID and cy0 < y1 - GRID and cy1 > y0 + GRID:
                intruders += 1
                break
    check.expect(intruders == 0, f"{intruders} cells inside macro keep-outs")


def utilization(design, masters):
    core = core_box(design)
    area = 0.0
    for component in design.components.values():
        master = masters[component.master]
        area += master.width * master.height
    return 100.0 * area / ((core[2] - core[0]) * (core[3] - core[1]))


def pin_box(pin):
    if pin.x is None or not pin.shape:
        return None
    return (pin.x + pin.shape[0], pin.y + pin.shape[1], pin.x + pin.shape[2], pin.y + pin.shape[3])


def pin_edge(box, die):
    x0, y0, x1, y1 = box
    if abs(x0 - die[0]) <= GRID:
        return "west"
    if abs(x1 - die[2]) <= GRID:
        return "east"
    if abs(y1 - die[3]) <= GRID:
        return "north"
    if abs(y0 - die[1]) <= GRID:
        return "south"
    return None


def check_pins(design, settings, check, pin_sides=()):
    die = design.die
    middle = (die[0] + die[2]) / 2
    edges = list(pin_sides) + PIN_EDGES
    counts = {}
    for pin in design.pins.values():
        if pin.net in ("VDD", "VSS"):
            continue
        box = pin_box(pin)
        edge = pin_edge(box, die) if box else None
        wanted = next((side for prefix, side in edges if pin.name.startswith(prefix)), None)
        if not check.expect(wanted is not None, f"pin {pin.name} has no edge in the plan"):
            continue
        # a side may name the half of its edge, such as south-west
        side, _, half = wanted.partition("-")
        check.expect(edge == side, f"pin {pin.name} is on the {edge} edge, wanted {side}")
        if half and edge == side:
            if side in ("north", "south"):
                centre, low, high = pin.x, die[0], die[2]
            else:
                centre, low, high = pin.y, die[1], die[3]
            first_half = centre < (low + high) / 2
            check.expect(first_half == (half in ("west", "south")),
                         f"pin {pin.name} is not in the {half} half of the {side} edge")
        layer = settings["pin_layer_vertical"] if side in ("north", "south") else settings["pin_layer_horizontal"]
        check.expect(pin.layer == layer, f"pin {pin.name} is on {pin.layer}, wanted {layer}")
        counts[edge] = counts.get(edge, 0) + 1
    clock = design.pins.get("core_clk")
    if check.expect(clock is not None and clock.x is not None, "core_clk is not placed"):
        check.expect(abs(clock.x - middle) <= 1.0, f"core_clk at x {clock.x:.2f}, middle {middle:.2f}")
    print(f"pins: {counts}")


SIDES = ("west", "east", "north", "south")
HALVES = {"west": ("south", "north"), "east": ("south", "north"), "north": ("west", "east"),
          "south": ("west", "east")}


def pin_side(text):
    prefix, _, side = text.partition("=")
    edge, _, half = side.partition("-")
    if not prefix or edge not in SIDES or (half and half not in HALVES[edge]):
        raise argparse.ArgumentTypeError(f"'{text}' is not PREFIX=SIDE, with a side such as south or south-west")
    return prefix, side


def check_layers(design, settings, check):
    low, high = settings["signal_layers"].split("-")
    check.expect(low in ROUTING_LAYERS and high in ROUTING_LAYERS
                 and ROUTING_LAYERS.index(low) <= ROUTING_LAYERS.index(high),
                 f"signal layers {settings['signal_layers']} are not within M1-M7")
    die = design.die
    pitch = 0.064
    width = settings["m7_band_tracks"] * pitch
    period = settings["m7_band_period_tracks"] * pitch
    bands = sorted(box for layer, box in design.layer_blockages if layer == "M7")
    expected = math.ceil((die[2] - die[0]) / period)
    check.expect(len(bands) == expected, f"{len(bands)} M7 bands, expected {expected}")
    for index, (x0, y0, x1, y1) in enumerate(bands):
        check.expect(abs(x0 - (die[0] + index * period)) <= GRID,
                     f"M7 band {index} starts at {x0:.3f} um")
        check.expect(abs((x1 - x0) - min(width, die[2] - x0)) <= GRID,
                     f"M7 band {index} is {x1 - x0:.3f} um wide")
        check.expect(y0 <= die[1] + GRID and y1 >= die[3] - GRID, f"M7 band {index} is not full height")
    covered = sum(x1 - x0 for x0, _, x1, _ in bands) / (die[2] - die[0])
    print(f"M7 bands: {len(bands)}, {100 * covered:.1f}% of the width")


def check_outline(design, limits_path, check):
    core = core_box(design)
    die = design.die
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    figures = {"core_aspect_ratio": core_width / core_height, "die_area_um2": die_width * die_height}
    with open(limits_path, "rb") as handle:
        goals = {goal.get("figure"): goal for goal in tomllib.load(handle).get("goal", [])}
    for figure, value in figures.items():
        goal = goals.get(figure, {})
        if not check.expect("min" in goal or "max" in goal, f"no goal on {figure} in {limits_path}"):
            continue
        if "min" in goal:
            check.expect(value >= goal["min"], f"{figure} {value:.4f} under its goal of {goal['min']}")
        if "max" in goal:
            check.expect(value <= goal["max"], f"{figure} {value:.4f} over its goal of {goal['max']}")
    print(f"outline: core {core_width:.3f} x {core_height:.3f} um ({figures['core_aspect_ratio']:.4f} to 1), "
          f"die {die_width:.3f} x {die_height:.3f} um ({figures['die_area_um2']:.1f} um2)")


def check_chains(design, masters, settings, chains_file, check, used_spares=()):
    cells = {}
    for net, pins in design.nets.items():
        for component, pin in pins:
            cells.setdefault(component, {})[pin] = net
    loads = {}
    for net, pins in design.nets.items():
        loads[net] = [(c, p) for c, p in pins]

    def direction(component, pin):
        master = masters.get(design.components[component].master)
        return master.pins.get(pin, "") if master else ""

    flops = {name for name, c in design.components.items() if c.master.startswith("SDFH")}
    # a spare flop that a metal change uses is a chain flop like any other
    spares = {name for name in flops if name.startswith("spare_") and name not in used_spares}

    # The scan path from a net: through buffers and inverters that repair put in, to the one
    # scan input or scan output port that it feeds
    def successors(net):
        found = []
        queue = [net]
        visited = set()
        while queue:
            current = queue.pop()
            if current in visited:
                continue
            visited.add(current)
            for component, pin in loads.get(current, []):
                if component == "PIN":
                    if pin.startswith("scan_out"):
                        found.append(("PIN", pin))
                    continue
                if direction(component, pin) != "INPUT":
                    continue
                if component in flops and pin == "SI":
                    found.append((component, pin))
                elif design.components[component].master.startswith(("BUF", "INV", "CKINV", "HB")):
                    queue.extend(n for p, n in cells[component].items() if direction(component, p) == "OUTPUT")
        return found

    seen = set()
    lengths = {}
    total = settings["core_chains"] + 1
    for chain in range(total):
        port_in = f"scan_in[{chain}]"
        port_out = f"scan_out[{chain}]"
        net = design.pins[port_in].net if port_in in design.pins else None
        length = 0
        reached = False
        while net is not None:
            found = successors(net)
            if len(found) != 1:
                check.expect(False, f"chain {chain}: {len(found)} scan successors after {length} flops")
                break
            component, pin = found[0]
            if component == "PIN":
                reached = pin == port_out
                break
            if component in seen:
                check.expect(False, f"chain {chain} passes {plain(component)} twice")
                break
            seen.add(component)
            length += 1
            net = cells[component].get("QN")
        check.expect(reached, f"chain {chain} does not run from {port_in} to {port_out}")
        lengths[chain] = length
    core_lengths = [lengths[c] for c in range(settings["core_chains"])]
    check.expect(max(core_lengths) - min(core_lengths) <= 1,
                 f"core chains unbalanced: {min(core_lengths)} to {max(core_lengths)}")
    check.expect(not flops - spares - seen, f"{len(flops - spares - seen)} scan flops on no chain")
    print(f"scan chains: {len(lengths)}, lengths {sorted(set(lengths.values()))}, "
          f"flops {len(seen - spares)} of {len(flops - spares)}")

    # spare flops: on no chain, with D, SI and SE on the net of their group's tie cell
    check.expect(not seen & spares, f"spare flops on a chain: {sorted(seen & spares)}")
    for name in sorted(spares):
        tie_cell = name.rsplit("_", 1)[0] + "_tie"
        tie = [net for pin, net in cells.get(tie_cell, {}).items() if direction(tie_cell, pin) == "OUTPUT"]
        if not check.expect(len(tie) == 1, f"{name}: no tie cell {tie_cell} with one output net"):
            continue
        loose = [pin for pin in ("D", "SI", "SE") if cells.get(name, {}).get(pin) != tie[0]]
        check.expect(not loose, f"{name}: {' '.join(loose)} not on {tie[0]}")
    print(f"spare flops: {len(spares)}")

    if chains_file:
        listed = {}
        last = {}
        with open(chains_file) as handle:
            chain = None
            for line in handle:
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                if words[0] == "chain":
                    chain = int(words[1])
                    listed[chain] = 0
                else:
                    listed[chain] += 1
                    last[chain] = words[0]
        check.expect(listed == lengths, "the chain list does not match the placed design")
        patterns = settings["synchronizer_first_stages"]
        for chain, name in sorted(last.items()):
            check.expect(not any(fnmatch.fnmatchcase(name, p) for p in patterns),
                         f"chain {chain} ends on the synchronizer stage {name}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True, action="append",
                        help="Tcl settings file, given again for each file read after it")
    parser.add_argument("--floorplan", required=True, help="DEF after the scan swap, before placement")
    parser.add_argument("--placed", required=True, help="placed DEF")
    parser.add_argument("--chains", help="chain list written by the stitch")
    parser.add_argument("--used-spares", nargs="*", default=[], help="spare flops that a metal change put on a chain")
    parser.add_argument("--pin-side", type=pin_side, action="append", default=[],
                        help="PREFIX=SIDE for pins whose side differs from the plan's, such as pf_=south-west")
    parser.add_argument("--limits", help="limits file whose outline goals the placed design must meet")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms", "asap7", "lef"))
    args = parser.parse_args()

    check = Checker()
    for path in args.settings + [args.floorplan, args.placed] + ([args.limits] if args.limits else []):
        if not os.path.exists(path):
            print(f"FAIL missing {path}")
            return 1
    settings = {}
    for path in args.settings:
        settings.update(read_settings(path))
    masters = read_lef_masters(args.lef_dir)
    if not check.expect(masters, f"no LEF masters in {args.lef_dir}"):
        return 1

    floorplan = read_def(args.floorplan)
    missing = sorted({c.master for c in floorplan.components.values()} - set(masters))
    if not check.expect(not missing, f"masters without LEF: {missing}"):
        return 1
    percent = utilization(floorplan, masters)
    target, band = settings["target_utilization"], settings["utilization_band"]
    check.expect(abs(percent - target) <= band,
                 f"utilization at floorplan {percent:.1f}%, wanted {target} +- {band}%")
    print(f"utilization at floorplan: {percent:.1f}%")

    placed = read_def(args.placed)
    if args.limits:
        check_outline(placed, args.limits, check)
    check_macros(placed, masters, settings, check)
    check_pins(placed, settings, check, args.pin_side)
    check_layers(placed, settings, check)
    check_chains(placed, masters, settings, args.chains, check, set(args.used_spares))

    print(f"{check.passes} passed, {len(check.failures)} failed")
    return 1 if check.failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except KeyError as error:
        print(f"FAIL no setting {error}")
        sys.exit(1)
