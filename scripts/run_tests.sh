#!/usr/bin/env bash
# Runs every step of the regression, goes on after a failure, and ends with one summary line.
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/test
rm -f build/test/*.status

run_step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > "build/test/$name.log" 2>&1; then
        echo "pass $((SECONDS - start))" > "build/test/$name.status"
    else
        echo "FAIL $((SECONDS - start))" > "build/test/$name.status"
    fi
}

# SOURCE CHECKS
# Sign-off's checks of the sources and the bench's mutants need no layout, so they run beside
# the flow, each on four cores.
run_step signoff-source-dtf_tile signoff run signoff/dtf_tile.toml --only lock,design,bench,coverage,mutants \
    -j 4 --out build/signoff/dtf_tile.source &
run_step signoff-source-rainy_dtf signoff run signoff/rainy_dtf.toml --only lock,design,bench,coverage,mutants \
    -j 4 --out build/signoff/rainy_dtf.source &

# The mutant proofs run two at a time beside the flow, tile_99 alone for most of it.
run_step mutant-proofs make -j 2 proofs &

# MODEL AND FLOW
run_step model python3 -m pytest -q model
run_step unit-benches make unit
run_step flow-dtf_tile make tile
run_step flow-rainy_dtf make top
run_step floorplan-targets make check-floorplan
run_step early-dtf_tile make early-tile
run_step early-rainy_dtf make early-top
run_step equivalence make equivalence
wait

# SUMMARY
passed=0
failed=0
for name in model unit-benches mutant-proofs signoff-source-dtf_tile signoff-source-rainy_dtf flow-dtf_tile flow-rainy_dtf \
            floorplan-targets early-dtf_tile early-rainy_dtf equivalence; do
    read -r verdict seconds < "build/test/$name.status"
    printf '%-4s  %-28s %5d s\n' "$verdict" "$name" "$seconds"
    if [ "$verdict" = pass ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        tail -n 25 "build/test/$name.log" | sed 's/^/      /'
    fi
done
echo
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
