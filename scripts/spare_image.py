#!/usr/bin/env python3
"""Picture of a whole level with its spare clusters, and at the top the ECO cells' places."""

import argparse
import csv
import math
import struct
import sys
import zlib
from collections import defaultdict

import numpy

from layout_cells import LayoutError, is_standard_cell, read_def, read_lef_macros, spare_key

WHITE = (255, 255, 255)
ROW_GREY = (236, 236, 236)
MACRO_GREY = (205, 205, 205)
MACRO_EDGE = (150, 150, 150)
CELL_BLUE = numpy.array((70, 110, 190), dtype=float)
SPARE_FILL = (255, 120, 0)
SPARE_EDGE = (120, 40, 0)
ECO_COLOURS = {"partition_index": (0, 170, 60), "partition_disable": (200, 0, 200)}

# 5 x 7 glyphs, one row a string
GLYPHS = {
    "0": ["01110", "10001", "10011", "10101", "11001", "10001", "01110"],
    "1": ["00100", "01100", "00100", "00100", "00100", "00100", "01110"],
    "2": ["01110", "10001", "00001", "00010", "00100", "01000", "11111"],
    "3": ["11110", "00001", "00001", "01110", "00001", "00001", "11110"],
    "4": ["00010", "00110", "01010", "10010", "11111", "00010", "00010"],
    "5": ["11111", "10000", "11110", "00001", "00001", "10001", "01110"],
    "6": ["00110", "01000", "10000", "11110", "10001", "10001", "01110"],
    "7": ["11111", "00001", "00010", "00100", "01000", "01000", "01000"],
    "8": ["01110", "10001", "10001", "01110", "10001", "10001", "01110"],
    "9": ["01110", "10001", "10001", "01111", "00001", "00010", "01100"],
    ".": ["00000", "00000", "00000", "00000", "00000", "01100", "01100"],
    " ": ["00000"] * 7,
    "A": ["01110", "10001", "10001", "11111", "10001", "10001", "10001"],
    "C": ["01110", "10001", "10000", "10000", "10000", "10001", "01110"],
    "E": ["11111", "10000", "10000", "11110", "10000", "10000", "11111"],
    "L": ["10000", "10000", "10000", "10000", "10000", "10000", "11111"],
    "O": ["01110", "10001", "10001", "10001", "10001", "10001", "01110"],
    "P": ["11110", "10001", "10001", "11110", "10000", "10000", "10000"],
    "R": ["11110", "10001", "10001", "11110", "10100", "10010", "10001"],
    "S": ["01111", "10000", "10000", "01110", "00001", "00001", "11110"],
    "T": ["11111", "00100", "00100", "00100", "00100", "00100", "00100"],
    "U": ["10001", "10001", "10001", "10001", "10001", "10001", "01110"],
}


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as output:
        output.write(b"\x89PNG\r\n\x1a\n")
        output.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        output.write(chunk(b"IDAT", zlib.compress(raw, 6)))
        output.write(chunk(b"IEND", b""))


class Canvas:
    def __init__(self, die, width):
        self.die = die
        self.scale = width / (die[2] - die[0])
        self.width = width
        self.height = int(math.ceil((die[3] - die[1]) * self.scale))
        self.pixels = numpy.full((self.height, self.width, 3), 255, dtype=numpy.uint8)

    def to_pixels(self, x, y):
        return (x - self.die[0]) * self.scale, self.height - (y - self.die[1]) * self.scale

    def box(self, box, colour, edge=None):
        left, top = self.to_pixels(box[0], box[3])
        right, bottom = self.to_pixels(box[2], box[1])
        left, top = max(0, int(left)), max(0, int(top))
        right, bottom = min(self.width, max(left + 1, int(round(right)))), min(self.height, max(top + 1, int(round(bottom))))
        self.pixels[top:bottom, left:right] = colour
        if edge is not None:
            self.pixels[top:bottom, left:min(left + 2, right)] = edge
            self.pixels[top:bottom, max(right - 2, left):right] = edge
            self.pixels[top:min(top + 2, bottom), left:right] = edge
            self.pixels[max(bottom - 2, top):bottom, left:right] = edge

    def disc(self, x, y, radius, colour, edge):
        centre_x, centre_y = self.to_pixels(x, y)
        rows, columns = numpy.ogrid[:self.height, :self.width]
        distance = numpy.hypot(columns - centre_x, rows - centre_y)
        self.pixels[distance <= radius + 2] = edge
        self.pixels[distance <= radius] = colour

    def diamond(self, x, y, radius, colour, edge):
        centre_x, centre_y = self.to_pixels(x, y)
        rows, columns = numpy.ogrid[:self.height, :self.width]
        distance = numpy.abs(columns - centre_x) + numpy.abs(rows - centre_y)
        self.pixels[distance <= radius + 2] = edge
        self.pixels[distance <= radius] = colour

    def text(self, left, top, words, colour, size):
        """Glyphs from the pixel left, top, each glyph pixel a size x size square."""
        for index, letter in enumerate(words):
            glyph = GLYPHS[letter]
            for row, bits in enumerate(glyph):
                for column, bit in enumerate(bits):
                    if bit == "1":
                        x = int(left + (index * 6 + column) * size)
                        y = int(top + row * size)
                        if 0 <= x and x + size <= self.width and 0 <= y and y + size <= self.height:
                            self.pixels[y:y + size, x:x + size] = colour

    def centred_text(self, x, y, words, colour, size):
        centre_x, centre_y = self.to_pixels(x, y)
        self.text(centre_x - (len(words) * 6 - 1) * size / 2, centre_y - 7 * size / 2, words, colour, size)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--eco", help="replay list with x and y whose cells are marked")
    parser.add_argument("--width", type=int, default=1800, help="pixels")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        lef = read_lef_macros(args.lef)
        layout = read_def(args.def_file, lef)
        clusters = defaultdict(list)
        for cell in layout["cells"]:
            key = spare_key(cell["name"])
            if key is not None:
                clusters[key[0]].append(cell)
    except LayoutError as error:
        sys.exit("SPARE IMAGE FAIL: %s" % error)
    if not clusters:
        sys.exit("SPARE IMAGE FAIL: %s holds no spare_ cells" % args.def_file)
    eco_cells = []
    if args.eco:
        try:
            rows = [line for line in open(args.eco).read().splitlines() if line.strip() and not line.startswith("#")]
            eco_cells = [(row["eco"], float(row["x"]), float(row["y"])) for row in csv.DictReader(rows)]
        except (OSError, KeyError, ValueError, TypeError) as error:
            sys.exit("SPARE IMAGE FAIL: %s not read: %s" % (args.eco, error))

    canvas = Canvas(layout["die"], args.width)
    size = max(2, args.width // 600)

    # Rows and macros
    for row in layout["rows"]:
        canvas.box((row["x"], row["y"], row["x"] + row["count"] * row["step"], row["y"] + 0.27), ROW_GREY)
    for cell in layout["cells"]:
        if lef[cell["master"]]["class"].startswith("BLOCK"):
            canvas.box(cell["box"], MACRO_GREY, MACRO_EDGE)

    # Standard cells as a density, in bins of about 2 um
    step = max(1, int(round(2.0 * canvas.scale)))
    bins = numpy.zeros((canvas.height // step + 1, canvas.width // step + 1))
    for cell in layout["cells"]:
        if is_standard_cell(lef[cell["master"]]) and spare_key(cell["name"]) is None:
            x, y = canvas.to_pixels(cell["x"], cell["y"])
            if 0 <= x < canvas.width and 0 <= y < canvas.height:
                bins[int(y) // step, int(x) // step] += cell["area"]
    density = numpy.clip(bins / (step / canvas.scale) ** 2, 0, 1)
    density = numpy.kron(density, numpy.ones((step, step)))[:canvas.height, :canvas.width]
    shade = (0.6 * density)[:, :, None]
    canvas.pixels[:] = (canvas.pixels * (1 - shade) + CELL_BLUE * shade).astype(numpy.uint8)

    # Clusters, ECO places over them, and the cluster numbers over both
    radius = max(12, args.width // 60)
    centres = {index: (sum(cell["x"] for cell in cells) / len(cells), sum(cell["y"] for cell in cells) / len(cells))
               for index, cells in clusters.items()}
    for x, y in centres.values():
        canvas.disc(x, y, radius, SPARE_FILL, SPARE_EDGE)
    for eco, x, y in eco_cells:
        canvas.diamond(x, y, radius // 3, ECO_COLOURS.get(eco, (0, 0, 0)), (0, 0, 0))
    for index, (x, y) in sorted(centres.items()):
        canvas.centred_text(x, y, str(index), WHITE, size)

    # Key
    left, top = 3 * size, 3 * size
    entries = [(SPARE_FILL, "SPARE CLUSTER")]
    if eco_cells:
        entries += [(ECO_COLOURS["partition_index"], "ECO 1.2"), (ECO_COLOURS["partition_disable"], "ECO 1.4")]
    for number, (colour, words) in enumerate(entries):
        line_top = top + number * 10 * size
        canvas.pixels[line_top:line_top + 7 * size, left:left + 7 * size] = colour
        canvas.text(left + 10 * size, line_top, words, (0, 0, 0), size)

    write_png(args.output, canvas.pixels)
    print("SPARE IMAGE: %d clusters%s drawn into %s (%d x %d)" % (
        len(clusters), " and %d ECO cells" % len(eco_cells) if eco_cells else "", args.output,
        canvas.width, canvas.height))


if __name__ == "__main__":
    main()
