#!/bin/bash
# Continuous integration checks

set -u
cd "$(dirname "$0")/.."

CONFIG=signoff/positano_avg.toml
OUT=build/ci
mkdir -p $OUT
passed=0
failed=0
failures=()

# Run one check and count its outcome
check() {
    local name=$1
    shift
    echo "ci: $name: $*"
    local start=$SECONDS
    if "$@" > $OUT/$name.log 2>&1; then
        passed=$((passed + 1))
        echo "ci: $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "ci: $name FAILED in $((SECONDS - start)) s; last lines of $OUT/$name.log:"
        tail -15 $OUT/$name.log
    fi
}

check lock signoff lock
check function signoff run $CONFIG --only lock,design,bench,mutants,coverage --out $OUT/function -j 8
check directed make directed-tests
check flow make eco
check route_slack scripts/route_slack.sh build/flow/logs/eco.log signoff/pending
check pin_edges make pin-edges
check spare_cells make spare-cells
check early signoff run $CONFIG --early build/flow/detail_place/placed.def --out $OUT/early -j 8
check floorplan make check-floorplan
check equivalence make equivalence

echo "ci: failed checks: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
