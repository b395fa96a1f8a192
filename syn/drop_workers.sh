#!/bin/sh
# Writes a trial netlist of the lane with the workers from <first> to 4 and
# their stub stores deleted and their outputs tied low, for routing trials.
# usage: drop_workers.sh <lane.json> <first> <out.json>
set -eu
lane=$1
first=$2
out=$3
test -s "$lane" || { echo "drop_workers: no netlist $lane" >&2; exit 1; }
test "$first" -ge 1 && test "$first" -le 4 || { echo "drop_workers: first worker must be 1 to 4" >&2; exit 1; }

cells=""
for worker in $(seq "$first" 4); do
    cells="$cells c:core.fitter.worker\\[$worker\\].fit c:core.fitter.worker\\[$worker\\].store"
done
TMPDIR=/tmp yosys -q -p "read_json $lane; hierarchy -top lane_top; delete $cells; setundef -zero; opt_clean; write_json $out"

# every deleted instance must be gone, and no other
python3 - "$out" "$first" <<'CHECK'
import json, sys
cells = json.load(open(sys.argv[1]))["modules"]["lane_top"]["cells"]
left = sorted(name for name in cells if name.startswith("core.fitter.worker["))
expected = [f"core.fitter.worker[{w}].{part}" for w in range(int(sys.argv[2])) for part in ("fit", "store")]
if left != sorted(expected):
    sys.exit(f"drop_workers: worker instances left {left}, expected {sorted(expected)}")
CHECK
