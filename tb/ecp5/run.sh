#!/bin/sh
set -u

out=$1
mkdir -p "$out"

set -- \
    "ehxplll sim/ecp5/ehxplll.v" \
    "clkdivf sim/ecp5/clkdivf.v sim/ecp5/eclksyncb.v" \
    "eclk sim/ecp5/eclksyncb.v sim/ecp5/eclkbridgecs.v" \
    "io sim/ecp5/ib.v sim/ecp5/ob.v sim/ecp5/bb.v sim/ecp5/dcca.v sim/ecp5/oddrx1f.v sim/ecp5/iddrx1f.v" \
    "clocking rtl/top/clocks.v rtl/top/resets.v rtl/top/bunch_monitor.v rtl/common/reset_sync.v
        rtl/common/sync_bit.v sim/ecp5/ehxplll.v sim/ecp5/eclksyncb.v sim/ecp5/eclkbridgecs.v sim/ecp5/clkdivf.v"

# builds
for test in "$@"; do
    name=${test%% *}
    models=${test#* }
    iverilog -g2012 -o "$out/tb_$name.vvp" "tb/ecp5/tb_$name.v" $models || echo "icarus build failed" > "$out/tb_$name.broken"
    verilator --binary --timing -Wno-fatal --timescale 1ps/1ps --top-module "tb_$name" -Mdir "$out/vl_$name" \
        "tb/ecp5/tb_$name.v" $models > "$out/vl_$name.log" 2>&1 &
done
wait

# runs
passed=0
failed=0
for test in "$@"; do
    name=${test%% *}
    plusargs="-"
    if [ "$name" = clkdivf ]; then
        plusargs="+clkdivf_phase=0,+clkdivf_phase_step=1 +clkdivf_phase=5,+clkdivf_phase_step=3 +clkdivf_phase=6,+clkdivf_phase_step=6"
    elif [ "$name" = clocking ]; then
        plusargs="+clkdivf_phase_step=1 +clkdivf_phase=3,+clkdivf_phase_step=4"
    fi
    for args in $plusargs; do
        args=$(echo "$args" | tr , ' ' | sed 's/^-$//')
        for command in "vvp -n $out/tb_$name.vvp" "$out/vl_$name/Vtb_$name"; do
            if $command $args > "$out/run.log" 2>&1 && grep -q "^PASS" "$out/run.log"; then
                passed=$((passed + 1))
            else
                failed=$((failed + 1))
                tail -n 5 "$out/run.log"
                echo "FAILED: $command $args"
            fi
        done
    done
done

echo "top-models: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
