#!/usr/bin/env python3
# the synthesized lane as Verilog for simulation, with its hook macros
import argparse
import json
import re
import subprocess
import sys


def fail(message):
    sys.exit(f"sim_netlist: {message}")


def defined_modules(path):
    with open(path) as f:
        text = f.read()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    return set(re.findall(r"^\s*module\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)", text, flags=re.M))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--json", required=True)
    parser.add_argument("--top", default="lane_top")
    parser.add_argument("--verilog", required=True)
    parser.add_argument("--hooks", required=True, help="tb/top/hooks.vh")
    parser.add_argument("--hooks-out", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="the project's own cell models")
    parser.add_argument("--library", nargs="+", required=True, help="yosys cell models")
    parser.add_argument("--library-out", required=True, help="the yosys models without those of --models")
    parser.add_argument("--value", action="append", default=[], metavar="NAME=TEXT",
                        help="text for a hook that synthesis removes")
    args = parser.parse_args()

    with open(args.json) as f:
        netlist = json.load(f)["modules"]
    if args.top not in netlist:
        fail(f"{args.top} missing from {args.json}")

    # cells of the design and their models
    design = {name for name, module in netlist.items() if not module.get("attributes", {}).get("blackbox")}
    used = {}
    instances = {args.top: 1}
    pending = [(args.top, 1)]
    while pending:
        name, copies = pending.pop()
        for cell in netlist[name].get("cells", {}).values():
            # scope records of flattened modules, which write_verilog leaves out
            if cell["type"] == "$scopeinfo":
                continue
            if cell["type"] in design:
                instances[cell["type"]] = instances.get(cell["type"], 0) + copies
                pending.append((cell["type"], copies))
            else:
                used[cell["type"]] = used.get(cell["type"], 0) + copies
    own = {}
    for path in args.models:
        for name in defined_modules(path):
            own.setdefault(name, []).append(path)
    # a cell with an own model drops out of the yosys models
    library = {}
    kept = []
    for path in args.library:
        with open(path) as f:
            text = f.read()
        for name in sorted(defined_modules(path) & set(own)):
            text, found = re.subn(r"(\(\*[^\n]*\*\)\s*)?\bmodule\s+" + re.escape(name) + r"\b.*?\bendmodule\b",
                                  "", text, flags=re.S)
            if found != 1:
                fail(f"cannot take {name} out of {path}")
            print(f"sim_netlist: {name} of {path} replaced by {' '.join(own[name])}")
        kept.append(f"// {path}\n" + text)
        for name in defined_modules(path) - set(own):
            library.setdefault(name, []).append(path)
    with open(args.library_out, "w") as f:
        f.write("\n".join(kept))
    problems = []
    for name in sorted(used):
        where = own.get(name, []) + library.get(name, [])
        if not where:
            problems.append(f"no model for {used[name]} {name} cells")
        elif len(where) > 1:
            problems.append(f"{name} has {len(where)} models: {' '.join(where)}")
    if problems:
        fail("; ".join(problems))
    counts = ", ".join(f"{used[name]} {name}" for name in sorted(used, key=lambda n: -used[n]))
    print(f"sim_netlist: {sum(used.values())} cells of {len(used)} types in {sum(instances.values())} module instances: {counts}")
    print(f"sim_netlist: own models for {' '.join(sorted(n for n in used if n in own)) or 'none'}")

    # hooks: a flattened wire of the top, or a name inside one of its cells.
    # A flattened name holds dots, and an escaped identifier in a macro would
    # take in the character after it, so each hooked object is renamed to a
    # plain identifier in the written netlist.
    top = netlist[args.top]
    wires = set(top["netnames"])
    cells = {name: cell["type"] for name, cell in top.get("cells", {}).items() if cell["type"] != "$scopeinfo"}
    values = dict(item.split("=", 1) for item in args.value)
    with open(args.hooks) as f:
        hooks = re.findall(r"^`define\s+(\w+)\s+dut\.(\S+)\s*$", f.read(), flags=re.M)
    if not hooks:
        fail(f"no hook found in {args.hooks}")
    renames = {}
    lines = []
    for macro, path in hooks:
        parts = path.split(".")
        text = None
        for cut in range(len(parts), 0, -1):
            head, rest = ".".join(parts[:cut]), parts[cut:]
            if cut == len(parts) and head in wires or len(rest) == 1 and head in cells and cells[head] not in design:
                plain = re.sub(r"[^A-Za-z0-9_]", "_", head)
                if plain != head:
                    if plain in wires or plain in cells:
                        fail(f"cannot rename {head} to {plain}, the name is taken")
                    renames[head] = plain
                text = "dut." + ".".join([plain] + rest)
                break
        if text and macro in values:
            fail(f"{macro} is given a value but dut.{path} is in the netlist")
        if not text:
            if macro not in values:
                fail(f"dut.{path} ({macro}) is not in the netlist and no value is given for it")
            text = values[macro]
            print(f"sim_netlist: {macro} is not in the netlist, set to {text}")
        lines.append(f"`define {macro} {text}")
    with open(args.hooks_out, "w") as f:
        f.write("\n".join(lines) + "\n")

    script = [f"read_json {args.json}", f"hierarchy -top {args.top}", f"cd {args.top}"]
    script += [f"rename {old} {new}" for old, new in sorted(renames.items())]
    script += ["cd ..", f"write_verilog -noattr {args.verilog}"]
    result = subprocess.run(["yosys", "-q", "-p", "; ".join(script)], stderr=subprocess.PIPE)
    if result.returncode != 0:
        sys.stderr.write(result.stderr.decode())
        fail("yosys could not write the netlist")


if __name__ == "__main__":
    main()
