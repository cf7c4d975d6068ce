#!/usr/bin/env python3
"""Summary picture of a final layout: named macros, pin groups, M7 bands and cell density."""

import argparse
import csv
import os
import re
import struct
import sys
import zlib

import numpy as np

from layout_def import core_box, read_def, read_lef_masters

# 5 by 9 font, rows 7 and 8 for descenders
GLYPH_ROWS = {
    " ": [".....", ".....", ".....", ".....", ".....", ".....", "....."],
    ",": [".....", ".....", ".....", ".....", ".....", ".##..", ".##..", "..#..", ".#..."],
    ".": [".....", ".....", ".....", ".....", ".....", ".##..", ".##.."],
    "-": [".....", ".....", ".....", ".###.", ".....", ".....", "....."],
    "%": ["##...", "##..#", "...#.", "..#..", ".#...", "#..##", "...##"],
    "(": ["...#.", "..#..", ".#...", ".#...", ".#...", "..#..", "...#."],
    ")": [".#...", "..#..", "...#.", "...#.", "...#.", "..#..", ".#..."],
    "/": ["....#", "....#", "...#.", "..#..", ".#...", "#....", "#...."],
    ":": [".....", ".##..", ".##..", ".....", ".##..", ".##..", "....."],
    "+": [".....", "..#..", "..#..", "#####", "..#..", "..#..", "....."],
    "0": [".###.", "#...#", "#..##", "#.#.#", "##..#", "#...#", ".###."],
    "1": ["..#..", ".##..", "..#..", "..#..", "..#..", "..#..", ".###."],
    "2": [".###.", "#...#", "....#", "...#.", "..#..", ".#...", "#####"],
    "3": ["####.", "....#", "....#", ".###.", "....#", "....#", "####."],
    "4": ["...#.", "..##.", ".#.#.", "#..#.", "#####", "...#.", "...#."],
    "5": ["#####", "#....", "####.", "....#", "....#", "#...#", ".###."],
    "6": ["..##.", ".#...", "#....", "####.", "#...#", "#...#", ".###."],
    "7": ["#####", "....#", "...#.", "..#..", ".#...", ".#...", ".#..."],
    "8": [".###.", "#...#", "#...#", ".###.", "#...#", "#...#", ".###."],
    "9": [".###.", "#...#", "#...#", ".####", "....#", "...#.", ".##.."],
    "A": [".###.", "#...#", "#...#", "#####", "#...#", "#...#", "#...#"],
    "B": ["####.", "#...#", "#...#", "####.", "#...#", "#...#", "####."],
    "C": [".###.", "#...#", "#....", "#....", "#....", "#...#", ".###."],
    "D": ["####.", "#...#", "#...#", "#...#", "#...#", "#...#", "####."],
    "E": ["#####", "#....", "#....", "####.", "#....", "#....", "#####"],
    "F": ["#####", "#....", "#....", "####.", "#....", "#....", "#...."],
    "G": [".###.", "#...#", "#....", "#.###", "#...#", "#...#", ".####"],
    "H": ["#...#", "#...#", "#...#", "#####", "#...#", "#...#", "#...#"],
    "I": [".###.", "..#..", "..#..", "..#..", "..#..", "..#..", ".###."],
    "J": ["..###", "...#.", "...#.", "...#.", "...#.", "#..#.", ".##.."],
    "K": ["#...#", "#..#.", "#.#..", "##...", "#.#..", "#..#.", "#...#"],
    "L": ["#....", "#....", "#....", "#....", "#....", "#....", "#####"],
    "M": ["#...#", "##.##", "#.#.#", "#.#.#", "#...#", "#...#", "#...#"],
    "N": ["#...#", "#...#", "##..#", "#.#.#", "#..##", "#...#", "#...#"],
    "O": [".###.", "#...#", "#...#", "#...#", "#...#", "#...#", ".###."],
    "P": ["####.", "#...#", "#...#", "####.", "#....", "#....", "#...."],
    "Q": [".###.", "#...#", "#...#", "#...#", "#.#.#", "#..#.", ".##.#"],
    "R": ["####.", "#...#", "#...#", "####.", "#.#..", "#..#.", "#...#"],
    "S": [".####", "#....", "#....", ".###.", "....#", "....#", "####."],
    "T": ["#####", "..#..", "..#..", "..#..", "..#..", "..#..", "..#.."],
    "U": ["#...#", "#...#", "#...#", "#...#", "#...#", "#...#", ".###."],
    "V": ["#...#", "#...#", "#...#", "#...#", "#...#", ".#.#.", "..#.."],
    "W": ["#...#", "#...#", "#...#", "#.#.#", "#.#.#", "#.#.#", ".#.#."],
    "X": ["#...#", "#...#", ".#.#.", "..#..", ".#.#.", "#...#", "#...#"],
    "Y": ["#...#", "#...#", ".#.#.", "..#..", "..#..", "..#..", "..#.."],
    "Z": ["#####", "....#", "...#.", "..#..", ".#...", "#....", "#####"],
    "a": [".....", ".....", ".###.", "....#", ".####", "#...#", ".####"],
    "b": ["#....", "#....", "####.", "#...#", "#...#", "#...#", "####."],
    "c": [".....", ".....", ".###.", "#....", "#....", "#...#", ".###."],
    "d": ["....#", "....#", ".####", "#...#", "#...#", "#...#", ".####"],
    "e": [".....", ".....", ".###.", "#...#", "#####", "#....", ".###."],
    "f": ["..##.", ".#..#", ".#...", "###..", ".#...", ".#...", ".#..."],
    "g": [".....", ".....", ".####", "#...#", "#...#", "#...#", ".####", "....#", ".###."],
    "h": ["#....", "#....", "#.##.", "##..#", "#...#", "#...#", "#...#"],
    "i": ["..#..", ".....", ".##..", "..#..", "..#..", "..#..", ".###."],
    "j": ["...#.", ".....", "..##.", "...#.", "...#.", "...#.", "...#.", "#..#.", ".##.."],
    "k": ["#....", "#....", "#..#.", "#.#..", "##...", "#.#..", "#..#."],
    "l": [".##..", "..#..", "..#..", "..#..", "..#..", "..#..", ".###."],
    "m": [".....", ".....", "##.#.", "#.#.#", "#.#.#", "#.#.#", "#.#.#"],
    "n": [".....", ".....", "#.##.", "##..#", "#...#", "#...#", "#...#"],
    "o": [".....", ".....", ".###.", "#...#", "#...#", "#...#", ".###."],
    "p": [".....", ".....", "####.", "#...#", "#...#", "#...#", "####.", "#....", "#...."],
    "q": [".....", ".....", ".####", "#...#", "#...#", "#...#", ".####", "....#", "....#"],
    "r": [".....", ".....", "#.##.", "##..#", "#....", "#....", "#...."],
    "s": [".....", ".....", ".####", "#....", ".###.", "....#", "####."],
    "t": [".#...", ".#...", "###..", ".#...", ".#...", ".#..#", "..##."],
    "u": [".....", ".....", "#...#", "#...#", "#...#", "#..##", ".##.#"],
    "v": [".....", ".....", "#...#", "#...#", "#...#", ".#.#.", "..#.."],
    "w": [".....", ".....", "#...#", "#...#", "#.#.#", "#.#.#", ".#.#."],
    "x": [".....", ".....", "#...#", ".#.#.", "..#..", ".#.#.", "#...#"],
    "y": [".....", ".....", "#...#", "#...#", "#...#", "#...#", ".####", "....#", ".###."],
    "z": [".....", ".....", "#####", "...#.", "..#..", ".#...", "#####"],
}
GLYPHS = {character: np.array([[c == "#" for c in row] for row in rows + ["....."] * (9 - len(rows))])
          for character, rows in GLYPH_ROWS.items()}

# Macro roles by instance name: label of the group and of the member
MACRO_ROLES = [
    (r"u_frontend\.u_table_(low|high)\.", "stream table"),
    (r"u_index\.g_way\[(\d+)\]\.", "index way"),
    (r"u_chain\.g_way\[(\d+)\]\.", "chain table"),
    (r"u_replay\.u_history\.g_bank\[(\d+)\]\.", "history bank"),
]

# Pin classes in label order, each with the colour of its interface group
PIN_CLASSES = [
    ("training", r"^train_", "west"),
    ("feedback", r"^fb_", "west"),
    ("request", r"^pf_(data|valid)", "request"),
    ("credit", r"^pf_credit", "request"),
    ("AHB", r"^ahb_", "north"),
    ("clocks", r"_clk$", "north"),
    ("resets", r"_rst_n$", "north"),
    ("scan", r"^scan_", "north"),
]
GROUP_COLOURS = {"west": (110, 220, 100), "request": (255, 160, 50), "north": (90, 210, 240)}
LABEL_GAP = 40.0
BAR_GAP = 6.0

BACKGROUND = (12, 12, 16)
CORE_EMPTY = (34, 34, 40)
DIE_EDGE = (110, 110, 120)
MACRO_FILL = (40, 78, 136)
MACRO_EDGE = (160, 200, 250)
BAND_COLOUR = (220, 60, 220)
BAND_ALPHA = 0.24
CAPTION_BAR = (120, 150, 200)
TEXT = (255, 255, 255)
SPARE_COLOUR = (150, 230, 150)
USED_SPARE_COLOUR = (255, 60, 60)
TEXT_EDGE = (0, 0, 0)
NOT_CELLS = ("BLOCK", "CORE WELLTAP", "CORE SPACER")


def grey(density):
    level = 50 + 190 * np.clip(density, 0.0, 1.0)
    return np.stack([level, level, level * 0.96], axis=-1)


def text_mask(text, scale):
    glyphs = [GLYPHS.get(character, GLYPHS[" "]) for character in text]
    rows = 9 if any(glyph[7:].any() for glyph in glyphs) else 7
    spaced = []
    for index, glyph in enumerate(glyphs):
        spaced.append(glyph[:rows])
        if index < len(glyphs) - 1:
            spaced.append(np.zeros((rows, 1), dtype=bool))
    mask = np.hstack(spaced)
    return np.kron(mask, np.ones((scale, scale), dtype=bool))


def block_mask(lines, scale):
    """Lines stacked and centred, one glyph row apart."""
    masks = [text_mask(line, scale) for line in lines]
    width = max(mask.shape[1] for mask in masks)
    gap = scale
    height = sum(mask.shape[0] for mask in masks) + gap * (len(masks) - 1)
    block = np.zeros((height, width), dtype=bool)
    row = 0
    for mask in masks:
        column = (width - mask.shape[1]) // 2
        block[row:row + mask.shape[0], column:column + mask.shape[1]] = mask
        row += mask.shape[0] + gap
    return block


def dilate(mask, radius):
    padded = np.pad(mask, radius)
    grown = np.zeros_like(padded)
    for dy in range(-radius, radius + 1):
        for dx in range(-radius, radius + 1):
            grown |= np.roll(np.roll(padded, dy, axis=0), dx, axis=1)
    return grown


class Canvas:
    def __init__(self, width, height):
        self.image = np.zeros((height, width, 3), dtype=float)
        self.image[:, :] = BACKGROUND
        self.height, self.width = height, width
        self.taken = []

    def fill(self, x0, y0, x1, y1, colour, alpha=1.0):
        x0, x1 = max(int(round(x0)), 0), min(int(round(x1)), self.width)
        y0, y1 = max(int(round(y0)), 0), min(int(round(y1)), self.height)
        if x1 > x0 and y1 > y0:
            area = self.image[y0:y1, x0:x1]
            area[:] = area * (1 - alpha) + np.array(colour) * alpha

    def frame(self, x0, y0, x1, y1, colour, thickness=1):
        self.fill(x0, y0, x1, y0 + thickness, colour)
        self.fill(x0, y1 - thickness, x1, y1, colour)
        self.fill(x0, y0, x0 + thickness, y1, colour)
        self.fill(x1 - thickness, y0, x1, y1, colour)

    def stamp(self, mask, left, top, colour, edge=TEXT_EDGE, radius=2):
        """Text mask with a dark rim so that it reads over any background."""
        left, top = int(round(left)), int(round(top))
        rim = dilate(mask, radius)
        for layer, paint in ((rim, edge), (np.pad(mask, radius), colour)):
            height, width = layer.shape
            y0, x0 = top - radius, left - radius
            ys0, xs0 = max(0, -y0), max(0, -x0)
            ys1, xs1 = min(height, self.height - y0), min(width, self.width - x0)
            if ys1 <= ys0 or xs1 <= xs0:
                continue
            part = layer[ys0:ys1, xs0:xs1]
            self.image[y0 + ys0:y0 + ys1, x0 + xs0:x0 + xs1][part] = paint
        self.taken.append((left - radius, top - radius, left + mask.shape[1] + radius,
                           top + mask.shape[0] + radius))

    def free(self, left, top, width, height):
        return all(left + width <= x0 or left >= x1 or top + height <= y0 or top >= y1
                   for x0, y0, x1, y1 in self.taken)

    def save(self, path):
        rows = np.clip(np.round(self.image), 0, 255).astype(np.uint8).reshape(self.height, -1)
        # PNG filter 2 (difference to the row above) packs the long flat runs well
        up = rows.copy()
        up[1:] = rows[1:] - rows[:-1]
        raw = b"".join(b"\x02" + row.tobytes() for row in up)

        def chunk(kind, data):
            body = kind + data
            return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

        with open(path, "wb") as handle:
            handle.write(b"\x89PNG\r\n\x1a\n")
            handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)))
            handle.write(chunk(b"tEXt", b"Software\0scripts/layout_summary.py"))
            handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
            handle.write(chunk(b"IEND", b""))


def macro_role(name):
    plain = name.replace("\\", "")
    for pattern, role in MACRO_ROLES:
        match = re.search(pattern, plain)
        if match:
            return role, match.group(1)
    return plain.split(".")[0].removeprefix("u_"), ""


def two_lines(text):
    words = text.split()
    if len(words) < 2:
        return None
    splits = [(" ".join(words[:i]), " ".join(words[i:])) for i in range(1, len(words))]
    return list(min(splits, key=lambda pair: max(len(pair[0]), len(pair[1]))))


def fit_label(options, width, height, scales):
    """First of the line sets that fits the box, at the largest scale, upright before turned."""
    for lines in options:
        for scale in scales:
            block = block_mask(lines, scale)
            if block.shape[1] <= width and block.shape[0] <= height:
                return block
            if block.shape[0] <= width and block.shape[1] <= height:
                return np.rot90(block)
    return None


def pin_side(pin, die):
    distances = {"west": pin.x - die[0], "east": die[2] - pin.x,
                 "south": pin.y - die[1], "north": die[3] - pin.y}
    return min(distances, key=distances.get)


def split(pins, gap):
    """Runs of sorted positions, broken where two stand more than gap apart."""
    runs = [[pins[0]]]
    for pin in pins[1:]:
        if pin[0] - runs[-1][-1][0] > gap:
            runs.append([])
        runs[-1].append(pin)
    return runs


def pin_clusters(design):
    """Signal pins by edge and interface group, one label for each run of them."""
    by_edge = {}
    for pin in design.pins.values():
        if pin.x is None or pin.net in ("VDD", "VSS"):
            continue
        name = pin.name.replace("\\", "")
        entry = next(((label, group) for label, pattern, group in PIN_CLASSES if re.search(pattern, name)),
                     ("other", "north"))
        side = pin_side(pin, design.die)
        along = pin.y if side in ("west", "east") else pin.x
        by_edge.setdefault((side, entry[1]), []).append((along, entry[0]))
    return [(side, group, run) for (side, group), pins in sorted(by_edge.items())
            for run in split(sorted(pins), LABEL_GAP)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("png_file")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms", "asap7", "lef"))
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--bin", type=float, default=4.32, help="density bin edge in um")
    parser.add_argument("--spares", help="spare list (scripts/spare_cells.py CSV): groups are outlined, used spares marked")
    args = parser.parse_args()

    design = read_def(args.def_file)
    masters = read_lef_masters(args.lef_dir)
    die = design.die
    core = core_box(design)

    # Canvas with margins for the pin labels and a legend row
    side_margin, top_margin, bottom_margin, legend_height = 74, 78, 78, 52
    if args.spares:
        legend_height += 40
    scale = (args.width - 2 * side_margin) / (die[2] - die[0])

    # A group named below the south edge takes a row of its own under the pins' labels
    for component in design.components.values():
        master = masters.get(component.master)
        if master is None or not master.kind.startswith("BLOCK"):
            continue
        x0, y0, x1, y1 = component.box(masters)
        if die[3] - y1 > y0 - die[1]:
            full = " ".join(macro_role(component.name)).strip()
            options = [[full]] + ([two_lines(full)] if two_lines(full) else [])
            if fit_label(options, (x1 - x0) * scale - 6, (y1 - y0) * scale - 6, (4, 3)) is None:
                bottom_margin += 60
                break
    height = int(round((die[3] - die[1]) * scale)) + top_margin + bottom_margin + legend_height
    canvas = Canvas(args.width, height)

    def px(x, y):
        return side_margin + (x - die[0]) * scale, top_margin + (die[3] - y) * scale

    def fill_box(box, colour, alpha=1.0):
        x0, y1 = px(box[0], box[1])
        x1, y0 = px(box[2], box[3])
        canvas.fill(x0, y0, x1, y1, colour, alpha)

    def frame_box(box, colour, thickness=1):
        x0, y1 = px(box[0], box[1])
        x1, y0 = px(box[2], box[3])
        canvas.frame(int(round(x0)), int(round(y0)), int(round(x1)), int(round(y1)), colour, thickness)

    macros = []
    for name, component in sorted(design.components.items()):
        master = masters.get(component.master)
        if master is not None and master.kind.startswith("BLOCK"):
            box = component.box(masters)
            halo = component.halo or (0, 0, 0, 0)
            keepout = (box[0] - halo[0], box[1] - halo[1], box[2] + halo[2], box[3] + halo[3])
            macros.append((name, box, keepout))

    # Cell density: cell area per bin over the bin's area outside macros and halos
    fill_box(core, CORE_EMPTY)
    columns = int(np.ceil((core[2] - core[0]) / args.bin))
    rows = int(np.ceil((core[3] - core[1]) / args.bin))
    cell_area = np.zeros((rows, columns))
    for component in design.components.values():
        master = masters.get(component.master)
        if master is None or component.status == "UNPLACED" or master.kind.startswith(NOT_CELLS):
            continue
        x0, y0, x1, y1 = component.box(masters)
        column = min(int(((x0 + x1) / 2 - core[0]) / args.bin), columns - 1)
        row = min(int(((y0 + y1) / 2 - core[1]) / args.bin), rows - 1)
        cell_area[row, column] += master.width * master.height
    edges_x = core[0] + args.bin * np.arange(columns + 1)
    edges_y = core[1] + args.bin * np.arange(rows + 1)
    edges_x[-1], edges_y[-1] = core[2], core[3]
    free_area = np.outer(np.diff(edges_y), np.diff(edges_x))
    for _, _, keepout in macros:
        overlap_x = np.clip(np.minimum(edges_x[1:], keepout[2]) - np.maximum(edges_x[:-1], keepout[0]), 0, None)
        overlap_y = np.clip(np.minimum(edges_y[1:], keepout[3]) - np.maximum(edges_y[:-1], keepout[1]), 0, None)
        free_area -= np.outer(overlap_y, overlap_x)
    # Bins mostly covered by a macro would show a few cells as a full bin, so they stay empty
    usable = free_area > 0.25 * args.bin ** 2
    density = np.where(usable, cell_area / np.maximum(free_area, 1e-9), 0.0)
    colours = grey(density)
    for row in range(rows):
        for column in range(columns):
            if usable[row, column]:
                fill_box((edges_x[column], edges_y[row], edges_x[column + 1], edges_y[row + 1]),
                         colours[row, column])

    # Macros
    for _, box, _ in macros:
        fill_box(box, MACRO_FILL)
        frame_box(box, MACRO_EDGE, 2)

    # M7 bands over everything inside the die
    bands = [box for layer, box in design.layer_blockages if layer == "M7"]
    for box in bands:
        fill_box(box, BAND_COLOUR, BAND_ALPHA)
    frame_box(die, DIE_EDGE, 2)

    # Spare groups as outlines, and the spares that the level uses as marks with a ring
    used_spares = 0
    if args.spares:
        groups = {}
        used = []
        with open(args.spares) as handle:
            for row in csv.DictReader(handle):
                component = design.components.get(row["instance"])
                if component is None:
                    raise SystemExit(f"layout_summary: spare {row['instance']} is not in {args.def_file}")
                box = component.box(masters)
                group = groups.setdefault(row["group"], list(box))
                group[:] = [min(group[0], box[0]), min(group[1], box[1]), max(group[2], box[2]), max(group[3], box[3])]
                if row["state"] == "used":
                    used.append(box)
        if not groups:
            raise SystemExit(f"layout_summary: {args.spares} lists no spares")
        for box in groups.values():
            frame_box((box[0] - 1.0, box[1] - 1.0, box[2] + 1.0, box[3] + 1.0), SPARE_COLOUR, 1)
        for box in used:
            x, y = px((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
            canvas.fill(x - 3, y - 3, x + 3, y + 3, USED_SPARE_COLOUR)
            canvas.frame(int(x - 9), int(y - 9), int(x + 9), int(y + 9), USED_SPARE_COLOUR, 2)
        used_spares = len(used)

    # Macro names by role, turned where the macro is narrow
    captions = {}
    for name, box, _ in macros:
        role, member = macro_role(name)
        full = f"{role} {member}".strip()
        x0, y1 = px(box[0], box[1])
        x1, y0 = px(box[2], box[3])
        room_x, room_y = x1 - x0 - 6, y1 - y0 - 6
        options = [[full]] + ([two_lines(full)] if two_lines(full) else [])
        block = fit_label(options, room_x, room_y, (4, 3))
        if block is None and member:
            block = fit_label([[member]], room_x, room_y, (4, 3))
            captions.setdefault(role, []).append(box)
        if block is None:
            continue
        canvas.stamp(block, (x0 + x1 - block.shape[1]) / 2, (y0 + y1 - block.shape[0]) / 2, TEXT)

    # Pins: a tick per pin, a bar per close run of them, and their classes as the label
    tick, bar_offset, bar_width, label_offset = 10, 14, 7, 28
    for side, group, pins in pin_clusters(design):
        colour = GROUP_COLOURS[group]
        for along, _ in pins:
            if side in ("west", "east"):
                _, y = px(die[0], along)
                x = px(die[0] if side == "west" else die[2], 0)[0]
                x0 = x - tick if side == "west" else x
                canvas.fill(x0, y - 1, x0 + tick, y + 1, colour)
            else:
                x, _ = px(along, die[1])
                y = px(0, die[3] if side == "north" else die[1])[1]
                y0 = y - tick if side == "north" else y
                canvas.fill(x - 1, y0, x + 1, y0 + tick, colour)
        for run in split(pins, BAR_GAP):
            low, high = run[0][0], run[-1][0]
            if side in ("west", "east"):
                _, top = px(die[0], high)
                _, bottom = px(die[0], low)
                x = px(die[0] if side == "west" else die[2], 0)[0]
                x0 = x - bar_offset - bar_width if side == "west" else x + bar_offset
                canvas.fill(x0, top - 2, x0 + bar_width, bottom + 2, colour)
            else:
                left, _ = px(low, 0)
                right, _ = px(high, 0)
                y = px(0, die[3] if side == "north" else die[1])[1]
                y0 = y - bar_offset - bar_width if side == "north" else y + bar_offset
                canvas.fill(left - 2, y0, right + 2, y0 + bar_width, colour)
        low, high = pins[0][0], pins[-1][0]
        present = {label for _, label in pins}
        text = ", ".join(label for label in [entry[0] for entry in PIN_CLASSES] + ["other"] if label in present)
        mask = text_mask(text, 4)
        if side == "west":
            _, top = px(die[0], high)
            _, bottom = px(die[0], low)
            left = px(die[0], 0)[0]
            mask = np.rot90(mask)
            place = (left - label_offset - mask.shape[1], (top + bottom - mask.shape[0]) / 2)
        elif side == "east":
            _, top = px(die[2], high)
            _, bottom = px(die[2], low)
            right = px(die[2], 0)[0]
            mask = np.rot90(mask, -1)
            place = (right + label_offset, (top + bottom - mask.shape[0]) / 2)
        else:
            left, _ = px(low, 0)
            right, _ = px(high, 0)
            edge = px(0, die[3] if side == "north" else die[1])[1]
            top = edge - label_offset - mask.shape[0] if side == "north" else edge + label_offset
            place = ((left + right - mask.shape[1]) / 2, top)
        left = min(max(place[0], 4), canvas.width - mask.shape[1] - 4)
        top = min(max(place[1], 4), canvas.height - mask.shape[0] - 4)
        canvas.stamp(mask, left, top, colour)

    # Legend
    swatch, ramp = 28, 100
    parts = [("box", swatch * 2), ("text", "M7 bands"), ("gap", 24), ("text", "0"), ("ramp", ramp),
             ("text", "100%"), ("gap", 8), ("text", f"cell area per {args.bin:g} um bin")]
    masks = [text_mask(value, 4) if kind == "text" else None for kind, value in parts]
    widths = [mask.shape[1] + 16 if mask is not None else value + 8 for (_, value), mask in zip(parts, masks)]
    left = max(6, (canvas.width - sum(widths)) // 2)
    legend_top = canvas.height - legend_height + 8
    steps = grey(np.linspace(0, 1, ramp))
    for (kind, value), mask, width in zip(parts, masks, widths):
        if kind == "box":
            canvas.fill(left, legend_top, left + value, legend_top + swatch, grey(0.6))
            canvas.fill(left, legend_top, left + value, legend_top + swatch, BAND_COLOUR, BAND_ALPHA)
        elif kind == "ramp":
            for offset in range(ramp):
                canvas.fill(left + offset, legend_top, left + offset + 1, legend_top + swatch, steps[offset])
        elif kind == "spare":
            canvas.frame(left, legend_top, left + value, legend_top + swatch, SPARE_COLOUR, 2)
        elif kind == "used":
            canvas.fill(left + value // 2 - 3, legend_top + swatch // 2 - 3, left + value // 2 + 3,
                        legend_top + swatch // 2 + 3, USED_SPARE_COLOUR)
            canvas.frame(left, legend_top, left + value, legend_top + swatch, USED_SPARE_COLOUR, 2)
        elif kind == "text":
            canvas.stamp(mask, left + 8, legend_top + swatch - 28, TEXT, radius=1)
        left += width

    # second legend row for the spares
    if args.spares:
        row = [("spare", swatch), ("text", "spare group"), ("gap", 24), ("used", swatch), ("text", "used spare")]
        masks = [text_mask(value, 4) if kind == "text" else None for kind, value in row]
        widths = [mask.shape[1] + 16 if mask is not None else value + 8 for (_, value), mask in zip(row, masks)]
        left = max(6, (canvas.width - sum(widths)) // 2)
        legend_top += 40
        for (kind, value), mask, width in zip(row, masks, widths):
            if kind == "spare":
                canvas.frame(left, legend_top, left + value, legend_top + swatch, SPARE_COLOUR, 2)
            elif kind == "used":
                middle_x, middle_y = left + value // 2, legend_top + swatch // 2
                canvas.fill(middle_x - 3, middle_y - 3, middle_x + 3, middle_y + 3, USED_SPARE_COLOUR)
                canvas.frame(left, legend_top, left + value, legend_top + swatch, USED_SPARE_COLOUR, 2)
            elif kind == "text":
                canvas.stamp(mask, left + 8, legend_top + swatch - 28, TEXT, radius=1)
            left += width

    # Group names that did not fit their macros, in the margin beside the group
    for role, boxes in sorted(captions.items()):
        x0 = min(box[0] for box in boxes)
        x1 = max(box[2] for box in boxes)
        north = die[3] - max(box[3] for box in boxes) < min(box[1] for box in boxes) - die[1]
        mask = text_mask(role, 4)
        left = min(max((px(x0, 0)[0] + px(x1, 0)[0] - mask.shape[1]) / 2, 4), canvas.width - mask.shape[1] - 4)
        edge = px(0, die[3] if north else die[1])[1]
        top = edge - label_offset - mask.shape[0] if north else edge + label_offset
        step = -(mask.shape[0] + 8) if north else mask.shape[0] + 8
        while not canvas.free(left, top, mask.shape[1], mask.shape[0]) and 0 < top < canvas.height:
            top += step
        canvas.fill(px(x0, 0)[0], edge - bar_offset - 2 if north else edge + bar_offset,
                    px(x1, 0)[0], edge - bar_offset if north else edge + bar_offset + 2, CAPTION_BAR)
        canvas.stamp(mask, left, top, TEXT)

    canvas.save(args.png_file)
    print(f"layout_summary: {args.png_file} ({canvas.width} x {canvas.height}), {len(macros)} macros, "
          f"{len(bands)} M7 bands, peak bin density {density.max():.2f}, {used_spares} used spares marked")
    return 0


if __name__ == "__main__":
    sys.exit(main())
