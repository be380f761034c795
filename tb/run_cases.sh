#!/usr/bin/env bash
# ============================================================================
# run_cases.sh  Run a list of testbench cases and summarize
# ============================================================================

set -u

binary=$1
list=$2
cases=$3
logs=$4
limit=${CASE_TIMEOUT:-300}

mkdir -p "$logs"
kind=$(basename "$list" .txt)
jobs=${JOBS:-1}
start=$(date +%s)

# One case: its verdict line goes to $logs/name.line
run_case() {
    local name=$1 file log begin status seconds verdict reason detail speed
    file="$cases/$name.txt"
    log="$logs/$name.log"
    begin=$(date +%s)
    if [ -f "$file" ]; then
        timeout "$limit" "$binary" "$file" > "$log" 2>&1
        status=$?
    else
        echo "no case file $file" > "$log"
        status=2
    fi
    seconds=$(( $(date +%s) - begin ))

    # A simulator error or a missing memory file voids the verdict, and a
    # case must be marked for the list that runs it
    verdict=FAIL
    if ! grep -Eq "^[[:space:]]*set[[:space:]]+$kind" "$file" 2>/dev/null; then
        reason="not marked 'set $kind'"
    elif grep -Eq '^%Error|readmem file not found' "$log"; then
        reason="simulator error"
    elif [ "$status" -eq 124 ]; then
        reason="time-out after $limit s"
    # A case marked 'expect fail' passes only on a clean FAIL verdict
    elif grep -Eq '^[[:space:]]*expect[[:space:]]+fail' "$file" 2>/dev/null; then
        if [ "$status" -eq 1 ] && grep -q "^FAIL $name:" "$log"; then
            verdict=PASS
            reason="failed as expected"
        else
            reason="expected a FAIL verdict, exit $status"
        fi
    elif [ "$status" -eq 0 ] && grep -q "^PASS $name:" "$log"; then
        verdict=PASS
        reason=""
    else
        reason="exit $status"
    fi

    detail=$(grep -m1 -E '^(PASS|FAIL|ERROR) ' "$log" | sed -e 's/^[A-Z]* [^:]*: //')
    speed=$(grep -m1 -o '[0-9]* crossings/s' "$log")
    printf '%-4s %-28s %-36s %4ss  %-16s %s\n' "$verdict" "$name" "${reason:+($reason)}" "$seconds" \
        "${speed:--}" "${detail:-see $log}" > "$logs/$name.line"
}

names=()
while read -r name _; do
    case "$name" in ''|'#'*) continue ;; esac
    names+=("$name")
    rm -f "$logs/$name.line"
done < "$list"

# Cases run side by side, and their lines are printed in list order
export -f run_case
export binary cases logs limit kind
printf '%s\n' "${names[@]}" | xargs -P "$jobs" -I{} bash -c 'run_case "$1"' _ {}

passed=0
failed=0
for name in "${names[@]}"; do
    if [ -f "$logs/$name.line" ]; then
        line=$(cat "$logs/$name.line")
    else
        line="FAIL $name (no verdict)"
    fi
    echo "$line"
    case "$line" in
        PASS*) passed=$((passed + 1)) ;;
        *)     failed=$((failed + 1)) ;;
    esac
done

echo "total $(( $(date +%s) - start )) s, logs in $logs"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
