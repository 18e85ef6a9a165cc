#!/bin/sh
# ============================================================================
# run.sh - CIC and half-band unit test against the reference
# ============================================================================

# Usage: tests/units/decimators/run.sh
# Runs the reference vectors, the count saturation and a reset in
# mid-traffic, which must pass, and the vectors with one expected value
# spoiled or with x6 = y >> 6 expected, which must fail.

set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/channel/units/decimators

mkdir -p "$build/vectors" "$build/spoiled" "$build/old_x6"

python3 "$root/tests/units/decimators/reference.py" --out "$build/vectors"
python3 "$root/tests/units/decimators/reference.py" --out "$build/spoiled" --corrupt > /dev/null
python3 "$root/tests/units/decimators/reference.py" --out "$build/old_x6" --old-x6 > /dev/null

# assertions read the asynchronous resets in disable iff
verilator --binary --timing --timescale 1ns/1ps --assert -j 4 -Wall -Wno-fatal -Wno-SYNCASYNCNET \
    -Mdir "$build/obj" -o sim \
    --top-module decimators_tb \
    "$root/rtl/channel/cic_decimator.sv" \
    "$root/rtl/channel/halfband_decimator.sv" \
    "$root/tests/units/decimators/decimators_tb.sv" \
    > "$build/build.log" 2>&1 || { cat "$build/build.log"; exit 1; }

status=0

# as written
"$build/obj/sim" +test=vectors +folder="$build/vectors" $(cat "$build/vectors/counts.txt") \
    > "$build/vectors.log" 2>&1 || true
grep -v "^-" "$build/vectors.log"
tail -n 5 "$build/vectors.log" | grep -q "^BENCH PASS" || { echo "decimators: vectors failed"; status=1; }

"$build/obj/sim" +test=saturation > "$build/saturation.log" 2>&1 || true
grep -v "^-" "$build/saturation.log"
tail -n 5 "$build/saturation.log" | grep -q "^BENCH PASS" || { echo "decimators: saturation failed"; status=1; }

# reset in mid-traffic with the clock stopped, then the vectors again
"$build/obj/sim" +test=reset +folder="$build/vectors" $(cat "$build/vectors/counts.txt") \
    > "$build/reset.log" 2>&1 || true
grep -v "^-" "$build/reset.log"
tail -n 5 "$build/reset.log" | grep -q "^BENCH PASS" || { echo "decimators: reset failed"; status=1; }

# with one expected value spoiled
"$build/obj/sim" +test=vectors +folder="$build/spoiled" $(cat "$build/spoiled/counts.txt") \
    > "$build/spoiled.log" 2>&1 || true
if grep -q "^BENCH PASS" "$build/spoiled.log"; then
    echo "decimators: spoiled expected value was not detected"
    status=1
else
    grep -m 2 "expected\|BENCH FAIL" "$build/spoiled.log"
fi

# with the x6 rounding before the mend
"$build/obj/sim" +test=vectors +folder="$build/old_x6" $(cat "$build/old_x6/counts.txt") \
    > "$build/old_x6.log" 2>&1 || true
if grep -q "^BENCH PASS" "$build/old_x6.log"; then
    echo "decimators: x6 = y >> 6 was not detected"
    status=1
else
    grep -m 2 "expected\|BENCH FAIL" "$build/old_x6.log"
fi

[ $status -eq 0 ] && echo "decimators: passed, and failed as required on the spoiled runs"
exit $status
