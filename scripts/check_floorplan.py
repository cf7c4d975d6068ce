#!/usr/bin/env python3
"""Holds the placed design to the floorplan and scan targets of the plan."""

import argparse
import fnmatch
import math
import os
import sys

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


def macro_groups(design, masters, check):
    groups = {}
    for label, master, prefix, count, row in MACRO_GROUPS:
        found = sorted((c for c in design.components.values()
                        if c.master == master and plain(c.name).startswith(prefix)),
                       key=lambda c: plain(c.name))
        check.expect(len(found) == count, f"{label}: {len(found)} macros, expected {count}")
        groups[label] = (found, row)
    others = [c for c in design.components.values()
              if masters.get(c.master) and masters[c.master].kind.startswith("BLOCK")
              and not any(c in found for found, _ in groups.values())]
    check.expect(not others, f"macros outside the plan: {[plain(c.name) for c in others]}")
    return groups


def check_macros(design, masters, settings, check):
    core = core_box(design)
    die = design.die
    groups = macro_groups(design, masters, check)
    halo = settings["macro_halo"]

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
                check.expect(0 <= core[3] - y1 <= FLUSH, f"{name} is not flush with the north edge")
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

    # keep-outs: no standard cell in a macro's halo
    boxes = []
    for macro in north + south:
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
    print(f"macros: {len(north)} north, {len(south)} south, south-west free {west_free:.2f} um, "
          f"logic band {band:.2f} um")


def utilization(design, masters):
    core = core_box(design)
    area = 0.0
    for component in design.components.values():
        master = masters[component.master]
        area += master.width * master.height
    return 100.0 * area / ((core[2] - core[0]) * (core[3] - core[1]))


def check_pins(design, settings, check, pin_sides=()):
    die = design.die
    middle = (die[0] + die[2]) / 2
    edges = list(pin_sides) + PIN_EDGES
    counts = {}
    for pin in design.pins.values():
        if pin.net in ("VDD", "VSS"):
            continue
        edge = None
        if pin.x is not None and pin.shape:
            x0, y0 = pin.x + pin.shape[0], pin.y + pin.shape[1]
            x1, y1 = pin.x + pin.shape[2], pin.y + pin.shape[3]
            if abs(x0 - die[0]) <= GRID:
                edge = "west"
            elif abs(x1 - die[2]) <= GRID:
                edge = "east"
            elif abs(y1 - die[3]) <= GRID:
                edge = "north"
            elif abs(y0 - die[1]) <= GRID:
                edge = "south"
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
    parser.add_argument("--settings", required=True)
    parser.add_argument("--floorplan", required=True, help="DEF after the scan swap, before placement")
    parser.add_argument("--placed", required=True, help="placed DEF")
    parser.add_argument("--chains", help="chain list written by the stitch")
    parser.add_argument("--used-spares", nargs="*", default=[], help="spare flops that a metal change put on a chain")
    parser.add_argument("--pin-side", type=pin_side, action="append", default=[],
                        help="PREFIX=SIDE for pins whose side differs from the plan's, such as pf_=south-west")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms", "asap7", "lef"))
    args = parser.parse_args()

    check = Checker()
    for path in (args.settings, args.floorplan, args.placed):
        if not os.path.exists(path):
            print(f"FAIL missing {path}")
            return 1
    settings = read_settings(args.settings)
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
    check_macros(placed, masters, settings, check)
    check_pins(placed, settings, check, args.pin_side)
    check_layers(placed, settings, check)
    check_chains(placed, masters, settings, args.chains, check, set(args.used_spares))

    print(f"{check.passes} passed, {len(check.failures)} failed")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
