#!/usr/bin/env bash
# usage: scripts/stripe_landing.sh [OUT]
# Builds the stripe bench on a copy of the stripe RTL with LANDING_DEPTH of 4, the least that the specification
# accepts, and runs every run of the stripe's bench list at that depth. Exits 1 unless every run passes.
set -euo pipefail
cd "$(dirname "$0")/.."

BENCH_BUILD=${BENCH_BUILD:-tools/bench_build.sh}
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
PYTHON=${PYTHON:-python3}
depth=4
out=${1:-build/stripe_landing}
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
[ -f "$cells" ] || { echo "FAIL: no cell models at $cells"; exit 1; }

# SOURCES
# The bench instantiates the stripe with its defaults, so the copy's default is changed instead.
rm -rf "$out"
mkdir -p "$out/src"
cp -r rtl "$out/src/"
sed -i "s/parameter int LANDING_DEPTH = 8\$/parameter int LANDING_DEPTH = $depth/" "$out/src/rtl/stripe/interp_stripe.sv"
grep -q "parameter int LANDING_DEPTH = $depth\$" "$out/src/rtl/stripe/interp_stripe.sv" ||
    { echo "FAIL: no LANDING_DEPTH default to change in interp_stripe.sv"; exit 1; }
{
    echo "-I$PWD/tb/common"
    echo "-v $cells"
    echo "$PWD/tb/models/fakeram_256x64.sv"
    sed "s#^#$out/src/#" rtl/stripe.f
    printf "$PWD/%s\n" tb/common/interp_ref_pkg.sv tb/stripe/interp_stripe_tb.sv
} > "$out/bench.f"
"$BENCH_BUILD" "$out/bench.f" interp_stripe_tb "$out/obj" || { echo "FAIL: the bench did not build; see $out/obj/build.log"; exit 1; }

# RUNS
# The runs and seeds of the stripe's bench list in the design description
mapfile -t runs < <("$PYTHON" -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
    designs/interp_stripe.json)
[ ${#runs[@]} -gt 0 ] || { echo "FAIL: no runs in designs/interp_stripe.json"; exit 1; }
status=0
for plusargs in "${runs[@]}"; do
    test=$(sed -n 's/.*+test=\([a-z]*\).*/\1/p' <<< "$plusargs")
    log=$out/$test.log
    # shellcheck disable=SC2086
    "$out/obj/bench" $plusargs +landing_depth=$depth +period_ns=1 > "$log" 2>&1 || true
    verdict=$(grep -o '^BENCH [A-Z]*' "$log" | tail -1 || true)
    figures=$(grep -h '^FIGURE ready' "$log" | sed 's/^FIGURE //' | paste -sd ' ' || true)
    echo "$test: ${verdict:-BENCH NONE}${figures:+, $figures}"
    [ "$verdict" = "BENCH PASS" ] || status=1
done
[ $status = 0 ] || echo "FAIL: a run failed at LANDING_DEPTH $depth; see $out"
exit $status
