#!/usr/bin/env bash
# usage: scripts/stripe_candidates.sh [OUT]
# Builds the stripe bench on a copy of the stripe RTL with BG_CANDIDATES of 8, where the exclusion rule acts,
# and runs the exclusion case and two runs of full-range vectors at that value. Exits 1 unless every run passes.
set -euo pipefail
cd "$(dirname "$0")/.."

BENCH_BUILD=${BENCH_BUILD:-tools/bench_build.sh}
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
candidates=8
out=${1:-build/stripe_candidates}
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
[ -f "$cells" ] || { echo "FAIL: no cell models at $cells"; exit 1; }

# SOURCES
# The bench instantiates the stripe with its defaults, so the copy's default is changed instead.
rm -rf "$out"
mkdir -p "$out/src"
cp -r rtl "$out/src/"
sed -i "s/parameter int BG_CANDIDATES = 5,/parameter int BG_CANDIDATES = $candidates,/" "$out/src/rtl/stripe/interp_stripe.sv"
grep -q "parameter int BG_CANDIDATES = $candidates," "$out/src/rtl/stripe/interp_stripe.sv" ||
    { echo "FAIL: no BG_CANDIDATES default to change in interp_stripe.sv"; exit 1; }
{
    echo "-I$PWD/tb/common"
    echo "-v $cells"
    echo "$PWD/tb/models/fakeram_256x64.sv"
    sed "s#^#$out/src/#" rtl/stripe.f
    printf "$PWD/%s\n" tb/common/interp_ref_pkg.sv tb/stripe/interp_stripe_tb.sv
} > "$out/bench.f"
"$BENCH_BUILD" "$out/bench.f" interp_stripe_tb "$out/obj" || { echo "FAIL: the bench did not build; see $out/obj/build.log"; exit 1; }

# RUNS
status=0
for run in "exclusion 1" "edges 2" "random 3"; do
    read -r test seed <<< "$run"
    log=$out/$test.log
    "$out/obj/bench" +test=$test +seed=$seed +bg_candidates=$candidates +period_ns=1 > "$log" 2>&1 || true
    verdict=$(grep -o '^BENCH [A-Z]*' "$log" | tail -1 || true)
    counted=$(sed -n 's/^exclusions counted by the stripe: \([0-9]*\).*/\1/p' "$log")
    echo "$test: ${verdict:-BENCH NONE}, ${counted:-no} exclusions counted by the stripe"
    [ "$verdict" = "BENCH PASS" ] || status=1
done
[ $status = 0 ] || echo "FAIL: a run failed; see $out"
exit $status
