#!/usr/bin/env bash
# Runs every step of the regression, goes on after a failure, and ends with one summary line.
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
mkdir -p build/test

step() {
    local name=$1
    shift
    local log=build/test/$name.log
    local start=$SECONDS
    if "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        printf 'pass  %-28s %5d s\n' "$name" $((SECONDS - start))
    else
        failed=$((failed + 1))
        failures+=("$name")
        printf 'FAIL  %-28s %5d s  %s\n' "$name" $((SECONDS - start)) "$log"
        tail -n 25 "$log" | sed 's/^/      /'
    fi
}

# MODEL
step model python3 -m pytest -q model

# SPECIFICATION CHECKS ON THE SOURCES
step signoff-source-dtf_tile signoff run signoff/dtf_tile.toml --only lock,design,bench,mutants \
    --out build/signoff/dtf_tile.source
step signoff-source-rainy_dtf signoff run signoff/rainy_dtf.toml --only lock,design,bench,mutants \
    --out build/signoff/rainy_dtf.source

# FLOW AT FULL SIZE
step flow-dtf_tile make tile
step flow-rainy_dtf make top
step floorplan-targets make check-floorplan
step early-dtf_tile make early-tile
step early-rainy_dtf make early-top
step equivalence make equivalence

echo
if [ $failed -gt 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
