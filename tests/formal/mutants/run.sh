#!/bin/bash
# ============================================================================
# run.sh - proofs of the top's surviving mutants
# ============================================================================
# usage: tests/formal/mutants/run.sh
#
# Every proof must end PASS and every spoiled variant FAIL on its spoiled
# assertion. A harness whose mutant register takes the wrong word must
# fail, for example:
#   sed -i 's/<= u_cic_decimator.comb1_q;/<= u_cic_decimator.comb1_i;/' tests/formal/mutants/mutant95.sv
#   tests/formal/mutants/run.sh
#   git checkout tests/formal/mutants/mutant95.sv

set -o pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
build=build/formal/mutants
mkdir -p "$build"

for tool in sby yosys yosys-smtbmc yices-smt2 timeout; do
    command -v $tool > /dev/null || { echo "FAIL mutants: no $tool on PATH"; exit 1; }
done

# Each .sby stops its own run after 120 s. The outer limit only catches a
# hang outside the solver.
limit=180
failed=0
start=$(date +%s)

for mutant in 29 30 92 95; do
    for task in proof spoiled; do
        name=mutant${mutant}_$task
        log=$build/$name.log
        begin=$(date +%s)
        timeout --kill-after=10 $limit \
            sby -f --link -d "$build/$name" "tests/formal/mutants/mutant$mutant.sby" $task > "$log" 2>&1
        code=$?
        seconds=$(( $(date +%s) - begin ))

        status=$(sed -n 's/.*\] DONE (\([A-Z]*\), rc=[0-9]*).*/\1/p' "$log" | tail -1)
        failures=$(grep -c "summary: *failed assertion" "$log")
        spoiled=$(grep -o "failed assertion mutant$mutant\.spoiled at .* step [0-9]*" "$log" | sed 's/.* step /step /')

        if [ $code -eq 124 ] || [ $code -eq 137 ]; then
            verdict="stopped after $limit s"
        elif [ -z "$status" ]; then
            verdict="no status in $log (sby exit $code)"
        elif [ $task = proof ] && [ "$status" = PASS ] && [ $code -eq 0 ] \
                && grep -q "summary: successful proof by k-induction" "$log"; then
            verdict=""
        elif [ $task = spoiled ] && [ "$status" = FAIL ] && [ $code -eq 2 ] \
                && [ "$failures" -eq 1 ] && [ -n "$spoiled" ]; then
            verdict=""
        elif [ $task = spoiled ] && [ "$status" = FAIL ]; then
            verdict="failed on another assertion than the spoiled one, see $log"
        else
            verdict="ended $status (sby exit $code), see $log"
        fi

        if [ -z "$verdict" ] && [ $task = proof ]; then
            echo "PASS $name: proved by k-induction, $seconds s"
        elif [ -z "$verdict" ]; then
            echo "PASS $name: FAIL on the spoiled assertion at $spoiled, $seconds s"
        else
            echo "FAIL $name: $verdict"
            failed=1
        fi
    done
done

total=$(( $(date +%s) - start ))
if [ $failed -ne 0 ]; then
    echo "FAIL mutants: see $build, $total s"
    exit 1
fi
echo "PASS mutants: 4 proofs PASS, 4 spoiled variants FAIL, $total s"
