#!/usr/bin/env bash
# usage: scripts/xcheck.sh [stripe] [top] [+PLUSARG...]
# Exits 0 only when the four-state run of each level named (both by default) ends in XCHECK PASS.
set -euo pipefail
cd "$(dirname "$0")/.."

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
SIMULATE=${SIMULATE:-tools/xcheck_sim.sh}
XCHECK_BUILD=${XCHECK_BUILD:-build/xcheck}
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
ties=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v

levels=()
plusargs=()
for word in "$@"; do
    case $word in
        +*) plusargs+=("$word") ;;
        *) levels+=("$word") ;;
    esac
done
[ ${#levels[@]} -gt 0 ] || levels=(stripe top)
for models in "$cells" "$ties"; do
    [ -f "$models" ] || { echo "FAIL: no cell models at $models"; exit 1; }
done

# LEVELS
mkdir -p "$XCHECK_BUILD"
status=0
for level in "${levels[@]}"; do
    case $level in
        stripe) bench=xcheck_stripe_tb; sources=(tb/models/fakeram_256x64.sv $(cat rtl/stripe.f)) ;;
        top) bench=xcheck_top_tb; sources=(tb/models/fakeram_256x64.sv tb/models/fakeram7_2048x39.sv $(cat rtl/stripe.f rtl/top.f)) ;;
        *) echo "xcheck.sh: unknown level $level" >&2; exit 2 ;;
    esac
    list=$XCHECK_BUILD/$level.f
    log=$XCHECK_BUILD/$level.log
    { echo "-v $cells"; echo "-v $ties"; printf '%s\n' "${sources[@]}" tests/xcheck/$bench.sv; } > "$list"
    rm -f "$log"
    if "$SIMULATE" "$list" $bench "$log" "${plusargs[@]}" && grep -q "^XCHECK PASS" "$log"; then
        echo "PASS $level"
    else
        echo "FAIL $level: see $log"
        grep "XCHECK" "$log" | head -5 || true
        status=1
    fi
done
exit $status
