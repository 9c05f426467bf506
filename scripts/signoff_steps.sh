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

# Layouts of both levels to GDS, and the tile's views
step layout make final-tile views-tile final-top

# Sign-off of the tile, then of the top
step signoff-tile make signoff-tile
step signoff-top make signoff-top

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

# Hand-off views
step handoff make handoff

for name in "${failures[@]}"; do
    echo "signoff: failed: $name"
done
echo "$passed passed, $failed failed"
test "$failed" -eq 0
