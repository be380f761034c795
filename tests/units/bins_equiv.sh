#!/bin/sh
# ============================================================================
# bins_equiv.sh  Bin ring against its reference, or planted copies
# ============================================================================

# bins_equiv.sh run OUT [DUT [LIB]]   compare DUT with the reference
# bins_equiv.sh planted OUT           every planted copy must mismatch
#
# The reference is rtl/mt_bins.v of commit REF, read with git show and
# renamed, so the checkout's file can be compared with it in one model.
# SEEDS, CYCLES and ARGS (plusargs) set the runs. LIB is searched for the
# other modules of DUT and defaults to its own folder.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
mode=${1:?usage: bins_equiv.sh run|planted OUT [DUT [LIB]]}
out=${2:?usage: bins_equiv.sh run|planted OUT [DUT [LIB]]}
ref=${REF:-2cf076e}
seeds=${SEEDS:-1}
cycles=${CYCLES:-1000000}
args=${ARGS:-}
mkdir -p "$out"
out=$(cd "$out" && pwd)

# ============================================================================
# Reference from git
# ============================================================================

reference() {
    git -C "$root" show "$ref:rtl/mt_bins.v" > "$out/ref_mt_bins.v" &&
        git -C "$root" show "$ref:rtl/mt_sub.v" > "$out/ref_mt_sub.v" || {
        echo "FAIL: rtl/mt_bins.v or rtl/mt_sub.v of $ref cannot be read from git"
        return 1
    }
    sed -e 's/\<mt_bins\>/mt_bins_reference/g' -e 's/\<mt_sub\>/mt_sub_reference/g' \
        "$out/ref_mt_bins.v" "$out/ref_mt_sub.v" > "$out/mt_bins_reference.v"
    if ! grep -q '^module mt_bins_reference' "$out/mt_bins_reference.v" ||
       ! grep -q '^module mt_sub_reference' "$out/mt_bins_reference.v"; then
        echo "FAIL: the reference modules were not renamed"
        return 1
    fi
}

# ============================================================================
# Build against one design
# ============================================================================

# SYNTHESIS stays undefined, so the checks inside both copies stay active
build() {
    obj=$1 dut=$2 lib=$3
    mkdir -p "$obj"
    verilator --cc --exe --build -j 3 -O2 --x-assign unique --x-initial unique \
        -Wno-fatal -Wno-lint -Wno-style --top-module bins_pair -Mdir "$obj" -y "$lib" \
        "$root/tests/units/bins_pair.v" "$out/mt_bins_reference.v" "$dut" \
        "$root/tests/units/bins_equiv.cpp" > "$obj/build.log" 2>&1 || {
        tail -30 "$obj/build.log"
        echo "FAIL: the testbench does not build against $dut"
        return 1
    }
}

reference || exit 1

case $mode in
run)
    dut=$(cd "$(dirname "${3:-$root/rtl/mt_bins.v}")" && pwd)/$(basename "${3:-$root/rtl/mt_bins.v}")
    lib=${4:-$(dirname "$dut")}
    echo "bins-equiv: reference $ref:rtl/mt_bins.v, design $dut"
    build "$out/obj" "$dut" "$lib" || exit 1
    failed=0
    for seed in $seeds; do
        "$out/obj/Vbins_pair" +seed="$seed" +cycles="$cycles" $args || failed=$((failed + 1))
    done
    echo "bins-equiv: $failed of $(echo $seeds | wc -w) seeds failed"
    [ "$failed" -eq 0 ]
    ;;

planted)
    # name|sed expression on the reference's rtl/mt_bins.v
    faults="
ghost_fresh_entry|/^ *wire \[5:0\] expired/a\\    reg fresh_push; reg [1:0] fresh_entry; always @(posedge clk) begin fresh_push <= push; fresh_entry <= ghost_next; end
ghost_fresh_entry|s/if (near\[h\] && covered)/if (near[h] \&\& covered \&\& !(fresh_push \&\& h == fresh_entry))/
bypass_rank|s/(bypass ? rank_new : read_rank)/read_rank/
forward_without_raise|s/data_forward  <= apply && raise &&/data_forward  <= apply \&\&/
late_one_crossing_on|s/too_late = age >= 6'd36/too_late = age > 6'd36/"
    names=$(printf '%s\n' "$faults" | sed -n 's/|.*//p' | sort -u)
    caught=0 total=0
    for name in $names; do
        total=$((total + 1))
        copy=$out/$name
        mkdir -p "$copy/rtl"
        cp "$out/ref_mt_bins.v" "$copy/rtl/mt_bins.v"
        cp "$out/ref_mt_sub.v" "$copy/rtl/mt_sub.v"
        printf '%s\n' "$faults" | grep "^$name|" | cut -d'|' -f2- > "$copy/fault.sed"
        sed -i -f "$copy/fault.sed" "$copy/rtl/mt_bins.v"
        changed=$(diff "$out/ref_mt_bins.v" "$copy/rtl/mt_bins.v" | grep -c '^>')
        if [ "$changed" -ne "$(wc -l < "$copy/fault.sed")" ]; then
            echo "FAIL $name: the plant changed $changed lines, not one per expression"
            continue
        fi
        build "$copy/obj" "$copy/rtl/mt_bins.v" "$copy/rtl" || continue
        "$copy/obj/Vbins_pair" +seed=1 +cycles="$cycles" $args > "$copy/run.log" 2>&1
        status=$?
        if [ "$status" -ne 0 ] && grep -q '^MISMATCH at cycle' "$copy/run.log"; then
            echo "PASS $name: $(grep -m1 '^MISMATCH at cycle' "$copy/run.log"), exit $status"
            caught=$((caught + 1))
        else
            echo "FAIL $name: no mismatch (exit $status), $(tail -1 "$copy/run.log")"
        fi
    done
    echo "bins-equiv planted: $caught of $total faults caught by a mismatch"
    [ "$caught" -eq "$total" ]
    ;;

*)
    echo "bins_equiv.sh: unknown mode $mode"
    exit 2
    ;;
esac
