#!/usr/bin/env python3
"""Draw the placed design as a small PNG, one colour per unit."""
import argparse
import collections
import json
import re
import struct
import sys
import zlib

COLUMNS = 126
ROWS = 95
SCALE = 4
DSP_ROWS = (10, 34, 58)
EBR_ROWS = (22, 46, 70, 82)

BACKGROUND = (24, 24, 28)
DSP_BAND = (90, 60, 20)
EBR_BAND = (20, 50, 90)
PALETTE = [(230, 25, 75), (60, 180, 75), (255, 225, 25), (67, 99, 216), (245, 130, 49),
           (145, 30, 180), (66, 212, 244), (240, 50, 230), (191, 239, 69), (250, 190, 212),
           (70, 153, 144), (220, 190, 255), (154, 99, 36), (255, 250, 200), (128, 0, 0),
           (170, 255, 195), (128, 128, 0), (255, 216, 177), (0, 0, 117), (169, 169, 169)]
OTHER = (200, 200, 200)


def write_png(path, width, height, pixels):
    """Write an RGB image with zlib, without an imaging library."""
    raw = bytearray()
    for y in range(height):
        raw.append(0)
        for x in range(width):
            raw.extend(pixels[y][x])

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", header))
        handle.write(chunk(b"IDAT", zlib.compress(bytes(raw), 9)))
        handle.write(chunk(b"IEND", b""))


def unit_of(cell_name, depth):
    parts = cell_name.split(".")
    if len(parts) == 1:
        return "top"
    return ".".join(parts[:min(depth, len(parts) - 1)])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--legend", required=True)
    parser.add_argument("--depth", type=int, default=1, help="hierarchy levels that name a unit")
    args = parser.parse_args()

    with open(args.routed) as handle:
        module = next(iter(json.load(handle)["modules"].values()))

    # Place cells on the tile grid
    tiles = {}
    units = collections.Counter()
    unplaced = 0
    for name, cell in module["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        if not match:
            unplaced += 1
            continue
        x, y = int(match.group(1)), int(match.group(2))
        unit = unit_of(name, args.depth)
        units[unit] += 1
        tiles.setdefault((x, y), collections.Counter())[unit] += 1
    if not tiles:
        print("FAIL no placed cell in the routed design")
        print("0 passed, 1 failed")
        return 1

    # Give the largest units their own colours
    colours = {}
    for index, (unit, _) in enumerate(units.most_common()):
        colours[unit] = PALETTE[index] if index < len(PALETTE) else OTHER

    # Paint the rows and the cells
    width, height = COLUMNS * SCALE, ROWS * SCALE
    pixels = [[BACKGROUND] * width for _ in range(height)]
    for row, colour in [(row, DSP_BAND) for row in DSP_ROWS] + [(row, EBR_BAND) for row in EBR_ROWS]:
        for y in range(row * SCALE, (row + 1) * SCALE):
            pixels[y] = [colour] * width
    for (x, y), counter in tiles.items():
        colour = colours[counter.most_common(1)[0][0]]
        for dy in range(SCALE - 1):
            for dx in range(SCALE - 1):
                if 0 <= y * SCALE + dy < height and 0 <= x * SCALE + dx < width:
                    pixels[y * SCALE + dy][x * SCALE + dx] = colour
    # Keep the hard rows visible through the cells on them
    for row, colour in [(row, DSP_BAND) for row in DSP_ROWS] + [(row, EBR_BAND) for row in EBR_ROWS]:
        pixels[row * SCALE + SCALE - 1] = [colour] * width
    write_png(args.png, width, height, pixels)

    # Write the legend
    lines = [f"{width} x {height} pixels, {SCALE} per tile, DSP rows {DSP_ROWS} brown, EBR rows {EBR_ROWS} blue"]
    for unit, count in units.most_common():
        red, green, blue = colours[unit]
        lines.append(f"#{red:02x}{green:02x}{blue:02x}  {count:7d} cells  {unit}")
    with open(args.legend, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[:25]))
    print(f"placement: {sum(units.values())} placed cells, {unplaced} without a site, picture {args.png}")
    print("1 passed, 0 failed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
