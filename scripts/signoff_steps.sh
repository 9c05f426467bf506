#!/usr/bin/env bash
# Whole build and sign-off with a pass and fail count
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
mkdir -p build/signoff_steps

step() {
    local name=$1
    shift
    echo "signoff: step $name: $*"
    "$@" 2>&1 | tee "build/signoff_steps/$name.log" | grep --line-buffered -E "^(PASS|FAIL|ERROR|OPEN|SIGNOFF|stage:|layout:)"
    if [ "${PIPESTATUS[0]}" -eq 0 ]; then
        passed=$((passed + 1))
        echo "signoff: step $name passed"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "signoff: step $name FAILED, last lines of build/signoff_steps/$name.log:"
        tail -15 "build/signoff_steps/$name.log"
    fi
}

# Two steps side by side, each with its own log, counted as two
step_pair() {
    local first=$1 second=$2
    local first_command=$3 second_command=$4
    echo "signoff: steps $first and $second side by side: $first_command; $second_command"
    bash -c "$first_command" > "build/signoff_steps/$first.log" 2>&1 &
    local first_job=$!
    bash -c "$second_command" > "build/signoff_steps/$second.log" 2>&1 &
    local second_job=$!
    local name status
    for name in "$first" "$second"; do
        if [ "$name" = "$first" ]; then wait "$first_job"; else wait "$second_job"; fi
        status=$?
        grep -E "^(PASS|FAIL|ERROR|OPEN|SIGNOFF)" "build/signoff_steps/$name.log"
        if [ "$status" -eq 0 ]; then
            passed=$((passed + 1))
            echo "signoff: step $name passed"
        else
            failed=$((failed + 1))
            failures+=("$name")
            echo "signoff: step $name FAILED, last lines of build/signoff_steps/$name.log:"
            tail -15 "build/signoff_steps/$name.log"
        fi
    done
}

# Layouts of release 1.0 to GDS and its tile's views, beside those of the 1,200 MHz grade, which starts from ECO 1's
# sources and builds them first; then ECO 1's layouts on release 1.0's. Release 1.0 lays out on 8 threads and the
# grade on 7, the thread counts at which each repeats exactly.
step_pair layout grade-layout "make final-tile views-tile final-top" \
    "make grade-sources grade-layouts synth-tile-1200 synth-top-1200"
step eco1-layout make eco1-sources eco1-layouts synth-tile-eco1 synth-top-eco1
step release-defs make release-defs

# Sign-off of the tiles, then of each top, since a top's levels check needs its tile's verdict. The layout steps
# above built all that they read, so sign-off runs directly and no two makes share a digest. No two tops run side
# by side: two, with a test beside them, ran out of the 48 GB of memory. A tile runs beside a top.
flags=${SIGNOFF_FLAGS:-}
step_pair signoff-tile signoff-tile-eco1 "signoff run signoff/cpr_tile.toml $flags" "signoff run signoff/cpr_tile_eco1.toml $flags"
step_pair signoff-top signoff-tile-1200 "signoff run signoff/cpr_top.toml $flags" "signoff run signoff/cpr_tile_1200.toml $flags"
step signoff-top-eco1 signoff run signoff/cpr_top_eco1.toml $flags
step signoff-top-1200 signoff run signoff/cpr_top_1200.toml $flags

# The project's own checks on the final layouts
routed="TILE_ROUTED=build/cpr_tile/final.odb TOP_ROUTED=build/cpr_top/final.odb"
step scan-tile make scan-tile $routed
step scan-top make scan-top $routed
step fourstate make fourstate $routed
step sram-enables make sram-enables
step sram-enables-netlist make sram-enables-netlist $routed
step flat-timing make flat-timing $routed
step stage-table make stage-table
step clone-record make clone-record
step checks-tile make checks-tile
step checks-top make checks-top

# Hand-off views of release 1.0, of ECO 1 and of the grade
step handoff make handoff

# The project's own checks on the ECO layouts, with the ECO's own tests
step scan-tile-eco1 make scan-tile-eco1
step scan-top-eco1 make scan-top-eco1
step fourstate-eco1 make fourstate-eco1
step sram-enables-eco1 make sram-enables-eco1
step sram-enables-netlist-eco1 make sram-enables-netlist-eco1
step flat-timing-eco1 make flat-timing-eco1
step stage-table-eco1 make stage-table-eco1
step clone-record-eco1 make clone-record-eco1
step checks-tile-eco1 make checks-tile-eco1
step checks-top-eco1 make checks-top-eco1

# The project's own checks on the grade's layouts, with the grade's own copy of the tests
step grade-config-case make grade-config-case
step scan-tile-1200 make scan-tile-1200
step scan-top-1200 make scan-top-1200
step fourstate-1200 make fourstate-1200
step sram-enables-1200 make sram-enables-1200
step sram-enables-netlist-1200 make sram-enables-netlist-1200
step flat-timing-1200 make flat-timing-1200
step stage-table-1200 make stage-table-1200
step clone-record-1200 make clone-record-1200
step checks-tile-1200 make checks-tile-1200
step checks-top-1200 make checks-top-1200

for name in "${failures[@]}"; do
    echo "signoff: failed: $name"
done
echo "$passed passed, $failed failed"
test "$failed" -eq 0
