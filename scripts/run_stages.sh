#!/usr/bin/env bash
# runs each make stage on its own and prints one summary line; the stages named
# in BACKGROUND_STAGES run one after another beside the rest, because synthesis
# is long and shares no files with the simulations
set -u
passed=0
failed=0
failed_names=()
log_dir=build/stages
mkdir -p "$log_dir"

if [ "$#" -eq 0 ]; then
    echo "run_stages: no stages given" >&2
    echo "0 passed, 1 failed"
    exit 1
fi

run_stage() {
    local stage=$1 start status
    start=$(date +%s)
    if make --no-print-directory "$stage" > "$log_dir/$stage.log" 2>&1; then
        status=PASS
    else
        status=FAIL
    fi
    echo "$status $stage ($(( $(date +%s) - start )) s)" > "$log_dir/$stage.status"
}

report() {
    local stage=$1 line
    line=$(cat "$log_dir/$stage.status" 2>/dev/null) || line="FAIL $stage (no result)"
    echo "$line"
    if [ "${line%% *}" = PASS ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        failed_names+=("$stage")
        tail -n 40 "$log_dir/$stage.log" | sed 's/^/    /'
    fi
}

background=()
foreground=()
for stage in "$@"; do
    rm -f "$log_dir/$stage.status"
    if [[ " ${BACKGROUND_STAGES:-} " == *" $stage "* ]]; then
        background+=("$stage")
    else
        foreground+=("$stage")
    fi
done

if [ "${#background[@]}" -gt 0 ]; then
    ( for stage in "${background[@]}"; do run_stage "$stage"; done ) &
    chain=$!
fi
for stage in "${foreground[@]}"; do
    run_stage "$stage"
    report "$stage"
done
if [ "${#background[@]}" -gt 0 ]; then
    wait "$chain"
    for stage in "${background[@]}"; do report "$stage"; done
fi

if [ "$failed" -gt 0 ]; then
    echo "failed stages: ${failed_names[*]}"
fi
echo "stages: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
