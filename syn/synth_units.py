#!/usr/bin/env python3
# Whole-design synthesis in parallel: the large units are synthesized alone,
# one process per distinct parameter set, and the rest of the design around
# them as black boxes. The unit netlists then replace the black boxes in one
# hierarchical netlist, which nextpnr flattens on import.
import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys
import time

UNITS = ["kf_worker", "stub_store", "merger", "ranking", "output_frames", "event_builder",
         "link_rx", "link_tx", "frame_timer"]

# abc9 delay target in ps, a third below the unit's clock period (fit72 and
# link80, and link80 for the units on both). Without a target abc9 maps for the
# least depth, which costs between 1 and 13% more LUTs on these units.
DELAY = {"kf_worker": 10400, "stub_store": 10400, "merger": 10400, "ranking": 10400,
         "output_frames": 9400, "event_builder": 9400, "link_rx": 9400, "link_tx": 9400,
         "frame_timer": 9400}
REST_DELAY = 9400


def yosys(script_path, log_path):
    env = dict(os.environ, TMPDIR="/tmp")
    result = subprocess.run(["yosys", "-q", "-l", log_path, "-s", script_path],
                            stdout=subprocess.DEVNULL, stderr=subprocess.PIPE, env=env)
    if result.returncode != 0:
        sys.stderr.write(result.stderr.decode())
        sys.exit(f"synth_units: yosys failed, see {log_path}")


def write_script(path, lines):
    with open(path, "w") as f:
        f.write("\n".join(lines) + "\n")


def quote(name):
    return name


def unit_base(name):
    base = re.sub(r"^\$paramod\$[0-9a-f]+\\", "", name)
    return re.sub(r"^\$paramod\\([^\\]+)\\.*$", r"\1", base)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sources", required=True)
    parser.add_argument("--top", default="lane_top")
    parser.add_argument("--build", required=True)
    parser.add_argument("--json", required=True)
    parser.add_argument("--jobs", type=int, default=8)
    args = parser.parse_args()

    build = os.path.abspath(args.build)
    os.makedirs(build, exist_ok=True)
    with open(args.sources) as f:
        sources = [s for s in f.read().split() if s]
    read = ["read_verilog -lib -specify +/lattice/cells_sim_ecp5.v +/lattice/cells_bb_ecp5.v"]
    read += [f"read_verilog -sv {s}" for s in sources]
    start = time.time()

    # elaborate once to find the parameter sets in use
    write_script(f"{build}/elaborate.ys", read + [
        f"hierarchy -check -top {args.top}",
        f"tee -q -o {build}/modules.txt ls",
    ])
    yosys(f"{build}/elaborate.ys", f"{build}/elaborate.log")
    with open(f"{build}/modules.txt") as f:
        modules = [line.strip() for line in f if line.startswith("  ")]

    derived = []
    found = set()
    for name in modules:
        base = unit_base(name)
        if base in UNITS:
            derived.append(name)
            found.add(base)
    missing = [u for u in UNITS if u not in found]
    if not derived:
        sys.exit("synth_units: no unit found in the elaborated design")
    print(f"synth_units: {len(derived)} unit netlists to build; units not in the design: {missing or 'none'}")

    # units, side by side
    def unit(index_name):
        index, name = index_name
        tag = f"unit{index:02d}"
        write_script(f"{build}/{tag}.ys", read + [
            f"hierarchy -top {args.top}",
            f"hierarchy -top {quote(name)}",
            f"scratchpad -set abc9.D {DELAY[unit_base(name)]}",
            f"synth_ecp5 -top {quote(name)}",
            f"tee -q -o {build}/{tag}.stat stat",
            f"write_json {build}/{tag}.json",
        ])
        unit_start = time.time()
        yosys(f"{build}/{tag}.ys", f"{build}/{tag}.log")
        return name, tag, time.time() - unit_start

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        done = list(pool.map(unit, enumerate(derived)))
    for name, tag, seconds in done:
        print(f"synth_units: {tag} {name} {seconds:.0f} s")

    # the rest, with the units as black boxes
    write_script(f"{build}/rest.ys", read + [
        f"hierarchy -top {args.top}",
    ] + [f"blackbox {quote(name)}" for name in derived] + [
        f"scratchpad -set abc9.D {REST_DELAY}",
        f"synth_ecp5 -top {args.top}",
    ] + [f"delete {name}" for name in derived] + [
        f"write_json {build}/rest.json",
    ])
    rest_start = time.time()
    yosys(f"{build}/rest.ys", f"{build}/rest.log")
    print(f"synth_units: rest {time.time() - rest_start:.0f} s")

    # one hierarchical netlist
    joined = {"creator": "syn/synth_units.py", "modules": {}}
    for path in [f"{build}/{tag}.json" for _, tag, _ in done] + [f"{build}/rest.json"]:
        with open(path) as f:
            netlist = json.load(f)
        for name, module in netlist["modules"].items():
            known = joined["modules"].get(name)
            if known is None:
                joined["modules"][name] = module
            elif known != module and not (name.startswith("$__") or "blackbox" in module.get("attributes", {})):
                sys.exit(f"synth_units: module {name} differs between netlists")
    if args.top not in joined["modules"]:
        sys.exit(f"synth_units: {args.top} missing from the joined netlist")
    for name, module in joined["modules"].items():
        if name != args.top:
            module.get("attributes", {}).pop("top", None)
    with open(args.json, "w") as f:
        json.dump(joined, f)

    write_script(f"{build}/stat.ys", [
        f"read_json {args.json}",
        f"hierarchy -top {args.top}",
        "flatten",
        f"tee -q -o {build}/utilization.txt stat",
    ])
    yosys(f"{build}/stat.ys", f"{build}/stat.log")
    print(f"synth_units: done in {time.time() - start:.0f} s")


if __name__ == "__main__":
    main()
