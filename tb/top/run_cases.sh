#!/bin/bash
[ $# -ge 3 ] || { echo "usage: run_cases.sh SIMULATOR LOG_DIR CASE_DIR..."; exit 2; }
simulator=$1
logs=$2
shift 2
mkdir -p "$logs"
passed=0
failed=0
missed=0
known=${KNOWN_MISSES:-tests/known_misses.txt}

# checks that an entry of the known-miss list can waive
waiver_pattern() {
    case $1 in
        exit) echo '^event [0-9]+ pair [0-9]+ field exit: |^error: the exit time moves by [0-9]+ ps within the case$' ;;
        *) return 1 ;;
    esac
}

# failure lines of lane_tb, less the simulator's stop after a failing summary
failure_lines() {
    grep -E '^error: |^event (slot )?[0-9]+ pair [0-9]+( field |: no )|^pair [0-9]+: |^[0-9]+ unknown levels|^[0-9]+ ps: pair [0-9]+ sent a frame|%Error|%Fatal|^FATAL' "$1" |
        grep -vE '^(\[[0-9]+\] %Fatal: |FATAL: ).*: case [^ ]+ failed$|^%Error: .*: Verilog \$stop$'
}

# checks that a listed case may fail, comma-separated
waived_checks() {
    awk -F '\t' -v name="$1" '$1 == "tb-top" && $2 == name { print (NF >= 4 && $3 != "") ? $3 : "malformed" }' \
        "$known" 2>/dev/null
}

for case_dir in "$@"; do
    name=$(basename "$case_dir")
    log=$logs/$name.log
    phase=$(awk '$1 == "divider_phase" { print $2 }' "$case_dir/case.cfg" 2>/dev/null)
    start=$(date +%s)
    timeout "${TB_TIMEOUT:-600}" $simulator +case="$case_dir" +clkdivf_phase="${phase:-0}" $TB_ARGS > "$log" 2>&1
    status=$?
    summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1)
    seconds=$(( $(date +%s) - start ))
    waived=$(waived_checks "$name")

    # a listed case is a miss only if every failure it counts is a waived one
    pattern=""
    failures=""
    allowed=0
    others=0
    counted=""
    for check in ${waived//,/ }; do
        part=$(waiver_pattern "$check") || { pattern=""; waived="$waived (unknown check $check)"; break; }
        pattern=${pattern:+$pattern|}$part
    done
    if [ -n "$pattern" ] && [ $status -ne 0 ] && [ $status -ne 124 ] && [ $status -lt 128 ] && [ -n "$summary" ]; then
        failures=$(failure_lines "$log")
        allowed=$(grep -cE "$pattern" <<< "$failures")
        others=$(grep -vE "$pattern" <<< "$failures" | grep -c .)
        counted=${summary#*, }
        counted=${counted% failed}
    fi

    if [ $status -eq 0 ] && [[ "$summary" =~ ^[1-9][0-9]*\ passed,\ 0\ failed$ ]]; then
        if [ -n "$waived" ]; then
            echo "FAIL $name: passes but is listed in $known"
            failed=$((failed + 1))
        else
            echo "PASS $name: $summary (${seconds} s)"
            passed=$((passed + 1))
        fi
    elif [ -n "$pattern" ] && [ -n "$summary" ] && [ "$others" = 0 ] && [ "$allowed" -gt 0 ] && \
        [ "$counted" = "$allowed" ]; then
        echo "MISS $name: ${summary}, only its waived checks ($waived) fail (known, see $known)"
        grep -E "$pattern" <<< "$failures" | head -n 3 | sed 's/^/    /'
        missed=$((missed + 1))
    else
        [ $status -eq 124 ] && summary="time-out after ${TB_TIMEOUT:-600} s"
        echo "FAIL $name: ${summary:-no summary line} (exit $status, ${seconds} s, log $log)"
        [ -n "$waived" ] && echo "    listed in $known for $waived, which does not cover every failure"
        [ -n "$counted" ] && [ "$counted" != "$allowed" ] && echo "    $counted failures counted, $allowed of them waived"
        [ -n "$failures" ] || failures=$(failure_lines "$log")
        if [ -n "$failures" ]; then
            if [ -n "$pattern" ]; then grep -vE "$pattern" <<< "$failures"; else echo "$failures"; fi |
                head -n 6 | sed 's/^/    /'
        else
            grep -E '^(exit time|error|pair|[0-9]+ unknown)' "$log" | head -n 4 | sed 's/^/    /'
            grep -E '^event' "$log" | head -n 6 | sed 's/^/    /'
        fi
        failed=$((failed + 1))
    fi
done

[ $missed -gt 0 ] && echo "$missed known misses"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
