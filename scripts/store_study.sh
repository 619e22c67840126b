#!/usr/bin/env bash
# usage: scripts/store_study.sh [OUT]
# Sizes the return store and the landing buffers: runs the top bench's workload on copies of the RTL in which
# STORE_BEATS, TILE_CREDITS and the stripe's LANDING_DEPTH take the values below, at the read latencies of the
# specification, and writes the figures to OUT/summary.txt. Exits 1 if any run fails or prints no figure.
set -euo pipefail
cd "$(dirname "$0")/.."

BENCH_BUILD=${BENCH_BUILD:-tools/bench_build.sh}
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
out=${1:-build/store_study}
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
[ -f "$cells" ] || { echo "FAIL: no cell models at $cells"; exit 1; }

# SIZES
# store beats:landing depth; the top's tile credits always equal the landing depth
sizes=(${STUDY_SIZES:-32:4 16:8 24:8 32:8 48:8})

# BUILDS
rm -rf "$out"
mkdir -p "$out"
builds=()
for size in "${sizes[@]}"; do
    IFS=: read -r store landing <<< "$size"
    model=store$store.landing$landing
    source=$out/$model/src
    mkdir -p "$source"
    cp -r rtl "$source/"
    sed -i "s/parameter int STORE_BEATS  = [0-9]*/parameter int STORE_BEATS  = $store/; s/parameter int TILE_CREDITS = [0-9]*/parameter int TILE_CREDITS = $landing/" \
        "$source/rtl/top/interp_top.sv"
    sed -i "s/parameter int LANDING_DEPTH = [0-9]*/parameter int LANDING_DEPTH = $landing/" "$source/rtl/stripe/interp_stripe.sv"
    grep -q "STORE_BEATS  = $store," "$source/rtl/top/interp_top.sv" || { echo "FAIL: STORE_BEATS not set in $model"; exit 1; }
    grep -q "TILE_CREDITS = $landing " "$source/rtl/top/interp_top.sv" || { echo "FAIL: TILE_CREDITS not set in $model"; exit 1; }
    grep -q "LANDING_DEPTH = $landing$" "$source/rtl/stripe/interp_stripe.sv" || { echo "FAIL: LANDING_DEPTH not set in $model"; exit 1; }
    {
        echo "-I$PWD/tb/top"
        echo "-I$PWD/tb/common"
        echo "-v $cells"
        echo "$PWD/tb/models/fakeram_256x64.sv"
        echo "$PWD/tb/models/fakeram7_2048x39.sv"
        sed "s#^#$source/#" rtl/stripe.f rtl/top.f
        printf "$PWD/%s\n" tb/common/interp_ref_pkg.sv tb/top/top_bench_pkg.sv tb/top/axi_memory.sv tb/top/interp_top_tb.sv
    } > "$out/$model/bench.f"
    SIM_THREADS=2 "$BENCH_BUILD" "$out/$model/bench.f" interp_top_tb "$out/$model/obj" &
    builds+=($!)
done
for build in "${builds[@]}"; do
    wait "$build" || { echo "FAIL: a bench did not build; see $out/*/obj/build.log"; exit 1; }
done

# RUNS
latencies=(120 265)
for size in "${sizes[@]}"; do
    IFS=: read -r store landing <<< "$size"
    for latency in "${latencies[@]}"; do
        echo "store$store.landing$landing $latency"
    done
done | xargs -P "${STUDY_JOBS:-6}" -L 1 bash -c \
    '"$0/$1/obj/bench" +test=workload +seed=1 +period_ns=1 +latency=$2 > "$0/$1.latency$2.log" 2>&1 || true' "$out"

# SUMMARY
status=0
{
    printf "%-6s %-8s %-8s %8s %10s %6s  %s\n" store landing latency px/kcyc busy/mille beats bench
    for size in "${sizes[@]}"; do
        IFS=: read -r store landing <<< "$size"
        for latency in "${latencies[@]}"; do
            log=$out/store$store.landing$landing.latency$latency.log
            rate=$(sed -n 's/^FIGURE pixels_per_kilocycle //p' "$log")
            busy=$(sed -n 's/^FIGURE port_busy_per_mille //p' "$log")
            beats=$(sed -n 's/^FIGURE beats_per_block //p' "$log")
            seen=$(sed -n 's/^read latency \([0-9]*\) cycles.*/\1/p' "$log")
            verdict=$(grep -o '^BENCH [A-Z]*' "$log" || echo "BENCH NONE")
            printf "%-6s %-8s %-8s %8s %10s %6s  %s\n" $store $landing $latency "${rate:-none}" "${busy:-none}" \
                "${beats:-none}" "${verdict#BENCH }"
            if [ -z "$rate" ] || [ -z "$busy" ] || [ -z "$beats" ] || [ "$seen" != "$latency" ] \
                || [ "$verdict" != "BENCH PASS" ]; then status=1; fi
        done
    done
} > "$out/summary.txt"
cat "$out/summary.txt"
[ $status = 0 ] || echo "FAIL: a run failed or printed no figure; see $out"
exit $status
