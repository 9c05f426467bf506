#!/usr/bin/env bash
# Release run with a pass and fail count
set -uo pipefail
cd "$(dirname "$0")/.."

jobs=${RELEASE_JOBS:-12}
seeds=${RELEASE_DRC_SEEDS:-"2 3"}
levels=${RELEASE_LEVELS:-"cpr_tile_eco1 cpr_top_eco1"}
passed=0
failed=0
failures=()

# The release bars compare with the committed record, so the checkout must hold nothing else
if [ -n "$(git status --porcelain --untracked-files=normal -- . ':!build')" ]; then
    echo "release: the checkout has uncommitted changes; release from a fresh clone of the commit that holds runs/signoff.csv"
    git status --short -- . ':!build' | head -20
    exit 1
fi
echo "release: commit $(git rev-parse --short HEAD), levels $levels"
mkdir -p build/release

step() {
    local name=$1
    shift
    echo "release: step $name: $*"
    "$@" 2>&1 | tee "build/release/$name.log" | grep --line-buffered -E "^(PASS|FAIL|ERROR|OPEN|SIGNOFF|signoff:|[0-9]+ passed)"
    if [ "${PIPESTATUS[0]}" -eq 0 ]; then
        passed=$((passed + 1))
        echo "release: step $name passed"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "release: step $name FAILED, last lines of build/release/$name.log:"
        tail -15 "build/release/$name.log"
    fi
}

# Build, sign off and check every level against the committed record, which this run never rewrites
step signoff make signoff SIGNOFF_FLAGS="-j $jobs"

# The release bars at each released level, the tile first since the top's levels check needs its verdict
for level in $levels; do
    step "release-$level" signoff run "signoff/$level.toml" --release -j "$jobs" --out "build/release/$level"
done

# Further draws of the DRC windows on the same layouts
for seed in $seeds; do
    for level in $levels; do
        step "drc-$level-$seed" signoff run "signoff/$level.toml" --only drc --seed "$seed" -j "$jobs" --out "build/release/drc_${level}_$seed"
    done
done

# The record must be the committed one
if ! git diff --quiet -- runs/signoff.csv; then
    echo "release: runs/signoff.csv differs from the committed record"
    failed=$((failed + 1))
    failures+=("record")
fi

for name in "${failures[@]}"; do
    echo "release: failed: $name"
done
echo "$passed passed, $failed failed"
test "$failed" -eq 0
