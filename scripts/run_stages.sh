#!/usr/bin/env bash
# runs each make stage on its own and prints one summary line; BACKGROUND_STAGES
# holds chains of stages separated by "|", each chain run one stage after another
# beside the rest, because synthesis and the long compares share no files with
# the other stages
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

IFS='|' read -r -a chains <<< "${BACKGROUND_STAGES:-}"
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

pids=()
for chain in "${chains[@]}"; do
    members=()
    for stage in $chain; do
        if [[ " ${background[*]} " == *" $stage "* ]]; then
            members+=("$stage")
        fi
    done
    if [ "${#members[@]}" -gt 0 ]; then
        ( for stage in "${members[@]}"; do run_stage "$stage"; done ) &
        pids+=($!)
    fi
done
for stage in "${foreground[@]}"; do
    run_stage "$stage"
    report "$stage"
done
for pid in "${pids[@]}"; do
    wait "$pid"
done
for stage in "${background[@]}"; do
    report "$stage"
done

if [ "$failed" -gt 0 ]; then
    echo "failed stages: ${failed_names[*]}"
fi
echo "stages: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
