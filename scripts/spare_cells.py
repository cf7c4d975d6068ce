#!/usr/bin/env python3
"""Spare cells of a placed or routed DEF: where they stand, which are used, and how far they reach."""

import argparse
import csv
import math
import os
import re
import sys

from layout_def import ORIENTATIONS, read_lef_masters, read_settings

SPARE_NAME = re.compile(r"^spare_(ch\d+|\d+)_(\d+)_(\w+)$")
REGISTER = re.compile(r"^(SDF|DFF|ASYNC_DFF)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILL|DECAP)")
CLOCK_REPEATER = re.compile(r"^(BUF|INV|CKINV|HB)")
GRID = 0.001

# Statements outside the sections, and sections whose content the list does not need
HEADER_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW",
                     "TRACKS", "GCELLGRID", "HISTORY", "TECHNOLOGY", "NAMESCASESENSITIVE"}
SKIPPED_SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "NONDEFAULTRULES", "PINS", "BLOCKAGES",
                    "SPECIALNETS", "GROUPS", "REGIONS", "FILLS", "STYLES", "SCANCHAINS", "PINPROPERTIES"}


class DefError(Exception):
    pass


class Component:
    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.status = "UNPLACED"
        self.x = 0.0
        self.y = 0.0
        self.orient = "R0"

    def box(self, masters):
        master = masters[self.master]
        width, height = master.width, master.height
        if self.orient in ("R90", "R270", "MX90", "MY90"):
            width, height = height, width
        return (self.x, self.y, self.x + width, self.y + height)


class Design:
    def __init__(self):
        self.units = None
        self.rows = []
        self.components = {}
        self.nets = {}
        self.ended = False


def words_of(line):
    words = []
    for word in line.split():
        if len(word) > 1 and word.endswith(";"):
            words.extend((word[:-1], ";"))
        else:
            words.append(word)
    return words


def number(word, where):
    try:
        return float(word)
    except ValueError:
        raise DefError(f"{where}: '{word}' is not a number") from None


def parse_component(design, words, where):
    if len(words) < 3 or words[0] != "-":
        raise DefError(f"{where}: not a component: {' '.join(words[:6])}")
    component = Component(words[1], words[2])
    index = 3
    while index < len(words):
        if words[index] != "+" or index + 1 >= len(words):
            raise DefError(f"{where}: unexpected '{words[index]}' in component {component.name}")
        keyword = words[index + 1]
        index += 2
        if keyword in ("PLACED", "FIXED", "COVER"):
            point = words[index:index + 5]
            if len(point) < 5 or point[0] != "(" or point[3] != ")" or point[4] not in ORIENTATIONS:
                raise DefError(f"{where}: bad location of component {component.name}")
            component.status = keyword
            component.x = number(point[1], where) / design.units
            component.y = number(point[2], where) / design.units
            component.orient = ORIENTATIONS[point[4]]
            index += 5
        elif keyword == "UNPLACED":
            component.status = keyword
        elif keyword == "HALO":
            if index < len(words) and words[index] == "SOFT":
                index += 1
            for value in words[index:index + 4]:
                number(value, where)
            index += 4
        elif keyword in ("SOURCE", "WEIGHT", "REGION", "EEQMASTER"):
            index += 1
        elif keyword == "ROUTEHALO":
            index += 3
        elif keyword == "PROPERTY":
            while index < len(words) and words[index] != "+":
                index += 1
        else:
            raise DefError(f"{where}: unknown attribute '+ {keyword}' of component {component.name}")
    if index != len(words):
        raise DefError(f"{where}: component {component.name} ends early")
    design.components[component.name] = component


def parse_connections(words, where):
    """A net's head, '- name ( inst pin ) ...', up to its first option; returns name and pins."""
    if len(words) < 2 or words[0] != "-":
        raise DefError(f"{where}: not a net: {' '.join(words[:6])}")
    pins = []
    index = 2
    while index < len(words):
        if words[index] != "(":
            raise DefError(f"{where}: unexpected '{words[index]}' in net {words[1]}")
        close = index + 3
        if close < len(words) and words[close] == "+" and words[close + 1:close + 3] == ["SYNTHESIZED", ")"]:
            close += 2
        if close >= len(words) or words[close] != ")":
            raise DefError(f"{where}: unclosed connection in net {words[1]}")
        pins.append((words[index + 1], words[index + 2]))
        index = close + 1
    return words[1], pins


def read_def(path):
    design = Design()
    counts = {}
    section = None
    words = []
    depth = 0
    start = 0
    options = False

    def finish_net():
        name, pins = parse_connections(words, f"{path}:{start}")
        if name in design.nets:
            raise DefError(f"{path}:{start}: net {name} appears twice")
        design.nets[name] = pins

    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            stripped = line.strip()
            if not stripped or stripped.startswith("#"):
                continue
            where = f"{path}:{line_number}"

            if section in SKIPPED_SECTIONS:
                if stripped.split()[:2] == ["END", section]:
                    section = None
                continue

            # A net's routing and options run over many lines: only its closing semicolon matters.
            if section == "NETS" and options:
                if ";" in stripped:
                    if not stripped.endswith(";") or stripped.count(";") > 1:
                        raise DefError(f"{where}: text after the end of net {words[1]}")
                    finish_net()
                    words, options = [], False
                continue

            tokens = words_of(stripped)
            if section is not None and not words and tokens[0] == "END":
                if tokens != ["END", section]:
                    raise DefError(f"{where}: cannot parse '{stripped}' in {section}")
                found = len(design.components) if section == "COMPONENTS" else len(design.nets)
                if found != counts[section]:
                    raise DefError(f"{where}: {section} holds {found} entries, its header says {counts[section]}")
                section = None
                continue

            if section is None:
                head = tokens[0]
                if tokens == ["END", "DESIGN"]:
                    design.ended = True
                    continue
                if tokens == ["PROPERTYDEFINITIONS"]:
                    section = head
                    continue
                if head in SKIPPED_SECTIONS or head in ("COMPONENTS", "NETS"):
                    if len(tokens) != 3 or not tokens[1].isdigit() or tokens[2] != ";" or head in counts:
                        raise DefError(f"{where}: cannot parse '{stripped}'")
                    section = head
                    counts[head] = int(tokens[1])
                    continue
                if head not in HEADER_STATEMENTS or tokens[-1] != ";":
                    raise DefError(f"{where}: cannot parse '{stripped}'")
                if head == "UNITS":
                    if tokens[1:3] != ["DISTANCE", "MICRONS"] or not tokens[3].isdigit():
                        raise DefError(f"{where}: cannot parse '{stripped}'")
                    design.units = int(tokens[3])
                elif head == "ROW":
                    if design.units is None or len(tokens) < 13 or tokens[6] != "DO" or tokens[10] != "STEP":
                        raise DefError(f"{where}: cannot parse '{stripped}'")
                    x = number(tokens[3], where) / design.units
                    y = number(tokens[4], where) / design.units
                    step = number(tokens[11], where) / design.units
                    design.rows.append((x, y, x + int(tokens[7]) * step))
                continue

            if design.units is None:
                raise DefError(f"{where}: {section} before UNITS")
            if not words:
                start = line_number
                depth = 0
                if tokens[0] != "-":
                    raise DefError(f"{where}: cannot parse '{stripped}' in {section}")
            elif tokens[0] == "-":
                raise DefError(f"{path}:{start}: statement without its semicolon")

            if section == "COMPONENTS":
                words.extend(tokens)
                if words[-1] == ";":
                    if words.count(";") > 1:
                        raise DefError(f"{where}: two statements on one line")
                    parse_component(design, words[:-1], f"{path}:{start}")
                    words = []
                elif ";" in tokens:
                    raise DefError(f"{where}: text after a component's semicolon")
                continue

            # NETS: the connections, then options from the first '+' outside the parentheses
            for index, token in enumerate(tokens):
                if token == "(":
                    depth += 1
                elif token == ")":
                    depth -= 1
                elif token == "+" and depth == 0:
                    options = True
                    rest = tokens[index:]
                    if ";" in rest:
                        if rest[-1] != ";" or rest.count(";") > 1:
                            raise DefError(f"{where}: text after the end of net {words[1]}")
                        finish_net()
                        words, options = [], False
                    break
                elif token == ";":
                    if index != len(tokens) - 1:
                        raise DefError(f"{where}: text after the end of net {words[1]}")
                    finish_net()
                    words = []
                    break
                words.append(token)

    if section is not None or words:
        raise DefError(f"{path}: ends inside {section}")
    if not design.ended:
        raise DefError(f"{path}: no END DESIGN")
    for needed in ("COMPONENTS", "NETS"):
        if needed not in counts:
            raise DefError(f"{path}: no {needed} section")
    if not design.rows:
        raise DefError(f"{path}: no rows")
    return design


def read_spare_mix(path):
    """The spare_group list of the settings: kind and master, in placement order."""
    with open(path) as handle:
        match = re.search(r"^set spare_group \{([^}]*)\}", handle.read(), re.MULTILINE)
    if not match:
        raise DefError(f"{path}: no spare_group setting")
    words = match.group(1).split()
    if not words or len(words) % 2:
        raise DefError(f"{path}: spare_group is not a list of kind and master")
    return dict(zip(words[0::2], words[1::2]))


def overlaps(a, b):
    return a[0] < b[2] - GRID and a[2] > b[0] + GRID and a[1] < b[3] - GRID and a[3] > b[1] + GRID


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def core_box(design):
    ys = sorted({row[1] for row in design.rows})
    height = min((b - a for a, b in zip(ys, ys[1:])), default=0.27)
    return (min(row[0] for row in design.rows), ys[0], max(row[2] for row in design.rows), ys[-1] + height)


def pin_channels(design, masters, macros, limit):
    """Gaps under the limit between a mirrored macro and an unmirrored one east of it in the same row."""
    core = core_box(design)
    channels = []
    for west in macros:
        if west.orient != "MY":
            continue
        west_box = west.box(masters)
        for east in macros:
            if east.orient != "R0":
                continue
            east_box = east.box(masters)
            gap = east_box[0] - west_box[2]
            if not (0 < gap < limit) or abs(east_box[1] - west_box[1]) > GRID:
                continue
            if abs(west_box[1] - core[1]) <= GRID:
                bottom, top = core[1], max(west_box[3], east_box[3])
            else:
                bottom, top = min(west_box[1], east_box[1]), core[3]
            channels.append((west_box[2], bottom, east_box[0], top))
    return sorted(channels)


def clock_nets(design, masters, clock):
    """Nets of the clock up to its gates: the port's net and every repeater's output after it."""
    drivers = {}
    for net, pins in design.nets.items():
        for instance, pin in pins:
            drivers.setdefault(instance, {})[pin] = net
    root = next((net for net, pins in design.nets.items() if ("PIN", clock) in pins), None)
    if root is None:
        raise DefError(f"no net on the port {clock}")
    found = {root}
    queue = [root]
    while queue:
        net = queue.pop()
        for instance, pin in design.nets[net]:
            component = design.components.get(instance)
            if component is None or not CLOCK_REPEATER.match(component.master):
                continue
            directions = masters[component.master].pins
            if directions.get(pin) != "INPUT":
                continue
            for out_pin, out_net in drivers[instance].items():
                if directions.get(out_pin) == "OUTPUT" and out_net not in found:
                    found.add(out_net)
                    queue.append(out_net)
    return found


def spare_usage(design, masters, spares, clock):
    """Each spare's pins that are not in the unused state, as 'PIN=net'. A group's tie net is the one
    that its tie cell drives."""
    pin_nets = {}
    for net, pins in design.nets.items():
        for key in pins:
            pin_nets[key] = net
    clock_tree = clock_nets(design, masters, clock)
    tie_nets = {}
    for name, (group, kind) in spares.items():
        if kind == "tie":
            outputs = [p for p, d in masters[design.components[name].master].pins.items() if d == "OUTPUT"]
            tie_nets[group] = pin_nets.get((name, outputs[0])) if len(outputs) == 1 else None
    usage = {}
    for name, (group, kind) in spares.items():
        component = design.components[name]
        tie_net = tie_nets.get(group)
        connections = []
        for pin, direction in sorted(masters[component.master].pins.items()):
            net = pin_nets.get((name, pin))
            if direction == "INPUT":
                idle = net in clock_tree if (kind == "flop" and pin == "CLK") else (net == tie_net and net is not None)
                if not idle:
                    connections.append(f"{pin}={net or 'open'}")
            elif direction == "OUTPUT" and net is not None:
                loads = [key for key in design.nets[net] if key != (name, pin)]
                if kind == "tie":
                    idle = all(instance.startswith(group + "_") for instance, _ in loads)
                else:
                    idle = not loads
                if not idle:
                    connections.append(f"{pin}={net}")
        usage[name] = connections
    return usage


def reach(registers, targets):
    """Farthest register from its nearest target, as (distance, register, target)."""
    worst = (0.0, None, None)
    for register, (x, y) in registers.items():
        distance, target = min((math.hypot(x - tx, y - ty), name) for name, (tx, ty) in targets.items())
        if distance > worst[0]:
            worst = (distance, register, target)
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="placed or routed DEF")
    platform = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
    parser.add_argument("--lef-dir", default=os.path.join(platform, "lef"))
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--clock", default="core_clk", help="port whose ungated net clocks the spare flops")
    parser.add_argument("--csv", help="list of every spare cell")
    parser.add_argument("--summary", help="summary, also printed")
    parser.add_argument("--channel-groups", action="store_true",
                        help="the level places groups in its pin channels (spare_chN_P), so those may lie there")
    expect = parser.add_mutually_exclusive_group()
    expect.add_argument("--expect-unused", action="store_true", help="fail if any spare is used")
    expect.add_argument("--expect-used", metavar="LIST",
                        help="fail unless exactly these spares are used (names split by commas or spaces)")
    args = parser.parse_args()

    failures = []
    try:
        settings = read_settings(args.settings)
        mix = read_spare_mix(args.settings)
        absent = [name for name in ("macro_halo", "pin_channel") if name not in settings]
        if absent:
            raise DefError(f"{args.settings}: no {' '.join(absent)} setting")
        masters = read_lef_masters(args.lef_dir)
        if not masters:
            raise DefError(f"no LEF masters in {args.lef_dir}")
        design = read_def(args.design)
    except (OSError, DefError) as error:
        print(f"FAIL {error}")
        return 1

    missing = sorted({c.master for c in design.components.values()} - set(masters))
    if missing:
        print(f"FAIL masters without LEF: {missing}")
        return 1

    # spares by group, each checked against the mix
    spares = {}
    groups = {}
    for name, component in design.components.items():
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(name)
        if not match or match.group(3) not in mix:
            failures.append(f"{name} is not a spare of the mix")
            continue
        group = f"spare_{match.group(1)}_{match.group(2)}"
        kind = match.group(3)
        if component.master != mix[kind]:
            failures.append(f"{name} is a {component.master}, the mix has {mix[kind]}")
        if component.status == "UNPLACED":
            failures.append(f"{name} is not placed")
        spares[name] = (group, kind)
        groups.setdefault(group, {})[kind] = component
    if not spares:
        print(f"FAIL no spare cells in {args.design}")
        return 1
    for group, kinds in sorted(groups.items()):
        absent = [kind for kind in mix if kind not in kinds]
        if absent:
            failures.append(f"{group} lacks {' '.join(absent)}")

    try:
        usage = spare_usage(design, masters, spares, args.clock)
    except DefError as error:
        print(f"FAIL {error}")
        return 1
    used = sorted(name for name, connections in usage.items() if connections)

    # macros, halos and pin channels
    macros = [c for c in design.components.values() if masters[c.master].kind.startswith("BLOCK")]
    halo = settings["macro_halo"]
    halos = [(b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo) for b in (m.box(masters) for m in macros)]
    channels = pin_channels(design, masters, macros, 2 * settings["pin_channel"])
    in_halo = sorted(n for n in spares if any(overlaps(design.components[n].box(masters), h) for h in halos))
    in_channel = sorted(n for n in spares if any(overlaps(design.components[n].box(masters), c) for c in channels))
    for name in in_halo:
        failures.append(f"{name} lies in a macro halo")
    for name in in_channel:
        if not (args.channel_groups and name.startswith("spare_ch")):
            failures.append(f"{name} lies in a pin channel")

    # reach from every other register to the nearest flop and the nearest group's gates
    flops = {}
    gates = {}
    for group, kinds in groups.items():
        if "flop" in kinds:
            flops[group] = centre(kinds["flop"].box(masters))
        boxes = [c.box(masters) for kind, c in kinds.items() if kind not in ("flop", "tie")]
        if boxes:
            gates[group] = centre((min(b[0] for b in boxes), min(b[1] for b in boxes),
                                   max(b[2] for b in boxes), max(b[3] for b in boxes)))
    outside = {}
    inside = {}
    for name, component in design.components.items():
        if name in spares or not REGISTER.match(component.master):
            continue
        x, y = centre(component.box(masters))
        inner = any(c[0] <= x <= c[2] and c[1] <= y <= c[3] for c in channels)
        (inside if inner else outside)[name] = (x, y)
    if not outside or not flops or not gates:
        print("FAIL no registers or no spare flops and gates to measure the reach")
        return 1

    logic_cells = sum(1 for c in design.components.values()
                      if not PHYSICAL.match(c.master) and not masters[c.master].kind.startswith("BLOCK"))

    # expectations
    if args.expect_unused:
        for name in used:
            failures.append(f"{name} is used: {' '.join(usage[name])}")
    if args.expect_used is not None:
        wanted = set(args.expect_used.replace(",", " ").split())
        for name in sorted(wanted - set(spares)):
            failures.append(f"{name} is expected used but is no spare")
        for name in sorted(wanted & set(spares) - set(used)):
            failures.append(f"{name} is expected used but is not")
        for name in sorted(set(used) - wanted):
            failures.append(f"{name} is used but not expected: {' '.join(usage[name])}")

    if args.csv:
        with open(args.csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["instance", "master", "group", "kind", "x_um", "y_um", "state", "connections"])
            for name in sorted(spares):
                group, kind = spares[name]
                component = design.components[name]
                writer.writerow([name, component.master, group, kind, f"{component.x:.3f}", f"{component.y:.3f}",
                                 "used" if usage[name] else "unused", " ".join(usage[name])])

    # summary
    kinds = {}
    for group, kind in spares.values():
        kinds[kind] = kinds.get(kind, 0) + 1
    lines = [f"spare cells of {args.design}",
             f"groups {len(groups)}",
             f"cells {len(spares)} of {logic_cells} logic cells ({100.0 * len(spares) / logic_cells:.2f}%)"]
    for kind, master in mix.items():
        lines.append(f"  {kind:8} {master:24} {kinds.get(kind, 0)}")
    lines.append(f"used {len(used)}" + (f": {' '.join(used)}" if used else ""))
    for name in used:
        lines.append(f"  {name}: {' '.join(usage[name])}")
    for label, registers in (("outside", outside), ("inside", inside)):
        if not registers:
            lines.append(f"registers {label} the {len(channels)} pin channels: none")
            continue
        lines.append(f"registers {label} the {len(channels)} pin channels: {len(registers)}")
        for target, places in (("a spare flop", flops), ("a group's gates", gates)):
            distance, register, group = reach(registers, places)
            lines.append(f"  farthest from {target:15} {distance:5.1f} um ({register}, nearest {group})")
    lines.append(f"spares in a macro halo {len(in_halo)}, in a pin channel {len(in_channel)}")
    for failure in failures:
        lines.append(f"FAIL {failure}")
    lines.append("result " + ("FAIL" if failures else "PASS"))
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.summary:
        with open(args.summary, "w") as handle:
            handle.write(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
