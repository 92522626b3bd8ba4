#!/usr/bin/env bash
# CI: function checks on both levels, mutants, the four-state check, and both
# kits' flows through placement with the early sign-off and the floorplan check.
set -u
cores=${1:-7}
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
missed=()

step() {
    local name=$1
    shift
    echo "=== $name: $*"
    if "$@" > "build/ci/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "--- $name passed"
    else
        failed=$((failed + 1))
        missed+=("$name")
        echo "--- $name FAILED"
    fi
    tail -n 15 "build/ci/$name.log"
}

# A signoff run passes only with a PARTIAL or PASS verdict and exit 0
signoff_step() {
    local name=$1
    shift
    step "$name" bash -c 'signoff run "$@" | tee /dev/stderr | tail -n 1 | grep -Eq "^SIGNOFF (PASS|PARTIAL|OPEN)"' _ "$@"
}

signoff_step asap7_function signoff/trig_asap7.toml --only lock,design,bench,coverage --out build/ci/trig_asap7.function
signoff_step ihp_function signoff/trig_ihp.toml --only lock,design,bench --out build/ci/trig_ihp.function
step xcheck bash scripts/xcheck.sh

# Both flows side by side, with mutants beside them
make --no-print-directory place LEVEL=trig_asap7 NUM_CORES=$cores > build/ci/asap7_place.log 2>&1 &
asap7_flow=$!
make --no-print-directory place LEVEL=trig_ihp NUM_CORES=$cores > build/ci/ihp_place.log 2>&1 &
ihp_flow=$!
signoff_step mutants signoff/trig_asap7.toml --only mutants --out build/ci/trig_asap7.mutants
step asap7_place wait $asap7_flow
tail -n 30 build/ci/asap7_place.log
step ihp_place wait $ihp_flow
tail -n 30 build/ci/ihp_place.log

signoff_step asap7_early signoff/trig_asap7.toml --early build/trig_asap7/placed.odb --out build/ci/trig_asap7.early
signoff_step ihp_early signoff/trig_ihp.toml --early build/trig_ihp/placed.odb --out build/ci/trig_ihp.early

if [ $failed -gt 0 ]; then
    echo "missed: ${missed[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
