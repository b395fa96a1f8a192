#!/usr/bin/env python3
# rtl line coverage from the lcov file of verilator_coverage --write-info
import argparse
import glob
import os
import re
import sys


def fail(message):
    print(f"line_coverage: {message}")
    sys.exit(2)


def ranges(lines):
    spans = []
    for line in sorted(lines):
        if spans and line == spans[-1][1] + 1:
            spans[-1][1] = line
        else:
            spans.append([line, line])
    return " ".join(str(a) if a == b else f"{a}-{b}" for a, b in spans)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--info", required=True)
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--threshold", type=float, required=True)
    parser.add_argument("--least", type=int, default=8)
    args = parser.parse_args()

    if not os.path.isfile(args.info):
        fail(f"{args.info} missing")

    # one entry per file and line; a line reached by several instances or
    # points counts once and is hit if any of them is
    counts = {}
    current = None
    with open(args.info) as f:
        for number, text in enumerate(f, 1):
            text = text.strip()
            if text.startswith("SF:"):
                current = os.path.normpath(text[3:])
                counts.setdefault(current, {})
            elif text.startswith("DA:"):
                match = re.fullmatch(r"DA:(\d+),(\d+)(,\S+)?", text)
                if not match or current is None:
                    fail(f"{args.info}:{number}: cannot parse '{text}'")
                line, hits = int(match.group(1)), int(match.group(2))
                counts[current][line] = counts[current].get(line, 0) + hits
            elif text == "end_of_record":
                current = None
            elif not re.match(r"(TN|FN|FNDA|FNF|FNH|BRDA|BRF|BRH|LF|LH):", text) and text:
                fail(f"{args.info}:{number}: cannot parse '{text}'")

    rtl = os.path.normpath(args.rtl)
    measured = {path: lines for path, lines in counts.items() if path.startswith(rtl + os.sep)}
    if not measured:
        fail(f"no file under {rtl}/ in {args.info}")

    # a file with procedural code must have coverage points
    sources = sorted(glob.glob(f"{rtl}/**/*.v", recursive=True))
    without = []
    for path in sources:
        if path in measured:
            continue
        with open(path) as f:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", "", f.read(), flags=re.S)
        if re.search(r"\b(always|always_ff|always_comb|initial|function|task)\b", text):
            fail(f"{path} has procedural code but no coverage points")
        without.append(path)

    folders = {}
    for path, lines in measured.items():
        folder = os.path.dirname(path)
        total, hit = folders.get(folder, (0, 0))
        folders[folder] = (total + len(lines), hit + sum(1 for n in lines.values() if n > 0))

    print(f"{'folder':<16} {'lines':>6} {'hit':>6} {'cover':>7}")
    for folder in sorted(folders):
        total, hit = folders[folder]
        print(f"{folder:<16} {total:>6} {hit:>6} {100.0 * hit / total:>6.1f}%")
    total = sum(t for t, _ in folders.values())
    hit = sum(h for _, h in folders.values())
    percent = 100.0 * hit / total
    print(f"{'total':<16} {total:>6} {hit:>6} {percent:>6.1f}%")
    if without:
        print(f"no coverage points (no procedural code): {' '.join(without)}")

    print("least covered:")
    ranked = sorted(measured.items(), key=lambda item: (sum(1 for n in item[1].values() if n > 0) / len(item[1]),
                                                         -len(item[1]), item[0]))
    ranked = [(path, lines) for path, lines in ranked if 0 in lines.values()]
    for path, lines in ranked[:args.least]:
        missed = [line for line, n in lines.items() if n == 0]
        share = 100.0 * (len(lines) - len(missed)) / len(lines)
        print(f"  {path} {share:.1f}% of {len(lines)}, not hit: {ranges(missed)}")

    if percent < args.threshold:
        print(f"line_coverage: {percent:.1f}% of {total} RTL lines hit, below {args.threshold:g}%")
        sys.exit(1)
    print(f"line_coverage: {percent:.1f}% of {total} RTL lines hit, at least {args.threshold:g}%")


if __name__ == "__main__":
    main()
