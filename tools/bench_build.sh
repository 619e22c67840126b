#!/usr/bin/env bash
# usage: tools/bench_build.sh FILE_LIST TOP OBJ_DIR
# Compiles a bench two-state into OBJ_DIR/bench, with the options that sign-off's bench check uses.
set -euo pipefail
list=$1
top=$2
obj=$3
mkdir -p "$obj"
poppy verilate --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
    --cc --main --exe --prefix Vbench --top-module "$top" -o bench --Mdir "$obj" -f "$list" > "$obj/build.log" 2>&1
make -s -C "$obj" -f Vbench.mk -j "${SIM_THREADS:-4}" >> "$obj/build.log" 2>&1
[ -x "$obj/bench" ]
