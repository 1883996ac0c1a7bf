#!/bin/bash
# ---------------------------------------------------------------------------
# run_model.sh: build and run one Murphi model configuration
# ---------------------------------------------------------------------------
#
# run_model.sh NAME MODEL SWITCH EXPECT
#   SWITCH  "-" for the model as written, else a constant to set false
#   EXPECT  "-" when the run must find no error, else an extended regular
#           expression that the verifier's error line must match

set -u

name=$1
model=$2
switch=$3
expect=$4

build=${BUILD:-../../build/murphi}
threads=${THREADS:-4}
time_limit=${TIME_LIMIT:-300}
memory_kb=${MEMORY_KB:-8388608}

for tool in "${RUMUR:-rumur}" "${CC:-gcc}" /usr/bin/time timeout; do
    if ! command -v "$tool" > /dev/null; then
        echo "$name: FAIL: $tool not found (rumur is the Debian package rumur, /usr/bin/time the package time)"
        exit 1
    fi
done

mkdir -p "$build"
source_file=$build/$name.m
log=$build/$name.log

# Configuration
if [ "$switch" = "-" ]; then
    cp "$model" "$source_file"
else
    sed -E "s/^(  $switch +: *)true;/\1false;/" "$model" > "$source_file"
    if ! grep -Eq "^  $switch +: *false;" "$source_file"; then
        echo "$name: FAIL: switch $switch not found in $model"
        exit 1
    fi
fi

# Verifier
if ! "${RUMUR:-rumur}" --threads "$threads" --pack-state off --output "$build/$name.c" "$source_file" > "$build/$name.rumur.log" 2>&1; then
    echo "$name: FAIL: rumur could not translate the model (see $build/$name.rumur.log)"
    exit 1
fi
if ! "${CC:-gcc}" -std=c11 -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread > "$build/$name.cc.log" 2>&1; then
    echo "$name: FAIL: the verifier did not compile (see $build/$name.cc.log)"
    exit 1
fi

# Run
start=$(date +%s)
( ulimit -v "$memory_kb"; exec /usr/bin/time -f '%M' -o "$build/$name.rss" timeout "$time_limit" "$build/$name" ) > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
memory_mb=$(( $(tail -n 1 "$build/$name.rss" 2>/dev/null || echo 0) / 1024 ))
explored=$(grep -Eo '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$log" | tail -n 1 | sed -E 's/^[[:space:]]+//')

if [ $status -eq 124 ]; then
    echo "$name: FAIL: no result within $time_limit s"
    exit 1
fi
if [ -z "$explored" ]; then
    echo "$name: FAIL: no state count in $log (exit status $status)"
    exit 1
fi

if [ "$expect" = "-" ]; then
    if [ $status -ne 0 ] || ! grep -q 'No error found' "$log"; then
        echo "$name: FAIL: $(grep -E -m 1 -A 2 'error trace for|violated|not hit' "$log" | grep -v '^$' | tail -n 1 | sed -E 's/^[[:space:]]+//')"
        echo "  $explored, $seconds s, log in $log"
        exit 1
    fi
    echo "$name: PASS: $explored in $seconds s, $memory_mb MB"
else
    if [ $status -eq 0 ]; then
        echo "$name: FAIL: expected a counterexample, found none ($explored)"
        exit 1
    fi
    if ! grep -Eq "$expect" "$log"; then
        echo "$name: FAIL: failed, but not with the expected counterexample (see $log)"
        exit 1
    fi
    echo "$name: PASS: counterexample found as expected after $explored in $seconds s"
fi
