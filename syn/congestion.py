#!/usr/bin/env python3
import argparse
import collections
import csv
import json
import re
import sys

# hierarchy prefixes of the lane's units, first match wins
UNITS = [
    (r"core\.merger", "merger"),
    (r"core\.fitter\.worker\[\d\]\.store", "stub stores"),
    (r"core\.fitter\.worker\[\d\]", "workers"),
    (r"core\.fitter", "dispatcher and stub writer"),
    (r"core\.rx", "receivers"),
    (r"core\.builder", "event builder"),
    (r"core\.ranking", "ranking"),
    (r"core\.tx", "transmitters"),
    (r"core\.frames", "output slots"),
    (r"core\.timer", "event timer"),
]


class HeatmapError(Exception):
    pass


def unit_of(name):
    for pattern, unit in UNITS:
        if re.match(pattern, name):
            return unit
    return "clocks, resets and top"


def read_grid(path):
    try:
        rows = [line.strip().rstrip(",") for line in open(path) if line.strip()]
        grid = [[int(value) for value in row.split(",")] for row in rows]
    except (OSError, ValueError) as error:
        raise HeatmapError(f"{path}: {error}")
    if not grid:
        raise HeatmapError(f"{path}: empty")
    return grid


def read_wire_types(path):
    try:
        rows = list(csv.reader(open(path)))
        header = rows[0]
        types = {}
        for row in rows[1:]:
            counts = [int(value) for value in row[1:] if value != ""]
            types[row[0]] = counts
    except (OSError, ValueError, IndexError) as error:
        raise HeatmapError(f"{path}: {error}")
    if not header or header[0] != "type" or not types:
        raise HeatmapError(f"{path}: not a wire type table")
    return types


def read_placement(path):
    try:
        cells = json.load(open(path))["modules"]["placed"]["cells"]
    except (OSError, ValueError, KeyError) as error:
        raise HeatmapError(f"{path}: {error}")
    placed = {}
    for name, cell in cells.items():
        match = re.match(r"X(\d+)/Y(\d+)/", cell["attributes"]["NEXTPNR_BEL"])
        if not match:
            raise HeatmapError(f"{path}: bel of {name} not understood")
        placed[name] = (int(match.group(1)), int(match.group(2)))
    return placed


def main():
    parser = argparse.ArgumentParser(description="summarize a router2 congestion heatmap")
    parser.add_argument("--placement", required=True, help="placed cells from syn/dump_placement.py")
    parser.add_argument("prefix", help="heatmap prefix given to nextpnr")
    parser.add_argument("iteration", type=int)
    args = parser.parse_args()

    try:
        grid = read_grid(f"{args.prefix}_congestion_by_coordinate_{args.iteration}.csv")
        types = read_wire_types(f"{args.prefix}_congestion_by_wiretype_{args.iteration}.csv")
        placed = read_placement(args.placement)
    except HeatmapError as error:
        print(f"congestion: {error}", file=sys.stderr)
        return 1

    # the grid is indexed by column, then row
    tiles = sorted((value for column in grid for value in column), reverse=True)
    total = sum(tiles)
    if total == 0:
        print("congestion: no overused wire in this iteration")
        return 0
    hot = [value for value in tiles if value > 0]
    print(f"map total {total} in {len(hot)} of {len(tiles)} tiles (a wire can count in more than one tile)")
    for share in (0.1, 0.3, 0.5):
        count = int(len(hot) * share)
        print(f"  hottest {share:.0%} of those tiles hold {sum(hot[:count]) / total:.0%}")

    print("wire type, used, overused")
    for name, counts in sorted(types.items(), key=lambda item: -sum(item[1][2:])):
        over = sum(counts[2:])
        if over:
            used = sum(counts[1:])
            print(f"  {name[len('WIRE_TYPE_'):]:<8} {used:>8} {over:>7}")

    # each unit's share of cells against its share of overuse where they sit
    cells = collections.Counter()
    overuse = collections.Counter()
    for name, (x, y) in placed.items():
        unit = unit_of(name)
        cells[unit] += 1
        if x < len(grid) and y < len(grid[x]):
            overuse[unit] += grid[x][y]
    all_cells = sum(cells.values())
    all_overuse = sum(overuse.values())
    print("unit, share of cells, share of overuse at its cells, ratio")
    for unit, count in cells.most_common():
        cell_share = count / all_cells
        overuse_share = overuse[unit] / all_overuse if all_overuse else 0.0
        print(f"  {unit:<28} {cell_share:6.1%} {overuse_share:6.1%} {overuse_share / cell_share:5.2f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
