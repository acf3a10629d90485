#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# bump_picture.py  Picture of the top's bumps, slices and upper straps
# ----------------------------------------------------------------------------

import argparse
import csv
import json
import math
import os
import re
import struct
import sys
import zlib

NETS = ("VDD", "VSS")
LAYERS = ("M8", "M9")

WHITE = (255, 255, 255)
BLACK = (0, 0, 0)
SLICE_FILL = (226, 226, 226)
SLICE_EDGE = (90, 90, 90)
STRAP_TINT = {"VDD": (244, 176, 170), "VSS": (172, 194, 246)}
BUMP_FILL = {"VDD": (205, 35, 35), "VSS": (35, 70, 205)}

# 5 x 7 glyphs, one string a row
GLYPHS = {
    " ": ["00000"] * 7,
    "0": ["01110", "10001", "10011", "10101", "11001", "10001", "01110"],
    "1": ["00100", "01100", "00100", "00100", "00100", "00100", "01110"],
    "2": ["01110", "10001", "00001", "00010", "00100", "01000", "11111"],
    "3": ["11111", "00010", "00100", "00010", "00001", "10001", "01110"],
    "4": ["00010", "00110", "01010", "10010", "11111", "00010", "00010"],
    "5": ["11111", "10000", "11110", "00001", "00001", "10001", "01110"],
    "6": ["00110", "01000", "10000", "11110", "10001", "10001", "01110"],
    "7": ["11111", "00001", "00010", "00100", "01000", "01000", "01000"],
    "8": ["01110", "10001", "10001", "01110", "10001", "10001", "01110"],
    "9": ["01110", "10001", "10001", "01111", "00001", "00010", "01100"],
    "C": ["01110", "10001", "10000", "10000", "10000", "10001", "01110"],
    "D": ["11100", "10010", "10001", "10001", "10001", "10010", "11100"],
    "E": ["11111", "10000", "10000", "11110", "10000", "10000", "11111"],
    "I": ["01110", "00100", "00100", "00100", "00100", "00100", "01110"],
    "L": ["10000", "10000", "10000", "10000", "10000", "10000", "11111"],
    "M": ["10001", "11011", "10101", "10101", "10001", "10001", "10001"],
    "S": ["01111", "10000", "10000", "01110", "00001", "00001", "11110"],
    "V": ["10001", "10001", "10001", "01010", "01010", "00100", "00100"],
    "m": ["00000", "00000", "11010", "10101", "10101", "10001", "10001"],
    "u": ["00000", "00000", "10001", "10001", "10001", "10011", "01101"],
}


# ============================================================================
# Inputs
# ============================================================================

def read_outline(path):
    with open(path) as handle:
        outline = json.load(handle)
    die = [float(value) for value in outline["die"]]
    slices = [(item["x"], item["y"], item["x"] + item["width"], item["y"] + item["height"])
              for item in outline["slices"]]
    if not slices:
        raise SystemExit(f"{path}: no slices")
    return die, slices


def read_bumps(path, die):
    bumps = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != ["name", "net", "x", "y", "size"]:
            raise SystemExit(f"{path}: header {header}, expected name,net,x,y,size")
        for number, row in enumerate(reader, start=2):
            if len(row) != 5:
                raise SystemExit(f"{path}:{number}: {len(row)} fields")
            name, net = row[0], row[1]
            try:
                x, y, size = (float(value) for value in row[2:])
            except ValueError:
                raise SystemExit(f"{path}:{number}: unreadable number in {row}")
            if net not in NETS:
                raise SystemExit(f"{path}:{number}: net {net} is neither VDD nor VSS")
            half = size / 2
            if x - half < die[0] or y - half < die[1] or x + half > die[2] or y + half > die[3]:
                raise SystemExit(f"{path}:{number}: pad of {name} reaches past the die")
            bumps.append((name, net, x, y, size))
    if not bumps:
        raise SystemExit(f"{path}: no bumps")
    return bumps


# M8 and M9 stripes of both nets as (net, layer, x0, y0, x1, y1) in um
def read_straps(path):
    straps = []
    units = None
    net = None
    in_special = False
    wire = re.compile(r"(?:ROUTED|NEW) (M8|M9) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)")
    via = re.compile(r"(?:ROUTED|NEW) M[89] \d+ \+ SHAPE STRIPE \( -?\d+ -?\d+ \) [A-Za-z]\S*\s*$")
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("SPECIALNETS"):
                in_special = True
            elif line.startswith("END SPECIALNETS"):
                break
            elif in_special:
                start = re.match(r"\s*- (\S+)", line)
                if start:
                    net = start.group(1)
                if not re.search(r"(?:ROUTED|NEW) M[89] ", line) or via.search(line):
                    continue
                found = wire.search(line)
                if not found:
                    raise SystemExit(f"{path}: unread strap line: {line.strip()}")
                if net not in NETS:
                    continue
                layer, width, x0, y0, x1, y1 = found.groups()
                x1 = x0 if x1 == "*" else x1
                y1 = y0 if y1 == "*" else y1
                x0, y0, x1, y1 = (int(value) / units for value in (x0, y0, x1, y1))
                half = int(width) / units / 2
                if y0 == y1:
                    straps.append((net, layer, min(x0, x1), y0 - half, max(x0, x1), y0 + half))
                else:
                    straps.append((net, layer, x0 - half, min(y0, y1), x0 + half, max(y0, y1)))
    if units is None:
        raise SystemExit(f"{path}: no UNITS line")
    for net in NETS:
        for layer in LAYERS:
            if not any(strap[0] == net and strap[1] == layer for strap in straps):
                raise SystemExit(f"{path}: no {layer} strap of {net}")
    return straps


# ============================================================================
# Bump figures
# ============================================================================

def steps(values):
    found = sorted({round(b - a, 3) for a, b in zip(values, values[1:])})
    return " or ".join(f"{step:.3f}" for step in found) if found else "none"


def bump_figures(bumps, die):
    xs = sorted({round(bump[2], 3) for bump in bumps})
    ys = sorted({round(bump[3], 3) for bump in bumps})
    sizes = " or ".join(f"{size:.3f}" for size in sorted({bump[4] for bump in bumps}))
    counts = {net: sum(1 for bump in bumps if bump[1] == net) for net in NETS}
    lines = [
        f"bumps: {len(bumps)} (VDD {counts['VDD']}, VSS {counts['VSS']}), {len(xs)} columns x {len(ys)} rows, "
        f"pads {sizes} um",
        f"pitch: {steps(xs)} um in x, {steps(ys)} um in y",
        f"first centre {xs[0] - die[0]:.3f} um from the west edge and {ys[0] - die[1]:.3f} um from the south, "
        f"last {die[2] - xs[-1]:.3f} um from the east and {die[3] - ys[-1]:.3f} um from the north",
    ]
    for net in NETS:
        own = [bump for bump in bumps if bump[1] == net]
        if len(own) < 2:
            lines.append(f"nearest {net} bumps: {len(own)} bump of the net")
            continue
        nearest = min(math.hypot(a[2] - b[2], a[3] - b[3]) for i, a in enumerate(own) for b in own[i + 1:])
        offsets = {(round(a[2] - b[2], 3), round(a[3] - b[3], 3))
                   for a in own for b in own if a is not b
                   and abs(math.hypot(a[2] - b[2], a[3] - b[3]) - nearest) < 1e-6}
        diagonal = all(abs(dx) == abs(dy) for dx, dy in offsets)
        lines.append(f"nearest {net} bumps: {nearest:.3f} um apart{', on diagonals' if diagonal else ''}")
    return lines


# ============================================================================
# Canvas on a palette
# ============================================================================

class Canvas:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.palette = [WHITE]
        self.pixels = bytearray(width * height)
        self.mixes = {}

    def index(self, colour):
        if colour not in self.palette:
            if len(self.palette) == 256:
                raise SystemExit("picture needs more than 256 colours")
            self.palette.append(colour)
        return self.palette.index(colour)

    def fill(self, x0, y0, x1, y1, colour):
        value = self.index(colour)
        x0, x1 = max(0, x0), min(self.width, x1)
        for y in range(max(0, y0), min(self.height, y1)):
            start = y * self.width
            self.pixels[start + x0:start + x1] = bytes([value]) * max(0, x1 - x0)

    # Tints multiply into what lies below, so crossing straps show both nets.
    def tint(self, x0, y0, x1, y1, colour):
        x0, x1 = max(0, x0), min(self.width, x1)
        rows = range(max(0, y0), min(self.height, y1))
        present = set()
        for y in rows:
            present.update(self.pixels[y * self.width + x0:y * self.width + x1])
        mixes = self.mixes.setdefault(colour, {})
        table = bytearray(range(256))
        for old in present:
            if old not in mixes:
                below = self.palette[old]
                mixes[old] = self.index(tuple(a * b // 255 for a, b in zip(below, colour)))
            table[old] = mixes[old]
        table = bytes(table)
        for y in rows:
            start = y * self.width
            self.pixels[start + x0:start + x1] = self.pixels[start + x0:start + x1].translate(table)

    def frame(self, x0, y0, x1, y1, colour, thickness):
        self.fill(x0, y0, x1, y0 + thickness, colour)
        self.fill(x0, y1 - thickness, x1, y1, colour)
        self.fill(x0, y0, x0 + thickness, y1, colour)
        self.fill(x1 - thickness, y0, x1, y1, colour)

    def disc(self, cx, cy, radius, colour):
        for y in range(int(cy - radius), int(cy + radius) + 2):
            dy = y + 0.5 - cy
            if abs(dy) > radius:
                continue
            span = math.sqrt(radius * radius - dy * dy)
            self.fill(round(cx - span), y, round(cx + span), y + 1, colour)

    def text(self, x, y, label, colour, scale=2):
        for character in label:
            glyph = GLYPHS.get(character)
            if glyph is None:
                raise SystemExit(f"no glyph for {character!r}")
            for row, bits in enumerate(glyph):
                for column, bit in enumerate(bits):
                    if bit == "1":
                        self.fill(x + column * scale, y + row * scale,
                                  x + (column + 1) * scale, y + (row + 1) * scale, colour)
            x += 6 * scale
        return x

    def png(self):
        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

        rows = b"".join(b"\x00" + bytes(self.pixels[y * self.width:(y + 1) * self.width])
                        for y in range(self.height))
        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 3, 0, 0, 0)
        palette = b"".join(bytes(colour) for colour in self.palette)
        return (b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"PLTE", palette)
                + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


# ============================================================================
# Picture
# ============================================================================

def draw(die, slices, straps, bumps, scale, margin):
    legend_height = 44
    width = round((die[2] - die[0]) * scale) + 2 * margin
    height = round((die[3] - die[1]) * scale) + 2 * margin + legend_height
    canvas = Canvas(width, height)

    def px(x):
        return margin + round((x - die[0]) * scale)

    def py(y):
        return margin + round((die[3] - y) * scale)

    for x0, y0, x1, y1 in slices:
        canvas.fill(px(x0), py(y1), px(x1), py(y0), SLICE_FILL)

    # M9 first, then M8 over it
    for layer in ("M9", "M8"):
        for net, strap_layer, x0, y0, x1, y1 in straps:
            if strap_layer == layer:
                x0, x1 = max(x0, die[0]), min(x1, die[2])
                y0, y1 = max(y0, die[1]), min(y1, die[3])
                canvas.tint(px(x0), py(y1), px(x1), py(y0), STRAP_TINT[net])

    for x0, y0, x1, y1 in slices:
        canvas.frame(px(x0), py(y1), px(x1), py(y0), SLICE_EDGE, 2)
    canvas.frame(px(die[0]), py(die[3]), px(die[2]), py(die[1]), BLACK, 2)

    for name, net, x, y, size in bumps:
        radius = size / 2 * scale
        canvas.disc(margin + (x - die[0]) * scale, margin + (die[3] - y) * scale, radius, BLACK)
        canvas.disc(margin + (x - die[0]) * scale, margin + (die[3] - y) * scale, radius - 1.5, BUMP_FILL[net])

    # Legend and scale bar
    base = py(die[1]) + margin + 8
    x = margin
    for net in NETS:
        canvas.disc(x + 9, base + 7, 9, BLACK)
        canvas.disc(x + 9, base + 7, 7.5, BUMP_FILL[net])
        x = canvas.text(x + 26, base, net, BLACK) + 24
    for layer in LAYERS:
        for net in NETS:
            if layer == "M8":
                canvas.tint(x, base + 2, x + 14, base + 5, STRAP_TINT[net])
                canvas.tint(x, base + 9, x + 14, base + 12, STRAP_TINT[net])
            else:
                canvas.tint(x + 2, base, x + 5, base + 14, STRAP_TINT[net])
                canvas.tint(x + 9, base, x + 12, base + 14, STRAP_TINT[net])
            x += 18
        x = canvas.text(x + 6, base, layer, BLACK) + 24
    canvas.fill(x, base, x + 24, base + 14, SLICE_FILL)
    canvas.frame(x, base, x + 24, base + 14, SLICE_EDGE, 2)
    x = canvas.text(x + 32, base, "SLICE", BLACK) + 48

    bar = 100
    length = round(bar * scale)
    canvas.fill(x, base + 6, x + length, base + 9, BLACK)
    canvas.fill(x, base + 1, x + 2, base + 14, BLACK)
    canvas.fill(x + length - 2, base + 1, x + length, base + 14, BLACK)
    canvas.text(x + length + 12, base, f"{bar} um", BLACK)
    return canvas


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--outline", required=True, help="outline.json of the top's floorplan")
    parser.add_argument("--bumps", required=True, help="bump map (name,net,x,y,size)")
    parser.add_argument("--def", dest="def_file", required=True, help="the top's floorplan DEF")
    parser.add_argument("--scale", type=float, default=2.0, help="pixels a micron")
    parser.add_argument("--max-kb", type=float, default=150.0)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    for path in (args.outline, args.bumps, args.def_file):
        if not os.path.isfile(path):
            raise SystemExit(f"missing input {path}")

    die, slices = read_outline(args.outline)
    bumps = read_bumps(args.bumps, die)
    straps = read_straps(args.def_file)
    for line in bump_figures(bumps, die):
        print(line)
    for layer in LAYERS:
        counts = ", ".join(f"{net} {sum(1 for s in straps if s[0] == net and s[1] == layer)}" for net in NETS)
        print(f"{layer} straps: {counts}")

    canvas = draw(die, slices, straps, bumps, args.scale, margin=24)
    data = canvas.png()
    if len(data) > args.max_kb * 1024:
        raise SystemExit(f"picture of {len(data)} bytes is over {args.max_kb:g} kB")
    with open(args.out, "wb") as handle:
        handle.write(data)
    print(f"picture: {args.out}, {canvas.width} x {canvas.height} px, {len(data)} bytes")


if __name__ == "__main__":
    sys.exit(main())
