#!/bin/sh
set -u

seed=$1
out=$2
netlist=$3
mkdir -p "$out"
rm -f "$out/report.json" "$out/placed.json" "$out/lane.config" "$out/lane.bit" "$out/summary.txt"

# the heap placer (PNR_PLACER=static for the other) and router2, since router1
# does not converge on the lane, and the placement is written before routing.
# On the lane the heap legaliser's attempt limit stays at 10,000 per cell whatever
# the timeout option's divisor, and stops it short of a legal placement, so the
# limit is lifted with 0.
PLACEMENT_DUMP="$out/placed.json" nextpnr-ecp5 --85k --package CABGA554 --speed 7 \
    --json "$netlist" --lpf constr/lane.lpf \
    --placer "${PNR_PLACER:-heap}" --placer-heap-cell-placement-timeout 0 --router router2 --seed "$seed" \
    --pre-route syn/dump_placement.py --report "$out/report.json" \
    --textcfg "$out/lane.config" --log "$out/nextpnr.log" --quiet
status=$?

# a constraint on a net that synthesis renamed is only a warning in nextpnr
if grep -n "does not exist in design" "$out/nextpnr.log"; then
    echo "pnr: a clock constraint names a missing net" >&2
    exit 1
fi

# a missed clock still leaves a routed design and its report, the record of the run
if [ $status != 0 ] && ! grep -q "^ERROR: Max frequency for clock .*FAIL" "$out/nextpnr.log"; then
    grep -m 3 "ERROR" "$out/nextpnr.log" >&2
    echo "pnr: nextpnr stopped with status $status" >&2
    exit 1
fi
test -s "$out/report.json" && test -s "$out/placed.json" || { echo "pnr: no report or placement" >&2; exit 1; }

python3 syn/placement_png.py "$out/placed.json" "$out/placed.png" > "$out/placed.txt" || exit 1
python3 syn/pnr_summary.py --lpf constr/lane.lpf "$out/report.json" > "$out/summary.txt"
summary=$?
cat "$out/summary.txt"
if [ $status != 0 ]; then
    grep "^ERROR: Max frequency" "$out/nextpnr.log"
    echo "pnr: timing not met on seed $seed" >&2
    exit 1
fi
ecppack --compress "$out/lane.config" "$out/lane.bit" || exit 1
exit $summary
