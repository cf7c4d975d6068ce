"""Reader for the parts of DEF and LEF that the floorplan check and the layout picture use."""

import glob
import os
import re

SECTIONS = ("COMPONENTS", "PINS", "BLOCKAGES", "NETS", "SPECIALNETS", "VIAS", "NONDEFAULTRULES",
            "GROUPS", "REGIONS", "FILLS", "PROPERTYDEFINITIONS", "SPECIALNETS")
ORIENTATIONS = {"N": "R0", "S": "R180", "W": "R90", "E": "R270",
                "FN": "MY", "FS": "MX", "FW": "MX90", "FE": "MY90"}


class Master:
    def __init__(self, name):
        self.name = name
        self.width = 0.0
        self.height = 0.0
        self.kind = ""
        self.pins = {}


class Component:
    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.status = "UNPLACED"
        self.x = 0.0
        self.y = 0.0
        self.orient = "R0"
        self.halo = None

    def box(self, masters):
        master = masters[self.master]
        width, height = master.width, master.height
        if self.orient in ("R90", "R270", "MX90", "MY90"):
            width, height = height, width
        return (self.x, self.y, self.x + width, self.y + height)


class Pin:
    def __init__(self, name):
        self.name = name
        self.net = name
        self.direction = ""
        self.layer = ""
        self.x = None
        self.y = None


class Design:
    def __init__(self):
        self.units = 1000
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.layer_blockages = []
        self.placement_blockages = []
        self.nets = {}


def read_settings(path):
    """Plain 'set name value' lines of a Tcl settings file."""
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(.*?)\s*$", line)
            if not match:
                continue
            name, value = match.groups()
            if value.startswith("{") and value.endswith("}"):
                settings[name] = value[1:-1].split()
                continue
            try:
                settings[name] = float(value) if "." in value else int(value)
            except ValueError:
                settings[name] = value
    return settings


def read_lef_masters(lef_dir):
    masters = {}
    for path in sorted(glob.glob(os.path.join(lef_dir, "*.lef"))):
        master = None
        pin = None
        with open(path, errors="replace") as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = Master(words[1])
                    masters[master.name] = master
                elif master is None:
                    continue
                elif words[0] == "SIZE":
                    master.width = float(words[1])
                    master.height = float(words[3])
                elif words[0] == "CLASS" and pin is None:
                    master.kind = " ".join(w for w in words[1:] if w != ";")
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    master.pins[pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == master.name:
                        master = None
    return masters


def _statements(path):
    """DEF statements, each a list of words up to its semicolon."""
    with open(path) as handle:
        words = []
        for line in handle:
            if line.lstrip().startswith("#"):
                continue
            for word in line.split():
                if word == ";":
                    yield words
                    words = []
                else:
                    words.append(word)


def read_def(path):
    design = Design()
    section = None
    for words in _statements(path):
        if not words:
            continue
        while words:
            if words[0] == "END" and len(words) >= 2 and words[1] == section:
                section = None
                words = words[2:]
            elif words[0] in SECTIONS and len(words) >= 2 and re.match(r"\d", words[1]):
                section = words[0]
                words = words[2:]
            else:
                break
        if not words:
            continue
        head = words[0]
        if section is None:
            if head == "UNITS":
                design.units = int(words[3])
            elif head == "DIEAREA":
                numbers = [float(w) / design.units for w in words if re.match(r"-?\d", w)]
                xs, ys = numbers[0::2], numbers[1::2]
                design.die = (min(xs), min(ys), max(xs), max(ys))
            elif head == "ROW":
                site = words[2]
                x, y = float(words[3]) / design.units, float(words[4]) / design.units
                count_x = int(words[7]) if len(words) > 7 and words[6] == "DO" else 1
                step = float(words[11]) / design.units if len(words) > 11 else 0.0
                design.rows.append((site, x, y, x + count_x * step))
        elif section == "COMPONENTS" and head == "-":
            _component(design, words)
        elif section == "PINS" and head == "-":
            _pin(design, words)
        elif section == "BLOCKAGES" and head == "-":
            _blockage(design, words)
        elif section == "NETS" and head == "-":
            _net(design, words)
    return design


def _component(design, words):
    component = Component(words[1], words[2])
    index = 3
    while index < len(words):
        word = words[index]
        if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
            component.status = word
            component.x = float(words[index + 2]) / design.units
            component.y = float(words[index + 3]) / design.units
            component.orient = ORIENTATIONS.get(words[index + 5], words[index + 5])
            index += 6
        elif word == "HALO":
            values = []
            index += 1
            while index < len(words) and re.match(r"-?\d", words[index]):
                values.append(float(words[index]) / design.units)
                index += 1
            component.halo = tuple(values)
        else:
            index += 1
    design.components[component.name] = component


def _pin(design, words):
    pin = Pin(words[1])
    index = 2
    shape = None
    while index < len(words):
        word = words[index]
        if word == "NET":
            pin.net = words[index + 1]
        elif word == "DIRECTION":
            pin.direction = words[index + 1]
        elif word == "LAYER":
            pin.layer = words[index + 1]
            shape = [float(w) / design.units for w in words[index + 2:index + 10]
                     if re.match(r"-?\d", w)][:4]
        elif word in ("PLACED", "FIXED") and words[index + 1] == "(":
            pin.x = float(words[index + 2]) / design.units
            pin.y = float(words[index + 3]) / design.units
        index += 1
    pin.shape = shape
    design.pins[pin.name] = pin


def _blockage(design, words):
    kind = None
    layer = None
    partial = None
    index = 0
    while index < len(words):
        word = words[index]
        if word == "LAYER":
            kind, layer = "layer", words[index + 1]
        elif word == "PLACEMENT":
            kind = "placement"
        elif word == "PARTIAL":
            partial = float(words[index + 1])
        elif word == "RECT":
            box = tuple(float(w) / design.units for w in
                        (words[index + 2], words[index + 3], words[index + 6], words[index + 7]))
            if kind == "layer":
                design.layer_blockages.append((layer, box))
            else:
                design.placement_blockages.append((box, partial))
            index += 8
            continue
        index += 1


def _net(design, words):
    name = words[1]
    pins = []
    index = 2
    while index < len(words):
        if words[index] == "(":
            pins.append((words[index + 1], words[index + 2]))
            index += 4
        elif words[index] in ("+", "-") and index > 2:
            break
        else:
            index += 1
    design.nets[name] = pins


def core_box(design):
    """The core is the extent of the standard cell rows."""
    xs0 = [row[1] for row in design.rows]
    xs1 = [row[3] for row in design.rows]
    ys = [row[2] for row in design.rows]
    height = min(b - a for a, b in zip(sorted(set(ys)), sorted(set(ys))[1:]))
    return (min(xs0), min(ys), max(xs1), max(ys) + height)
