#!/bin/bash
# ============================================================================
# run_all.sh - run every unit test and count the results
# ============================================================================
# usage: tests/units/run_all.sh [JOBS]

root=$(cd "$(dirname "$0")/../.." && pwd)
jobs=${1:-4}
logs="$root/build/units"
mkdir -p "$logs"

tests=$(ls "$root"/tests/units/*/run.sh | sort)
if [ -z "$tests" ]; then
    echo "run_all: no unit test found"
    exit 1
fi

# each test in the background, at most JOBS at once
for test in $tests; do
    name=$(basename "$(dirname "$test")")
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
        sleep 1
    done
    (
        start=$(date +%s)
        if bash "$test" > "$logs/$name.log" 2>&1; then
            echo "pass $name $(( $(date +%s) - start )) s" > "$logs/$name.result"
        else
            echo "FAIL $name $(( $(date +%s) - start )) s, see build/units/$name.log" > "$logs/$name.result"
        fi
    ) &
done
wait

passed=0
failed=0
for test in $tests; do
    name=$(basename "$(dirname "$test")")
    result=$(cat "$logs/$name.result" 2>/dev/null || echo "FAIL $name no result")
    echo "$result"
    case "$result" in
        pass*) passed=$((passed + 1)) ;;
        *)     failed=$((failed + 1)) ;;
    esac
done

echo "units: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
