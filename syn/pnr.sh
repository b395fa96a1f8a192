#!/bin/sh
set -u

seed=$1
out=$2
netlist=$3
mkdir -p "$out"
rm -f "$out/report.json" "$out/placed.json" "$out/lane.config" "$out/lane.bit" "$out/summary.txt" "$out"/heat_*.csv

# The static placer gave less wire and less routing overuse than the heap placer
# on the lane (PNR_PLACER=heap for the other). router2 is used because router1
# does not converge on the lane, with its congestion maps written every
# iteration. The placement is written before routing. On the lane the heap
# legaliser's attempt limit stays at 10,000 per cell whatever the timeout
# option's divisor, so it is lifted with 0.
PLACEMENT_DUMP="$out/placed.json" timeout "${PNR_TIMEOUT:-14400}" nextpnr-ecp5 --85k --package CABGA554 --speed 7 \
    --json "$netlist" --lpf constr/lane.lpf \
    --placer "${PNR_PLACER:-static}" --placer-heap-cell-placement-timeout 0 --router router2 --seed "$seed" \
    --threads "${PNR_THREADS:-2}" --router2-heatmap "$out/heat" \
    --pre-route syn/dump_placement.py --report "$out/report.json" \
    --textcfg "$out/lane.config" --log "$out/nextpnr.log" --quiet
status=$?

# a constraint on a net that synthesis renamed is only a warning in nextpnr
if grep -n "does not exist in design" "$out/nextpnr.log"; then
    echo "pnr: a clock constraint names a missing net" >&2
    exit 1
fi

# a route that has not converged leaves its last congestion map
if [ $status = 124 ]; then
    last=$(ls "$out"/heat_congestion_by_coordinate_*.csv 2>/dev/null | sed 's/.*_\([0-9]*\)\.csv$/\1/' | sort -n | tail -n 1)
    grep "iter=" "$out/nextpnr.log" | tail -n 3
    if [ -n "$last" ] && [ -s "$out/placed.json" ]; then
        python3 syn/congestion.py --placement "$out/placed.json" "$out/heat" "$last" > "$out/congestion.txt"
        cat "$out/congestion.txt"
    fi
    echo "pnr: not routed within ${PNR_TIMEOUT:-14400} s on seed $seed" >&2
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
python3 syn/worst_paths.py "$out/report.json" > "$out/worst_paths.txt" || exit 1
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
