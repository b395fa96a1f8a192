#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import random
import re
import shutil
import subprocess
import sys

TABLE = "tests/mutations.tsv"
RETIRED = "tests/mutations_retired.txt"
COLUMNS = ["id", "file", "occurrence", "operator", "check", "anchor"]

# operator: (pattern that must match the line, replacement applied once)
OPERATORS = {
    "eq_to_ne": (r"==", "!="),
    "ne_to_eq": (r"!=", "=="),
    "and_to_or": (r"&&", "||"),
    "or_to_and": (r"\|\|", "&&"),
    "plus_to_minus": (r"(?<=\w|\)|\]) \+ (?=\w|\()", " - "),
    "minus_to_plus": (r"(?<=\w|\)|\]) - (?=\w|\()", " + "),
    "gt_to_ge": (r"(?<![<>=]) > (?!=)", " >= "),
    "ge_to_gt": (r" >= ", " > "),
    "const_plus_one": (r"\b(\d+)'d(\d+)\b", None),
    "negate_if": (r"\bif \((.*)\)\s*(begin)?\s*$", None),
    "lpf_iotype": (r"IO_TYPE=LVDS\b", "IO_TYPE=LVCMOS25"),
    "lpf_site": (r'LOCATE COMP "[^"]+" SITE "([A-Z]+)(\d+)"', None),
    "lpf_frequency": (r"FREQUENCY (NET|PORT) \"[^\"]+\" ([0-9.]+) MHz", None),
}

VERILOG_OPERATORS = ["eq_to_ne", "ne_to_eq", "and_to_or", "or_to_and", "plus_to_minus",
                     "minus_to_plus", "gt_to_ge", "ge_to_gt", "const_plus_one", "negate_if"]
LPF_OPERATORS = ["lpf_iotype", "lpf_site", "lpf_frequency"]


def read_table():
    if not os.path.exists(TABLE):
        return []
    rows = []
    with open(TABLE) as f:
        for line in f:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                sys.exit(f"mutate: unparsed table line: {line!r}")
            rows.append(dict(zip(COLUMNS, fields)))
    return rows


def apply_operator(operator, text):
    pattern, replacement = OPERATORS[operator]
    match = re.search(pattern, text)
    if not match:
        return None
    if operator == "const_plus_one":
        width, value = match.group(1), int(match.group(2))
        new = f"{width}'d{value + 1}"
        return text[:match.start()] + new + text[match.end():]
    if operator == "negate_if":
        new = f"if (!({match.group(1)}))" + (" begin" if match.group(2) else "")
        return text[:match.start()] + new + text[match.end():]
    if operator == "lpf_site":
        row, col = match.group(1), int(match.group(2))
        site = f'{row}{col + 1}'
        return text[:match.start(1)] + site + text[match.end(2):]
    if operator == "lpf_frequency":
        value = float(match.group(2))
        return text[:match.start(2)] + f"{value * 0.5:g}" + text[match.end(2):]
    return text[:match.start()] + replacement + text[match.end():]


def candidate_lines(path, operators):
    found = []
    with open(path) as f:
        lines = f.read().split("\n")
    seen = {}
    for text in lines:
        anchor = text.strip()
        seen[anchor] = seen.get(anchor, 0) + 1
        if not anchor or anchor.startswith("//") or anchor.startswith("#"):
            continue
        for operator in operators:
            if apply_operator(operator, anchor) is not None:
                found.append((anchor, seen[anchor], operator))
    return found


def draw(args):
    rows = read_table()
    operators = LPF_OPERATORS if args.file.endswith(".lpf") else VERILOG_OPERATORS
    rng = random.Random(args.seed)
    pool = candidate_lines(args.file, operators)
    taken = {(r["file"], r["anchor"], r["occurrence"], r["operator"]) for r in rows}
    pool = [p for p in pool if (args.file, p[0], str(p[1]), p[2]) not in taken]
    if len(pool) < args.count:
        sys.exit(f"mutate: only {len(pool)} candidate lines in {args.file}")
    next_id = max([int(r["id"][1:]) for r in rows] + [0]) + 1
    new_rows = []
    for anchor, occurrence, operator in rng.sample(pool, args.count):
        new_rows.append({"id": f"M{next_id:02d}", "file": args.file, "occurrence": str(occurrence),
                         "operator": operator, "check": args.check, "anchor": anchor})
        next_id += 1
    exists = os.path.exists(TABLE)
    with open(TABLE, "a") as f:
        if not exists:
            f.write("# planted faults, drawn by scripts/mutate.py draw; rows are only appended\n")
            f.write("#" + "\t".join(COLUMNS) + "\n")
        for row in new_rows:
            f.write("\t".join(row[c] for c in COLUMNS) + "\n")
            print("drew", row["id"], row["file"], row["operator"], "|", row["anchor"])


def plant(row, root):
    path = os.path.join(root, row["file"])
    if not os.path.exists(path):
        return f"file {row['file']} missing"
    with open(path) as f:
        lines = f.read().split("\n")
    count = 0
    for index, text in enumerate(lines):
        if text.strip() == row["anchor"]:
            count += 1
            if count == int(row["occurrence"]):
                new = apply_operator(row["operator"], text)
                if new is None or new == text:
                    return "operator does not apply"
                lines[index] = new
                with open(path, "w") as f:
                    f.write("\n".join(lines))
                return None
    return "anchor line not found"


def run_row(row, base):
    work = os.path.join(base, row["id"])
    shutil.rmtree(work, ignore_errors=True)
    files = subprocess.run(["git", "ls-files", "-z"], capture_output=True, check=True).stdout
    for name in files.decode().split("\0"):
        if not name or not os.path.exists(name):
            continue
        target = os.path.join(work, name)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copy2(name, target)
    problem = plant(row, work)
    if problem:
        return row, "NOT-PLANTED", problem
    log = os.path.join(base, row["id"] + ".log")
    with open(log, "w") as f:
        try:
            result = subprocess.run(["make", "--no-print-directory", row["check"]], cwd=work,
                                    stdout=f, stderr=subprocess.STDOUT, timeout=900)
        except subprocess.TimeoutExpired:
            return row, "TIMEOUT", log
    if result.returncode == 0:
        return row, "MISSED", log
    return row, "CAUGHT", log


def read_retired():
    retired = {}
    if os.path.exists(RETIRED):
        with open(RETIRED) as f:
            for line in f:
                if line.startswith("#") or not line.strip():
                    continue
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 2:
                    sys.exit(f"mutate: unparsed retired line: {line!r}")
                retired[fields[0]] = fields[1]
    return retired


def run(args):
    rows = read_table()
    if not rows:
        sys.exit("mutate: empty table")
    retired = read_retired()
    unknown = [name for name in retired if name not in {r["id"] for r in rows}]
    if unknown:
        sys.exit(f"mutate: retired rows not in the table: {unknown}")
    for row in rows:
        if row["id"] in retired:
            print(f"{'RETIRED':12s} {row['id']} {row['file']} {row['operator']} ({retired[row['id']]})")
    rows = [r for r in rows if r["id"] not in retired]
    if args.only:
        rows = [r for r in rows if r["id"] in args.only]
    base = os.path.abspath(args.work)
    os.makedirs(base, exist_ok=True)
    caught = 0
    failed = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for row, status, detail in pool.map(lambda r: run_row(r, base), rows):
            print(f"{status:12s} {row['id']} {row['file']} {row['operator']} ({row['check']}) {detail}")
            if status == "CAUGHT":
                caught += 1
            else:
                failed += 1
    print(f"planted faults: {caught} passed, {failed} failed, {len(retired)} retired")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    p = sub.add_parser("draw")
    p.add_argument("--file", required=True)
    p.add_argument("--check", required=True)
    p.add_argument("--count", type=int, default=1)
    p.add_argument("--seed", type=int, required=True)
    p = sub.add_parser("run")
    p.add_argument("--work", default="build/mutants")
    p.add_argument("--jobs", type=int, default=4)
    p.add_argument("--only", nargs="*")
    args = parser.parse_args()
    if args.command == "draw":
        draw(args)
        return 0
    return run(args)


if __name__ == "__main__":
    sys.exit(main())
