#!/usr/bin/env bash
# CI steps with a pass and fail count
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
mkdir -p build/ci

step() {
    local name=$1
    shift
    echo "ci: step $name: $*"
    if "$@" > "build/ci/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "ci: step $name passed"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "ci: step $name FAILED, last lines of build/ci/$name.log:"
        tail -25 "build/ci/$name.log"
    fi
}

# Model and its own tests
step model python3 -m pytest -q model

# Sign-off's function checks at both levels
step signoff-tile signoff run signoff/cpr_tile.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff_tile
step signoff-top signoff run signoff/cpr_top.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff_top

# Delay buffer macro enables in every bench case, and the two faults that the enable checker must catch
step sram-enables make sram-enables
step faults-top signoff run signoff/cpr_top.toml --only faults --out build/ci/faults_top

# Tile through global placement, with the floorplan and scan check
step flow make ci-flow

# Equivalence of that netlist with the RTL
step equiv make equiv-ci

# ECO 1: the patches apply, and the patched bench passes at both ECO levels
step eco1-sources make eco1-sources
step eco1-model bash -c "cd build/eco1/src && python3 -m pytest -q model"
step eco1-cases make eco1-cases-check
step signoff-tile-eco1 signoff run signoff/cpr_tile_eco1.toml --only lock,design,bench --out build/ci/signoff_tile_eco1
step signoff-top-eco1 signoff run signoff/cpr_top_eco1.toml --only lock,design,bench --out build/ci/signoff_top_eco1

# Speed grade 1200: the grade's sources, its bench at both levels, and the case of configuration commits
step grade-sources make grade-sources
step signoff-tile-1200 signoff run signoff/cpr_tile_1200.toml --only lock,design,bench --out build/ci/signoff_tile_1200
step signoff-top-1200 signoff run signoff/cpr_top_1200.toml --only lock,design,bench --out build/ci/signoff_top_1200
step grade-config-case make grade-config-case
step faults-top-1200 signoff run signoff/cpr_top_1200.toml --only faults --out build/ci/faults_top_1200

# Sign-off's early checks of both levels
step early-tile make early-tile
step early-top make early-top
step early-tile-eco1 make early-tile-eco1
step early-top-eco1 make early-top-eco1
step early-tile-1200 make early-tile-1200
step early-top-1200 make early-top-1200

for name in "${failures[@]}"; do
    echo "ci: failed: $name"
done
echo "$passed passed, $failed failed"
test "$failed" -eq 0
