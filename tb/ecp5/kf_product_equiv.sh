#!/bin/sh
# usage: tb/ecp5/kf_product_equiv.sh <build folder>
set -u

out=$1
mkdir -p "$out"
rm -f "$out"/*.log

awk '/^module kf_product/,/^endmodule/' rtl/worker/kf_plane.v > "$out/product.v"
if ! grep -q 'MULT18X18D' "$out/product.v"; then
    echo "kf_product_equiv: no cell form of kf_product in rtl/worker/kf_plane.v"
    exit 1
fi

# plain form against cell form with the MULT18X18D model; a planted edit of
# the cell form must make the proof fail
compare() {
    name=$1 register_a=$2 register_b=$3 edit=$4
    settings="s/REGISTER_A = 0/REGISTER_A = $register_a/; s/REGISTER_B = 0/REGISTER_B = $register_b/"
    sed "s/module kf_product/module plain_product/; $settings" "$out/product.v" > "$out/$name.plain.v"
    sed "s/module kf_product/module cell_product/; $settings" "$out/product.v" > "$out/$name.cell.v"
    if [ -n "$edit" ]; then
        cp "$out/$name.cell.v" "$out/$name.unplanted.v"
        sed -i "$edit" "$out/$name.cell.v"
        if cmp -s "$out/$name.cell.v" "$out/$name.unplanted.v"; then
            echo "kf_product_equiv: planted edit $name changed nothing"
            return 2
        fi
    fi
    cat > "$out/$name.ys" <<EOF
read_verilog -sv -nosynthesis $out/$name.plain.v
read_verilog -sv $out/$name.cell.v
read_verilog -sv sim/ecp5/mult18x18d.v
hierarchy -check
select -assert-count 1 cell_product/t:*MULT18X18D
select -assert-count 0 plain_product/t:*MULT18X18D
proc
flatten
setattr -unset init
opt -full
wreduce
opt -full
miter -equiv -flatten -make_assert plain_product cell_product miter
hierarchy -top miter
opt -full
sat -verify -tempinduct -prove-asserts -set-init-undef -seq 1 miter
EOF
    timeout 600 yosys -q -l "$out/$name.log" -s "$out/$name.ys" > /dev/null 2>&1
    status=$?
    if [ $status -eq 0 ] && grep -q 'Induction step proven: SUCCESS' "$out/$name.log"; then
        return 0
    elif grep -q 'proof did fail' "$out/$name.log"; then
        return 1
    fi
    echo "kf_product_equiv: $name ended without a proof or a counterexample (status $status), see $out/$name.log"
    return 2
}

failed=0

# every operand register setting, proven equal
for setting in "0 0" "1 0" "0 1" "1 1"; do
    set -- $setting
    compare "registers_$1$2" "$1" "$2" ""
    status=$?
    if [ $status -eq 0 ]; then
        echo "kf_product_equiv: REGISTER_A=$1 REGISTER_B=$2 proven equal"
    else
        [ $status -eq 1 ] && echo "kf_product_equiv: REGISTER_A=$1 REGISTER_B=$2 differs, see $out/registers_$1$2.log"
        failed=1
    fi
done

# planted faults: unsigned B, no output register, two A bits crossed
for planted in \
    "unsigned_b|1 0|s/.SIGNEDB(1'b1)/.SIGNEDB(1'b0)/" \
    "no_output_register|0 1|s/.REG_OUTPUT_CLK   (\"CLK0\")/.REG_OUTPUT_CLK   (\"NONE\")/" \
    "crossed_bits|0 0|s/.A3(a\[3\]), .A4(a\[4\])/.A3(a[4]), .A4(a[3])/"; do
    name=${planted%%|*}
    rest=${planted#*|}
    registers=${rest%%|*}
    edit=${rest#*|}
    set -- $registers
    compare "$name" "$1" "$2" "$edit"
    status=$?
    if [ $status -eq 1 ]; then
        echo "kf_product_equiv: planted $name caught"
    else
        [ $status -eq 0 ] && echo "kf_product_equiv: planted $name was proven equal"
        failed=1
    fi
done

if [ $failed -ne 0 ]; then
    echo "FAIL kf_product_equiv"
    exit 1
fi
echo "PASS kf_product_equiv"
