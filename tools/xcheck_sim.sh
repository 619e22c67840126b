#!/usr/bin/env bash
# usage: tools/xcheck_sim.sh FILE_LIST TOP LOG [PLUSARG...]
# Runs a bench in the simulator four-state from X, without the cells' timing checks.
set -euo pipefail
list=$1
top=$2
log=$3
shift 3
poppy sim -f "$list" --top "$top" --timescale 1ns/1ps -nospecify --seed 1 --threads "${SIM_THREADS:-3}" "$@" > "$log" 2>&1
