#!/bin/sh
# Simulator call of the scan and reset tests

options=""
if [ "$1" = "--gate" ]; then
    # Gate netlists run from the kit's cell models without their timing checks
    options="-nospecify"
    shift
fi
top=$1
list=$2
exec poppy sim $options --threads "${SIM_THREADS:-4}" --top "$top" -f "$list"
