#!/usr/bin/env python3
# ============================================================================
# congestion_map.py          Routed track usage map of a level
# ============================================================================
"""Reads a routed DEF, adds up the signal and clock wire of each layer in
square tiles, and divides it by the tracks that the tile offers on the
layers that the level may use there. Over a hardened block only the layers
above the block's own count. Writes a PNG heat map and a short summary.

Usage: congestion_map.py DEF BLOCK_LEF OUT.png [--tile UM] [--layers M2-M7]
       [--block-top M6]
"""

import argparse
import re
import struct
import sys
import zlib


def fail(message):
    print(f"congestion_map: {message}", file=sys.stderr)
    sys.exit(2)


def layer_range(text):
    match = re.fullmatch(r"M(\d+)-M(\d+)", text)
    if not match:
        fail(f"bad layer range {text}")
    return [f"M{index}" for index in range(int(match.group(1)), int(match.group(2)) + 1)]


def block_sizes(lef_path):
    sizes = {}
    macro = None
    with open(lef_path) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    if not sizes:
        fail(f"no MACRO SIZE in {lef_path}")
    return sizes


def read_def(def_path, sizes):
    units = None
    die = None
    tracks = {}
    blocks = []
    segments = []
    section = None
    net_text = []
    with open(def_path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                xs, ys = numbers[0::2], numbers[1::2]
                die = (min(xs), min(ys), max(xs), max(ys))
            elif words[0] == "TRACKS" and section is None:
                step = float(words[6])
                layer = words[8]
                tracks.setdefault(layer, {})[words[1]] = step
            elif words[0] == "COMPONENTS":
                section = "components"
            elif words[0] == "NETS":
                section = "nets"
            elif words[0] == "SPECIALNETS":
                section = "special"
            elif words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "NETS", "SPECIALNETS"):
                section = None
            elif section == "components" and words[0] == "-" and len(words) >= 3 and words[2] in sizes:
                match = re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", line)
                if not match:
                    fail(f"unparsed component line: {line.strip()}")
                x, y = float(match.group(1)), float(match.group(2))
                width, height = sizes[words[2]]
                if match.group(3) in ("R90", "R270", "MXR90", "MYR90"):
                    width, height = height, width
                blocks.append((x, y, x + width * units, y + height * units))
            elif section == "nets":
                net_text.append(line)
    if units is None or die is None:
        fail("no UNITS or DIEAREA in the DEF")
    if not net_text:
        fail("no NETS section in the DEF")
    text = "".join(net_text)
    for net in text.split(";"):
        if "USE POWER" in net or "USE GROUND" in net:
            continue
        for route in re.finditer(r"(?:ROUTED|NEW)\s+(M\d+)([^A-Z]*(?:\([^)]*\)\s*)+)", net):
            layer = route.group(1)
            points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", route.group(2))
            previous = None
            for x_text, y_text in points:
                if previous is None:
                    x, y = float(x_text), float(y_text)
                else:
                    x = previous[0] if x_text == "*" else float(x_text)
                    y = previous[1] if y_text == "*" else float(y_text)
                if previous is not None and (x, y) != previous:
                    segments.append((layer, previous[0], previous[1], x, y))
                previous = (x, y)
    if not segments:
        fail("no routed segments in the DEF")
    return units, die, tracks, blocks, segments


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_path")
    parser.add_argument("block_lef")
    parser.add_argument("png")
    parser.add_argument("--tile", type=float, default=10.0)
    parser.add_argument("--layers", default="M2-M7")
    parser.add_argument("--block-top", default="M6")
    arguments = parser.parse_args()

    layers = layer_range(arguments.layers)
    block_top = int(arguments.block_top[1:])
    units, die, tracks, blocks, segments = read_def(arguments.def_path, block_sizes(arguments.block_lef))
    tile = arguments.tile * units
    columns = int((die[2] - die[0]) // tile) + 1
    rows = int((die[3] - die[1]) // tile) + 1
    used = [[0.0] * columns for _ in range(rows)]

    # Wire length of each segment, shared out over the tiles it crosses
    for layer, x1, y1, x2, y2 in segments:
        if layer not in layers:
            continue
        length = abs(x2 - x1) + abs(y2 - y1)
        steps = max(1, int(length // (tile / 4)))
        for index in range(steps):
            fraction = (index + 0.5) / steps
            x = x1 + (x2 - x1) * fraction
            y = y1 + (y2 - y1) * fraction
            column = min(columns - 1, int((x - die[0]) // tile))
            row = min(rows - 1, int((y - die[1]) // tile))
            used[row][column] += length / steps

    # Track length each tile offers on the layers open there
    def capacity(x, y):
        inside = any(box[0] <= x < box[2] and box[1] <= y < box[3] for box in blocks)
        total = 0.0
        for layer in layers:
            if inside and int(layer[1:]) <= block_top:
                continue
            steps = tracks.get(layer)
            if not steps:
                fail(f"no TRACKS for {layer}")
            step = min(steps.values())
            total += tile * (tile / step)
        return total

    usage = [[0.0] * columns for _ in range(rows)]
    for row in range(rows):
        for column in range(columns):
            x = die[0] + (column + 0.5) * tile
            y = die[1] + (row + 0.5) * tile
            room = capacity(x, y)
            usage[row][column] = used[row][column] / room if room else 0.0

    values = sorted(value for line in usage for value in line)
    worst = values[-1]
    share = sum(1 for value in values if value > 0.5) / len(values)
    print(f"congestion_map: {columns} x {rows} tiles of {arguments.tile:.0f} um, "
          f"{len(segments)} segments, worst tile {100 * worst:.1f}% of its tracks, "
          f"{100 * share:.2f}% of tiles above 50%")

    # PNG, white at 0%, through yellow to red at 100% and above
    scale = 10
    raw = bytearray()
    for row in reversed(range(rows)):
        line = bytearray([0])
        for column in range(columns):
            value = min(1.0, usage[row][column])
            if value < 0.5:
                red, green, blue = 255, 255, int(255 * (1 - 2 * value))
            else:
                red, green, blue = 255, int(255 * (2 - 2 * value)), 0
            line += bytes([red, green, blue]) * scale
        raw += bytes(line) * scale

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", columns * scale, rows * scale, 8, 2, 0, 0, 0)
    with open(arguments.png, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                  + chunk(b"IDAT", zlib.compress(bytes(raw), 9)) + chunk(b"IEND", b""))


if __name__ == "__main__":
    main()
