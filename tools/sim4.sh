#!/usr/bin/env bash
# Four-state simulation with Poppy

set -u
if [ $# -lt 2 ]; then
    echo "sim4: usage: sim4.sh FILE_LIST TOP [PLUSARGS..]"
    exit 2
fi
list=$1
top=$2
shift 2

# Run without specify blocks, since the cell models carry only zero delays and the runs are untimed
exec poppy sim -nospecify --timescale 1ns/1ps --seed "${SIM4_SEED:-1}" \
    --threads "${SIM4_THREADS:-3}" --build-threads "${SIM4_THREADS:-3}" -f "$list" --top "$top" "$@"
