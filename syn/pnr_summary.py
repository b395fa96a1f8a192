#!/usr/bin/env python3
import argparse
import json
import re
import sys

RESOURCES = [
    ("LUT4 and carry", "TRELLIS_COMB"),
    ("FF", "TRELLIS_FF"),
    ("EBR", "DP16KD"),
    ("MULT18X18D", "MULT18X18D"),
    ("PLL", "EHXPLLL"),
    ("I/O", "TRELLIS_IO"),
]


# clocks of one PLL with a fixed phase between them, where the window from a
# launch edge to the next capture edge is the phase, not the shorter period (ns)
PHASE_WINDOWS = {
    ("sys_clk", "sys_clk_90"): 2.0,
    ("sys_clk_90", "sys_clk"): 6.0,
    ("hram_half_clk", "hram_clk_90"): 2.5,
    ("hram_clk_90", "hram_half_clk"): 7.5,
}


class ReportError(Exception):
    pass


def clock_name(net):
    name = net
    if name.startswith("$glbnet$"):
        name = name[len("$glbnet$"):]
    name = re.sub(r"\$TRELLIS_IO_IN$", "", name)
    if not re.fullmatch(r"[\w.\[\]]+", name):
        raise ReportError(f"clock net '{net}' not understood")
    return name


def read_targets(path):
    targets = {}
    text = re.sub(r"#[^\n]*", "", open(path).read())
    for statement in text.split(";"):
        match = re.fullmatch(r'FREQUENCY (?:PORT|NET) "([^"]+)" ([0-9.]+) MHz', " ".join(statement.split()))
        if match:
            targets[match.group(1)] = float(match.group(2))
    if not targets:
        raise ReportError(f"no FREQUENCY statements in {path}")
    return targets


def read_report(path, targets):
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        raise ReportError(f"{path}: {error}")
    for section in ("fmax", "utilization"):
        if section not in report or not isinstance(report[section], dict):
            raise ReportError(f"{path}: section '{section}' missing")
    if not report["fmax"]:
        raise ReportError(f"{path}: section 'fmax' is empty")

    clocks = {}
    for net, entry in report["fmax"].items():
        try:
            achieved = float(entry["achieved"])
            constraint = float(entry["constraint"])
        except (KeyError, TypeError, ValueError):
            raise ReportError(f"{path}: fmax entry for '{net}' unparsed")
        name = clock_name(net)
        if name not in targets:
            raise ReportError(f"{path}: clock '{name}' has no FREQUENCY constraint")
        if constraint + 0.01 < targets[name]:
            raise ReportError(f"{path}: clock '{name}' was timed at {constraint:.2f} MHz, "
                              f"below its target {targets[name]:.2f} MHz")
        clocks[name] = achieved

    # worst routed path of every pair of clocks, bounded by the shorter period
    crossings = {}
    for path in report.get("critical_paths", []):
        try:
            source, destination = path["from"], path["to"]
            delay = sum(float(step["delay"]) for step in path["path"])
        except (KeyError, TypeError, ValueError):
            raise ReportError(f"{path}: critical path entry unparsed")
        if "<async>" in (source, destination):
            continue
        source_clock = clock_name(source.split()[-1])
        destination_clock = clock_name(destination.split()[-1])
        if source_clock == destination_clock:
            continue
        for name in (source_clock, destination_clock):
            if name not in targets:
                raise ReportError(f"{path}: crossing clock '{name}' has no FREQUENCY constraint")
        bound = PHASE_WINDOWS.get((source_clock, destination_clock),
                                  1000.0 / max(targets[source_clock], targets[destination_clock]))
        crossings[(source_clock, destination_clock)] = (delay, bound)

    used = {}
    for label, cell in RESOURCES:
        try:
            entry = report["utilization"][cell]
            used[label] = (int(entry["used"]), int(entry["available"]))
        except (KeyError, TypeError, ValueError):
            raise ReportError(f"{path}: utilization of {cell} missing or unparsed")
    return clocks, crossings, used


def main():
    parser = argparse.ArgumentParser(description="summarize nextpnr timing and utilization reports")
    parser.add_argument("--lpf", required=True)
    parser.add_argument("--label", action="append", help="column label per report")
    parser.add_argument("reports", nargs="+")
    args = parser.parse_args()
    labels = args.label or [f"run {index + 1}" for index in range(len(args.reports))]
    if len(labels) != len(args.reports):
        print("pnr_summary: one label per report", file=sys.stderr)
        return 2

    try:
        targets = read_targets(args.lpf)
        results = [read_report(path, targets) for path in args.reports]
    except ReportError as error:
        print(f"pnr_summary: {error}", file=sys.stderr)
        return 1

    failures = 0
    width = max(len(label) for label in labels + ["achieved MHz"]) + 2
    print(f"{'clock':<18}{'target MHz':>12}" + "".join(f"{label:>{width}}" for label in labels))
    for name in sorted(targets, key=lambda clock: -targets[clock]):
        row = f"{name:<18}{targets[name]:>12.2f}"
        for clocks, _, _ in results:
            if name not in clocks:
                row += f"{'no paths':>{width}}"
                continue
            mark = "" if clocks[name] >= targets[name] else " FAIL"
            failures += bool(mark)
            row += f"{clocks[name]:>{width - len(mark)}.2f}{mark}"
        print(row)

    print()
    pairs = sorted(set(pair for _, crossings, _ in results for pair in crossings))
    print(f"{'crossing':<30}{'bound ns':>10}" + "".join(f"{label:>{width}}" for label in labels))
    for pair in pairs:
        bound = next(crossings[pair][1] for _, crossings, _ in results if pair in crossings)
        row = f"{pair[0] + ' > ' + pair[1]:<30}{bound:>10.2f}"
        for _, crossings, _ in results:
            if pair not in crossings:
                row += f"{'-':>{width}}"
                continue
            mark = "" if crossings[pair][0] < bound else " FAIL"
            failures += bool(mark)
            row += f"{crossings[pair][0]:>{width - len(mark)}.2f}{mark}"
        print(row)
    if not pairs:
        print("no paths between clocks")

    print()
    print(f"{'resource':<18}{'available':>12}" + "".join(f"{label:>{width}}" for label in labels))
    for label, _ in RESOURCES:
        available = results[0][2][label][1]
        print(f"{label:<18}{available:>12}" + "".join(f"{used[label][0]:>{width}}" for _, _, used in results))

    if failures:
        print(f"pnr_summary: {failures} results below target", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
