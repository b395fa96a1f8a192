#!/usr/bin/env python3
# Draws the placement of a routed netlist (nextpnr --write) as a small PNG, one
# square per tile, coloured by the unit that holds most of the tile's cells.
import argparse
import json
import re
import struct
import sys
import zlib

# unit name, pattern on the flattened cell name, colour
UNITS = [
    ("merger", r"^core\.merger\.", (220, 40, 40)),
    ("worker 0", r"^core\.fitter\.worker\[0\]\.", (30, 90, 200)),
    ("worker 1", r"^core\.fitter\.worker\[1\]\.", (60, 150, 230)),
    ("worker 2", r"^core\.fitter\.worker\[2\]\.", (20, 160, 160)),
    ("worker 3", r"^core\.fitter\.worker\[3\]\.", (110, 90, 220)),
    ("worker 4", r"^core\.fitter\.worker\[4\]\.", (150, 190, 240)),
    ("dispatcher and stub writer", r"^core\.fitter\.", (240, 170, 30)),
    ("event builder and timers", r"^core\.(builder|timer|event)", (40, 170, 60)),
    ("receivers", r"^core\.rx\[", (150, 100, 50)),
    ("ranking and transmitters", r"^core\.(ranking|frames|tx)", (200, 60, 180)),
    ("other", r"", (120, 120, 120)),
]
EMPTY = (255, 255, 255)


def png(width, height, pixels):
    raw = b"".join(b"\x00" + bytes(c for pixel in row for c in pixel) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    return (b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
            + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--scale", type=int, default=4)
    args = parser.parse_args()

    design = json.load(open(args.netlist))
    patterns = [(name, re.compile(pattern), colour) for name, pattern, colour in UNITS]
    tiles = {}
    placed = 0
    for module in design["modules"].values():
        for cell_name, cell in module.get("cells", {}).items():
            bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
            if not bel:
                continue
            match = re.match(r"X(\d+)/Y(\d+)/", bel)
            if not match:
                sys.exit(f"placement_png: bel '{bel}' not understood")
            placed += 1
            unit = next(index for index, (_, pattern, _) in enumerate(patterns) if pattern.search(cell_name))
            counts = tiles.setdefault((int(match.group(1)), int(match.group(2))), [0] * len(patterns))
            counts[unit] += 1
    if not placed:
        sys.exit("placement_png: no placed cell in the netlist")

    columns = max(x for x, _ in tiles) + 1
    rows = max(y for _, y in tiles) + 1
    scale = args.scale
    pixels = [[EMPTY] * (columns * scale) for _ in range(rows * scale)]
    for (x, y), counts in tiles.items():
        colour = patterns[max(range(len(counts)), key=lambda index: counts[index])][2]
        for dy in range(scale - 1):
            for dx in range(scale - 1):
                pixels[y * scale + dy][x * scale + dx] = colour
    with open(args.output, "wb") as f:
        f.write(png(columns * scale, rows * scale, pixels))

    totals = [0] * len(patterns)
    for counts in tiles.values():
        totals[max(range(len(counts)), key=lambda index: counts[index])] += 1
    for (name, _, colour), count in zip(patterns, totals):
        print(f"{name:<28} rgb{colour}  {count} tiles")
    return 0


if __name__ == "__main__":
    sys.exit(main())
