#!/usr/bin/env bash
# ============================================================================
# engine_faults.sh  Engine and register-handshake checks on planted faults
# ============================================================================

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=${1:?usage: engine_faults.sh BUILD_FOLDER}
jobs=${JOBS:-2}
failed=0

# Copy of the repository with one sed expression applied to one RTL file,
# built and run on one case. The reference copy has no expression.
prepare() {
    local name=$1 file=$2 expression=$3
    local copy=$build/$name
    rm -rf "$copy"
    mkdir -p "$copy"
    rsync -a --exclude .git --exclude build "$root/" "$copy/src/"
    if [ -n "$file" ]; then
        sed -i -e "$expression" "$copy/src/rtl/$file"
        if cmp -s "$root/rtl/$file" "$copy/src/rtl/$file"; then
            echo "FAIL $name: the expression no longer changes rtl/$file"
            return 1
        fi
    fi
    if ! make --no-print-directory -C "$copy/src/tb" BUILD="$copy/obj" JOBS="$jobs" > "$copy/build.log" 2>&1; then
        echo "FAIL $name: build failed, see $copy/build.log"
        return 1
    fi
}

run() {
    local name=$1 case=$2
    (cd "$build/$name/src" && timeout 300 "$build/$name/obj/Vtb_harness" "tests/cases/$case.txt") \
        > "$build/$name/$case.log" 2>&1
    echo $?
}

# name, file, expression, case, report text that the fault must produce
faults=(
    "no_overflow|mt_engine.v|s/^\( *assign ev_overflow *=\).*;/\1 1'b0;/|tb_queue_overflow|MISMATCH engine 15 overflow: model 7, RTL 0"
    "no_ghost_flag|mt_bins.v|s/cand_n  <= {suppress, early};/cand_n  <= {1'b0, early};/|tb_clean_tracks|mismatches in ghost flag"
    "no_later_parity|mt_bins.v|s/\(cand_n1 <= {read_valid ? read_rank : 6'd0, read_data\[15:0\]\)}/\1 \& 16'heeee}/|tb_queue_overflow|mismatches in bin n+1 hits"
    "request_sync_not_reset|reg_link.v|s/^\( *\)req_sync <= 2'b11;/\1;/|tb_eth_reset_request|MISMATCH request 0 op 0 write 0014"
    "request_issued_again|reg_link.v|s/^\( *\)pending <= 1'b0;\$/\1pending <= pending;/|tb_eth_registers|request line rose at"
)

# The reference design must not show any of the texts
prepare reference "" "" || exit 1
for fault in "${faults[@]}"; do
    IFS='|' read -r name file expression case text <<< "$fault"
    run reference "$case" > /dev/null
    if grep -qF "$text" "$build/reference/$case.log"; then
        echo "FAIL $name: the reference design already reports '$text' in $case"
        failed=$((failed + 1))
    fi
done

for fault in "${faults[@]}"; do
    IFS='|' read -r name file expression case text <<< "$fault"
    if ! prepare "$name" "$file" "$expression"; then
        failed=$((failed + 1))
        continue
    fi
    status=$(run "$name" "$case")
    if [ "$status" -eq 1 ] && grep -qF "$text" "$build/$name/$case.log"; then
        echo "PASS $name: $case failed with '$text'"
    else
        echo "FAIL $name: $case exit $status without '$text', see $build/$name/$case.log"
        failed=$((failed + 1))
    fi
done

echo "${#faults[@]} faults planted, $failed checks failed"
[ "$failed" -eq 0 ]
