#!/usr/bin/env python3
"""Small picture of a placed DEF: cell density, macros with halos, pins by interface, M7 bands."""

import argparse
import os
import struct
import sys
import zlib

from layout_def import core_box, read_def, read_lef_masters

SCALE = 3.0
BIN = 4
LEVELS = 10
FIRST_GREY = 11
MARGIN = 12
PALETTE = [
    (16, 16, 20),      # background
    (70, 70, 78),      # die and core outline
    (60, 84, 120),     # macro
    (150, 180, 220),   # macro edge
    (120, 120, 130),   # halo
    (150, 60, 170),    # M7 band mark
    (80, 200, 90),     # west pins
    (240, 150, 40),    # east pins
    (220, 70, 70),     # north pins
    (255, 255, 255),   # core_clk
    (235, 220, 90),    # macro pin edge
] + [(40 + 21 * level, 40 + 21 * level, 36 + 19 * level) for level in range(LEVELS)]
PIN_COLOURS = {"train_": 6, "fb_": 6, "pf_": 7}


def write_png(path, width, height, pixels):
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    raw = b"".join(b"\x00" + bytes(row) for row in pixels)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        handle.write(chunk(b"PLTE", b"".join(bytes(colour) for colour in PALETTE)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("png_file")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms", "asap7", "lef"))
    args = parser.parse_args()

    design = read_def(args.def_file)
    masters = read_lef_masters(args.lef_dir)
    die = design.die
    width = int((die[2] - die[0]) * SCALE) + 2 * MARGIN
    height = int((die[3] - die[1]) * SCALE) + 2 * MARGIN
    pixels = [[0] * width for _ in range(height)]

    def to_pixel(x, y):
        return int((x - die[0]) * SCALE) + MARGIN, height - 1 - (int((y - die[1]) * SCALE) + MARGIN)

    def fill(box, colour):
        x0, y1 = to_pixel(box[0], box[1])
        x1, y0 = to_pixel(box[2], box[3])
        for row in range(max(y0, 0), min(y1 + 1, height)):
            for column in range(max(x0, 0), min(x1 + 1, width)):
                pixels[row][column] = colour

    def outline(box, colour):
        x0, y1 = to_pixel(box[0], box[1])
        x1, y0 = to_pixel(box[2], box[3])
        for column in range(x0, x1 + 1):
            pixels[y0][column] = pixels[y1][column] = colour
        for row in range(y0, y1 + 1):
            pixels[row][x0] = pixels[row][x1] = colour

    # cell density on bins of BIN pixels, taps left out
    columns, rows = width // BIN + 1, height // BIN + 1
    coverage = [[0.0] * columns for _ in range(rows)]
    bin_area = (BIN / SCALE) ** 2
    for component in design.components.values():
        master = masters.get(component.master)
        if (master is None or master.kind.startswith("BLOCK") or "WELLTAP" in master.kind
                or component.status == "UNPLACED"):
            continue
        x0, y0, x1, y1 = component.box(masters)
        column, row = to_pixel((x0 + x1) / 2, (y0 + y1) / 2)
        coverage[row // BIN][column // BIN] += master.width * master.height
    for row in range(height):
        for column in range(width):
            density = coverage[row // BIN][column // BIN] / bin_area
            if density > 0:
                pixels[row][column] = FIRST_GREY + min(LEVELS - 1, int(density * LEVELS))

    outline(die, 1)
    outline(core_box(design), 1)

    for component in design.components.values():
        master = masters.get(component.master)
        if master is None or not master.kind.startswith("BLOCK"):
            continue
        box = component.box(masters)
        if component.halo:
            left, bottom, right, top = component.halo
            outline((box[0] - left, box[1] - bottom, box[2] + right, box[3] + top), 4)
        fill(box, 2)
        outline(box, 3)
        # pin edge: west for R0, east when mirrored
        pin_x = box[2] if component.orient == "MY" else box[0]
        column, _ = to_pixel(pin_x, box[1])
        _, top_row = to_pixel(pin_x, box[3])
        _, bottom_row = to_pixel(pin_x, box[1])
        for row in range(top_row, bottom_row + 1):
            for offset in (-1, 0, 1):
                if 0 <= column + offset < width:
                    pixels[row][column + offset] = 10

    # M7 bands as marks in the margin above and below the die
    for layer, box in design.layer_blockages:
        if layer != "M7":
            continue
        x0, _ = to_pixel(box[0], die[1])
        x1, _ = to_pixel(box[2], die[1])
        for row in list(range(2, MARGIN - 4)) + list(range(height - MARGIN + 4, height - 2)):
            for column in range(x0, min(x1 + 1, width)):
                pixels[row][column] = 5

    for pin in design.pins.values():
        if pin.x is None or pin.net in ("VDD", "VSS"):
            continue
        colour = 9 if pin.name == "core_clk" else next(
            (c for prefix, c in PIN_COLOURS.items() if pin.name.startswith(prefix)), 8)
        column, row = to_pixel(pin.x, pin.y)
        size = 3 if pin.name == "core_clk" else 1
        for dy in range(-size, size + 1):
            for dx in range(-size, size + 1):
                if 0 <= row + dy < height and 0 <= column + dx < width:
                    pixels[row + dy][column + dx] = colour

    write_png(args.png_file, width, height, pixels)
    print(f"wrote {args.png_file} ({width} x {height})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
