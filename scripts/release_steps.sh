#!/usr/bin/env bash
# Release run with a pass and fail count
set -uo pipefail
cd "$(dirname "$0")/.."

jobs=${RELEASE_JOBS:-8}
seeds=${RELEASE_DRC_SEEDS:-"2 3"}
tile=${RELEASE_TILE:-cpr_tile_1200}
top=${RELEASE_TOP:-cpr_top_1200}
passed=0
failed=0
failures=()

# The release bars compare with the committed record, so the checkout must hold nothing else
if [ -n "$(git status --porcelain --untracked-files=normal -- . ':!build')" ]; then
    echo "release: the checkout has uncommitted changes; release from a fresh clone of the commit that holds runs/signoff.csv"
    git status --short -- . ':!build' | head -20
    exit 1
fi
echo "release: commit $(git rev-parse --short HEAD), levels $tile and $top"
mkdir -p build/release

count() {
    local name=$1 status=$2
    grep -E "^(PASS|FAIL|ERROR|OPEN|SIGNOFF|signoff:|[0-9]+ passed)" "build/release/$name.log"
    if [ "$status" -eq 0 ]; then
        passed=$((passed + 1))
        echo "release: step $name passed"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "release: step $name FAILED, last lines of build/release/$name.log:"
        tail -15 "build/release/$name.log"
    fi
}

# Run named steps side by side, each a shell command with its own log, and count each
side_by_side() {
    local names=() pids=()
    while [ $# -gt 0 ]; do
        echo "release: step $1: $2"
        bash -c "$2" > "build/release/$1.log" 2>&1 &
        names+=("$1")
        pids+=($!)
        shift 2
    done
    local index status
    for index in "${!pids[@]}"; do
        wait "${pids[$index]}"
        status=$?
        count "${names[$index]}" "$status"
    done
}

# Build, sign off and check every level against the committed record, which this run never rewrites
echo "release: step signoff: make signoff"
make signoff SIGNOFF_FLAGS="-j $jobs" > build/release/signoff.log 2>&1
count signoff $?

# The release bars at both released levels, and the further DRC draws of the tile, side by side; the top's
# levels check reads the tile's verdict of the sign-off run above. Then the top's further DRC draws.
tile_draws=""
for seed in $seeds; do
    tile_draws+="signoff run signoff/$tile.toml --only drc --seed $seed -j 4 --out build/release/drc_${tile}_$seed && "
done
side_by_side \
    "release-$tile" "signoff run signoff/$tile.toml --release -j 4 --out build/release/$tile" \
    "release-$top" "signoff run signoff/$top.toml --release -j $jobs --out build/release/$top" \
    "drc-$tile" "${tile_draws}true"
top_draws=()
for seed in $seeds; do
    top_draws+=("drc-$top-$seed" "signoff run signoff/$top.toml --only drc --seed $seed -j $jobs --out build/release/drc_${top}_$seed")
done
side_by_side "${top_draws[@]}"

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
