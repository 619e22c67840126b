#!/usr/bin/env bash
# usage: scripts/throughput_study.sh [OUT]
# Runs the top bench's workload on the design and on two study models of the read path, and writes the
# figures to OUT/summary.txt. Exits 1 if any run fails or prints no figure.
set -euo pipefail
cd "$(dirname "$0")/.."

BENCH_BUILD=${BENCH_BUILD:-tools/bench_build.sh}
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
out=${1:-build/throughput}
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
[ -f "$cells" ] || { echo "FAIL: no cell models at $cells"; exit 1; }

# SOURCES
# Each model is the design with one patch from tests/cases/throughput applied to a copy of the RTL.
rm -rf "$out"
mkdir -p "$out"
builds=()
for model in design issue_window return_buffer; do
    source=$out/$model/src
    mkdir -p "$source"
    cp -r rtl "$source/"
    if [ $model != design ]; then
        patch -s -p1 -d "$source" < tests/cases/throughput/$model.patch
    fi
    {
        echo "-I$PWD/tb/top"
        echo "-I$PWD/tb/common"
        echo "-v $cells"
        echo "$PWD/tb/models/fakeram_256x64.sv"
        echo "$PWD/tb/models/fakeram7_2048x39.sv"
        sed "s#^#$source/#" rtl/stripe.f rtl/top.f
        printf "$PWD/%s\n" tb/common/interp_ref_pkg.sv tb/top/top_bench_pkg.sv tb/top/axi_memory.sv tb/top/interp_top_tb.sv
    } > "$out/$model/bench.f"
    "$BENCH_BUILD" "$out/$model/bench.f" interp_top_tb "$out/$model/obj" &
    builds+=($!)
done
for build in "${builds[@]}"; do
    wait "$build" || { echo "FAIL: a bench did not build; see $out/*/obj/build.log"; exit 1; }
done

# RUNS
# model, plusarg and its value, and the workload's mix: "-" for the bench's own, or a plusarg that changes it.
# A value of 0 leaves the return buffer unbounded; inconsistent=0 takes the candidate tiles out, to show their share.
runs=(
    "design - - -"
    "issue_window window 16 -"
    "issue_window window 24 -"
    "issue_window window 32 -"
    "issue_window window 48 -"
    "return_buffer capacity 8 -"
    "return_buffer capacity 16 -"
    "return_buffer capacity 32 -"
    "return_buffer capacity 0 -"
    "design - - inconsistent=0"
    "return_buffer capacity 32 inconsistent=0"
)
for run in "${runs[@]}"; do
    read -r model name value mix <<< "$run"
    setting=+none
    [ "$name" = - ] || setting=+$name=$value
    workload=+none
    [ "$mix" = - ] || workload=+$mix
    echo "$model $name $value $mix $setting $workload"
done | xargs -P "${STUDY_JOBS:-4}" -L 1 bash -c \
    '"$0/$1/obj/bench" +test=workload +seed=1 +period_ns=1 $5 $6 > "$0/$1.$2.$3.$4.log" 2>&1 || true' "$out"

# SUMMARY
status=0
{
    printf "%-14s %-9s %6s %-16s %8s %10s %6s  %s\n" model setting value mix px/kcyc busy/mille beats bench
    for run in "${runs[@]}"; do
        read -r model name value mix <<< "$run"
        log=$out/$model.$name.$value.$mix.log
        rate=$(sed -n 's/^FIGURE pixels_per_kilocycle //p' "$log")
        busy=$(sed -n 's/.*port busy \([0-9]*\) per mille.*/\1/p' "$log")
        beats=$(sed -n 's/.* \([0-9]*\) beats per block.*/\1/p' "$log")
        verdict=$(grep -o '^BENCH [A-Z]*' "$log" || echo "BENCH NONE")
        printf "%-14s %-9s %6s %-16s %8s %10s %6s  %s\n" $model $name $value $mix "${rate:-none}" "${busy:-none}" \
            "${beats:-none}" "${verdict#BENCH }"
        if [ -z "$rate" ] || [ -z "$busy" ] || [ -z "$beats" ] || [ "$verdict" != "BENCH PASS" ]; then status=1; fi
    done
} > "$out/summary.txt"
cat "$out/summary.txt"
[ $status = 0 ] || echo "FAIL: a run failed or printed no figure; see $out"
exit $status
