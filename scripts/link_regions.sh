#!/bin/bash
# receiver seeds run against wider regions of spoiled samples, one table row a setting
# usage: link_regions.sh BINARY OUTDIR SEEDS SETTING...   (a setting is setup,hold,jitter in ps)
set -u
binary=$1
out=$2
seeds=$3
shift 3
mkdir -p "$out"
test -x "$binary" || { echo "link_regions: missing $binary"; exit 1; }

for setting in "$@"; do
    IFS=, read -r setup hold jitter <<< "$setting"
    for seed in $(seq 1 "$seeds"); do
        echo "$setup $hold $jitter $seed"
    done
done | xargs -P "$(nproc)" -L 1 sh -c \
    'timeout 600 '"$binary"' +seed=$3 +setup_ps=$0 +hold_ps=$1 +jitter_ps=$2 > '"$out"'/run_$0_$1_$2_$3.log 2>&1'

status=0
printf '%-16s %6s %6s %6s %6s %8s %8s\n' setting region pass inside slow margin longest
for setting in "$@"; do
    IFS=, read -r setup hold jitter <<< "$setting"
    pass=0; inside=0; slow=0; margin=""; longest=0
    for seed in $(seq 1 "$seeds"); do
        log=$out/run_${setup}_${hold}_${jitter}_$seed.log
        if ! grep -q 'samples in the window, worst margin' "$log"; then
            echo "link_regions: no summary in $log"; status=1; continue
        fi
        grep -q '^PASS' "$log" && ! grep -q '^FAIL\|^ERROR' "$log" && pass=$((pass + 1))
        grep -q 'locked inside the sampling window' "$log" && inside=$((inside + 1))
        grep -q 'more than one sweep with a live signal\|no lock within 16 frames' "$log" && slow=$((slow + 1))
        m=$(sed -n 's/.*worst margin \(-\{0,1\}[0-9]*\) ps.*/\1/p' "$log" | tail -n 1)
        a=$(sed -n 's/.*worst alignment \([0-9]*\) cycles.*/\1/p' "$log" | tail -n 1)
        if [ -z "$m" ] || [ -z "$a" ]; then echo "link_regions: unparsed summary in $log"; status=1; continue; fi
        if [ -z "$margin" ] || [ "$m" -lt "$margin" ]; then margin=$m; fi
        if [ "$a" -gt "$longest" ]; then longest=$a; fi
    done
    region=$((setup + hold + 2 * jitter))
    printf '%-16s %6s %6s %6s %6s %8s %8s\n' "$setting" "$region" "$pass" "$inside" "$slow" "$margin" "$longest"
done
exit $status
