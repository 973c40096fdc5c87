#!/usr/bin/env bash
# Landing checks

set -u
cd "$(dirname "$0")/.."

passed=0
failed=0

# Run one step and count it
step() {
    local name=$1
    shift
    echo "ci: start $name ($(date +%H:%M:%S))"
    if "$@"; then
        echo "ci: pass $name"
        passed=$((passed + 1))
    else
        echo "ci: FAIL $name"
        failed=$((failed + 1))
    fi
}

# Run sign-off and accept only PARTIAL or OPEN
signoff_step() {
    local log=$1
    shift
    mkdir -p "$(dirname "$log")"
    signoff run "$@" 2>&1 | tee "$log"
    local status=${PIPESTATUS[0]}
    [ "$status" -eq 0 ] && grep -Eq '^SIGNOFF (PARTIAL|OPEN|PASS)' "$log"
}

mkdir -p build/ci

step tools scripts/install_deps.sh
step function signoff_step build/ci/function.log signoff/fretwork_roe.toml \
    --only lock,design,bench,coverage,mutants --out build/ci/function -j 8
step place make ci_place THREADS=8
step early signoff_step build/ci/early.log signoff/fretwork_roe.toml \
    --early build/flow/3_place_global.odb --out build/ci/early -j 8
step floorplan make check_floorplan
step floorplan_bad_input make check_floorplan_bad_input

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
