#!/bin/bash
# Build and run one Murphi model

set -euo pipefail

if [ $# -lt 3 ] || { [ "$3" != pass ] && [ "$3" != error ]; }; then
    echo "usage: run_model.sh RUN MODEL pass|error [CONSTANT=VALUE ...]"
    exit 1
fi

run=$1
model=$2
expect=$3
shift 3

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/model
seconds=300

# A faulty rule is checked on one thread, so its trace is the shortest and the same on every run
threads=${MODEL_THREADS:-4}
if [ "$expect" = error ]; then
    threads=1
fi
mkdir -p "$build"

# Check the tool
if ! command -v rumur >/dev/null; then
    echo "model $run: rumur not found (apt-get install rumur)"
    exit 1
fi

# Set the constants in a copy, so the committed model keeps its own values
source=$build/$run.m
cp "$root/model/murphi/$model.m" "$source"
for setting in "$@"; do
    name=${setting%%=*}
    value=${setting#*=}
    if ! grep -Eq "^\s*$name:" "$source"; then
        echo "model $run: no constant $name in $model.m"
        exit 1
    fi
    sed -i -E "s/^(\s*$name:\s*)[^;]+;/\1$value;/" "$source"
done

# The pipeline's clock rule is always enabled, so its deadlocks are left to the liveness property
deadlock=stuck
if [ "$model" = roe_pipeline ]; then
    deadlock=off
fi

echo "model $run: generating and compiling"
rumur --threads "$threads" --deadlock-detection "$deadlock" --output "$build/$run.c" "$source"
cc -O2 -mcx16 -o "$build/$run" "$build/$run.c" -lpthread

echo "model $run: checking ($*)"
start=$(date +%s)
status=0
timeout "$seconds" "$build/$run" > "$build/$run.log" 2>&1 || status=$?
elapsed=$(( $(date +%s) - start ))
states=$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' "$build/$run.log" | tail -1 || true)

# Judge the result
if [ "$status" -eq 124 ]; then
    echo "model $run: FAIL, ran past $seconds s"
    exit 1
fi
message=$(sed -n '/The following is the error trace/,$p' "$build/$run.log" | sed -n '3p' \
    | sed -E 's/^\s+//; s#^Assertion failed: [^ ]+: #assertion: #')
if [ "$expect" = pass ]; then
    if [ "$status" -ne 0 ]; then
        echo "model $run: FAIL, $message ($states, $elapsed s, log $build/$run.log)"
        exit 1
    fi
    echo "model $run: PASS, $states, $elapsed s"
else
    if [ "$status" -eq 0 ]; then
        echo "model $run: FAIL, the faulty rule went unnoticed ($states, $elapsed s)"
        exit 1
    fi
    echo "model $run: PASS, caught: $message ($states, $elapsed s)"
fi
