#!/usr/bin/env python3
# Writes the small nextpnr reports that make pnr-summary-check feeds to
# syn/pnr_summary.py: one that must pass and three that must fail.
import copy
import json
import os
import sys

out = sys.argv[1]
os.makedirs(out, exist_ok=True)

utilization = {cell: {"used": used, "available": available} for cell, used, available in [
    ("TRELLIS_COMB", 70000, 83640), ("TRELLIS_FF", 60000, 83640), ("DP16KD", 150, 208),
    ("MULT18X18D", 140, 156), ("EHXPLLL", 3, 4), ("TRELLIS_IO", 66, 365)]}
fmax = {
    "$glbnet$fit_clk": {"achieved": 80.0, "constraint": 72.0},
    "$glbnet$link_clk": {"achieved": 90.0, "constraint": 80.0},
    "$glbnet$sys_clk": {"achieved": 200.0, "constraint": 125.0},
    "bx40$TRELLIS_IO_IN": {"achieved": 900.0, "constraint": 40.0},
}


def path(source, destination, *delays):
    steps = [{"type": "logic" if index % 2 else "routing", "delay": delay}
             for index, delay in enumerate(delays)]
    return {"from": f"posedge {source}", "to": f"posedge {destination}", "path": steps}


passing = {"utilization": utilization, "fmax": fmax, "critical_paths": [
    path("$glbnet$sys_clk", "$glbnet$fit_clk", 0.5, 1.2),
    path("$glbnet$sys_clk", "$glbnet$sys_clk_90", 0.5, 1.0),
    path("$glbnet$fit_clk", "$glbnet$fit_clk", 5.0, 6.0),
]}

# 3.0 ns is inside the 8 ns period but not inside the 2.0 ns phase
phase_window = copy.deepcopy(passing)
phase_window["critical_paths"][1] = path("$glbnet$sys_clk", "$glbnet$sys_clk_90", 1.0, 2.0)

slow_clock = copy.deepcopy(passing)
slow_clock["fmax"]["$glbnet$fit_clk"]["achieved"] = 70.5

no_utilization = copy.deepcopy(passing)
del no_utilization["utilization"]

for name, report in [("pass", passing), ("phase_window", phase_window),
                     ("slow_clock", slow_clock), ("no_utilization", no_utilization)]:
    with open(os.path.join(out, f"{name}.json"), "w") as f:
        json.dump(report, f, indent=1)
        f.write("\n")
