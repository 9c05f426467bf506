#!/usr/bin/env bash
# Release run with a pass and fail count
set -uo pipefail
cd "$(dirname "$0")/.."

jobs=${RELEASE_JOBS:-8}
draw_jobs=${RELEASE_DRAW_JOBS:-7}
seeds=${RELEASE_DRC_SEEDS:-"2 3"}
tile=${RELEASE_TILE:-cpr_tile_1200}
top=${RELEASE_TOP:-cpr_top_1200}
tile_step=${RELEASE_TILE_STEP:-signoff-tile-1200}
top_step=${RELEASE_TOP_STEP:-signoff-top-1200}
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
rm -rf build/release
mkdir -p build/release
start=$SECONDS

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

# Build, sign off and check every level against the committed record, which this run never rewrites
echo "release: step signoff: make signoff, from 0 s"
make signoff SIGNOFF_FLAGS="-j $jobs" > build/release/signoff.log 2>&1 &
signoff_job=$!

# Wait until make signoff reports a step as passed. A step that it reports as failed, or a make signoff that
# ends without reporting it, gives a failure.
wait_for_step() {
    local name=$1
    while true; do
        if grep -q "^signoff: step $name passed" build/release/signoff.log; then return 0; fi
        if grep -q "^signoff: step $name FAILED" build/release/signoff.log; then return 1; fi
        if ! kill -0 "$signoff_job" 2>/dev/null; then
            grep -q "^signoff: step $name passed" build/release/signoff.log
            return
        fi
        sleep 15
    done
}

# Run one release step with its own log, and leave its exit status beside the log
launch() {
    local name=$1 priority=$2 command=$3
    echo "release: step $name: $command, from $((SECONDS - start)) s"
    nice -n "$priority" bash -c "$command" > "build/release/$name.log" 2>&1
    echo $? > "build/release/$name.status"
    echo "release: step $name ended at $((SECONDS - start)) s"
}

# A step whose inputs make signoff did not build fails unrun
unrun() {
    local name=$1 reason=$2
    echo "not run: $reason" > "build/release/$name.log"
    echo 1 > "build/release/$name.status"
    echo "release: step $name not run: $reason"
}

# The grade's steps run beside make signoff as soon as what each reads is built. Its last two top sign-offs run
# alone on 8 of the 15 cores and its project checks on one or two, so the draws and the tile's release bar run at
# the lowest priority and take the cores that it leaves idle. No two tops' sign-offs run side by side, for memory.
names=()
for seed in $seeds; do names+=("drc-$tile-$seed"); done
for seed in $seeds; do names+=("drc-$top-$seed"); done
(
    if wait_for_step grade-layout; then
        # The tile's draws side by side, then the top's one after the other, each with its own --out
        for seed in $seeds; do
            launch "drc-$tile-$seed" 19 \
                "signoff run signoff/$tile.toml --only drc --seed $seed -j 4 --out build/release/drc_${tile}_$seed" &
        done
        wait
        for seed in $seeds; do
            launch "drc-$top-$seed" 19 \
                "signoff run signoff/$top.toml --only drc --seed $seed -j $draw_jobs --out build/release/drc_${top}_$seed"
        done
    else
        for name in "${names[@]}"; do unrun "$name" "make signoff did not build the grade's layouts"; done
    fi
) &
draws_job=$!

# The tile's release bar once its sign-off has passed
(
    if wait_for_step "$tile_step"; then
        launch "release-$tile" 19 "signoff run signoff/$tile.toml --release -j 4 --out build/release/$tile"
    else
        unrun "release-$tile" "the sign-off run of $tile did not pass"
    fi
) &
tile_job=$!

# The top's release bar once its sign-off has passed, beside the project checks; its levels check reads the
# tile's verdict of that sign-off run
(
    if wait_for_step "$top_step"; then
        launch "release-$top" 0 "signoff run signoff/$top.toml --release -j $jobs --out build/release/$top"
    else
        unrun "release-$top" "the sign-off run of $top did not pass"
    fi
) &
top_job=$!

wait "$signoff_job"
signoff_status=$?
echo "release: step signoff ended at $((SECONDS - start)) s"
wait "$draws_job" "$tile_job" "$top_job"

# Count every step, in a fixed order
count signoff "$signoff_status"
for name in "release-$tile" "release-$top" "${names[@]}"; do
    if [ -f "build/release/$name.status" ]; then
        count "$name" "$(cat "build/release/$name.status")"
    else
        echo "not run: no status was left" >> "build/release/$name.log"
        count "$name" 1
    fi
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
echo "release: ended at $((SECONDS - start)) s"
echo "$passed passed, $failed failed"
test "$failed" -eq 0
