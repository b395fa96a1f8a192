#!/usr/bin/env python3
import argparse
import json
import sys


def endpoint(step, side):
    point = step[side]
    return f"{point['cell']}.{point['port']} ({point['loc'][0]},{point['loc'][1]})"


def describe(path, hops):
    steps = path["path"]
    if not steps:
        raise ValueError("empty path")
    total = sum(float(step["delay"]) for step in steps)
    routing = sum(float(step["delay"]) for step in steps if step["type"] == "routing")
    cells = sum(1 for step in steps if step["type"] == "logic")
    lines = [f"{path['from']} -> {path['to']}: {total:.2f} ns, {routing:.2f} ns routing, "
             f"{cells} logic cells",
             f"  from {endpoint(steps[0], 'from')}",
             f"  to   {endpoint(steps[-1], 'to')}"]

    # the longest wires say more than the full list
    wires = sorted((step for step in steps if step["type"] == "routing"),
                   key=lambda step: -float(step["delay"]))[:hops]
    for step in wires:
        source, sink = step["from"]["loc"], step["to"]["loc"]
        distance = abs(source[0] - sink[0]) + abs(source[1] - sink[1])
        lines.append(f"  wire {float(step['delay']):.2f} ns over {distance} tiles, {step['net']}")
    return total, lines


def main():
    parser = argparse.ArgumentParser(description="worst path of each clock pair in a nextpnr report")
    parser.add_argument("--hops", type=int, default=3, help="longest wires listed per path")
    parser.add_argument("report")
    args = parser.parse_args()

    try:
        report = json.load(open(args.report))
        paths = report["critical_paths"]
        if not paths:
            raise ValueError("no critical paths")
        described = [describe(path, args.hops) for path in paths]
    except (OSError, ValueError, KeyError, TypeError, IndexError) as error:
        print(f"worst_paths: {args.report}: {error}", file=sys.stderr)
        return 1

    for _, lines in sorted(described, key=lambda item: -item[0]):
        print("\n".join(lines))
        print()
    return 0


if __name__ == "__main__":
    sys.exit(main())
