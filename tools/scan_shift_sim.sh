#!/usr/bin/env bash
# usage: tools/scan_shift_sim.sh FILE_LIST LOG
# Runs the scan shift bench in the simulator, four-state from X, without the cells' timing checks.
set -euo pipefail
poppy sim -f "$1" --top scan_shift_tb -nospecify --seed 1 --threads "${SIM_THREADS:-3}" > "$2" 2>&1
