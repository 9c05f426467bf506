#!/usr/bin/env bash
# Release run with a pass and fail count
set -uo pipefail
cd "$(dirname "$0")/.."

jobs=${RELEASE_JOBS:-12}
seeds=${RELEASE_DRC_SEEDS:-"2 3"}
passed=0
failed=0
failures=()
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

# Build, sign off and check both levels, recording the figures that the release bars compare with
step signoff make signoff SIGNOFF_FLAGS="--record -j $jobs"

# The release bars at each level, the tile first since the top's levels check needs its verdict
step release-tile signoff run signoff/cpr_tile.toml --release -j "$jobs" --out build/release/cpr_tile
step release-top signoff run signoff/cpr_top.toml --release -j "$jobs" --out build/release/cpr_top

# Further draws of the DRC windows on the same layouts
for seed in $seeds; do
    step "drc-tile-$seed" signoff run signoff/cpr_tile.toml --only drc --seed "$seed" -j "$jobs" --out "build/release/drc_tile_$seed"
    step "drc-top-$seed" signoff run signoff/cpr_top.toml --only drc --seed "$seed" -j "$jobs" --out "build/release/drc_top_$seed"
done

for name in "${failures[@]}"; do
    echo "release: failed: $name"
done
echo "$passed passed, $failed failed"
test "$failed" -eq 0
