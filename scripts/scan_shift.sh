#!/usr/bin/env bash
# usage: scripts/scan_shift.sh [stripe] [top]
# Exits 0 only when every chain of each level named (both by default) shifts its pattern through whole.
set -euo pipefail
cd "$(dirname "$0")/.."

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
PYTHON=${PYTHON:-python3}
SIMULATE=${SIMULATE:-tools/scan_shift_sim.sh}
SCAN_BUILD=${SCAN_BUILD:-build/scan}
STRIPE_NETLIST=${STRIPE_NETLIST:-build/interp_stripe/place.v}
TOP_NETLIST=${TOP_NETLIST:-build/interp_top/place.v}
levels=("$@")
[ ${#levels[@]} -gt 0 ] || levels=(stripe top)

# CELL MODELS
# A run-time copy of the kit's models, with each cell under every threshold's name
mkdir -p "$SCAN_BUILD"
"$PYTHON" tests/scan/cell_library.py "$FLOW_HOME/platforms/asap7/verilog/stdcell" "$SCAN_BUILD/cells.v"
models=("$FLOW_HOME"/platforms/asap7/verilog/stdcell/{asap7sc7p5t_*,empty}.v tb/models/*.sv)

# LEVELS
status=0
for level in "${levels[@]}"; do
    case $level in
        stripe) top=interp_stripe; chains=4; netlists=("$STRIPE_NETLIST") ;;
        top) top=interp_top; chains=19; netlists=("$TOP_NETLIST" "$STRIPE_NETLIST") ;;
        *) echo "scan_shift.sh: unknown level $level" >&2; exit 2 ;;
    esac
    for netlist in "${netlists[@]}"; do
        [ -f "$netlist" ] || { echo "FAIL $level: no netlist $netlist (make place-stripe place-top)"; status=1; continue 2; }
    done

    directory=$SCAN_BUILD/$level
    mkdir -p "$directory"
    start=$SECONDS
    echo "== $level: ${netlists[*]}"
    rm -f "$directory"/scan_parameters.svh "$directory"/scan_dut.svh "$directory/simulation.log"
    traced=0
    "$PYTHON" tests/scan/scan_bench.py "$directory" $top "${netlists[@]}" --models "${models[@]}" \
        | tee "$directory/trace.txt" || traced=1
    if [ ! -f "$directory/scan_dut.svh" ]; then
        echo "FAIL $level: the chains could not be traced"
        status=1
        continue
    fi

    { echo "+incdir+$directory"; echo "-f tests/scan/scan_shift.f"; echo "$SCAN_BUILD/cells.v"; printf '%s\n' "${netlists[@]}"; } \
        > "$directory/files.f"
    simulated=0
    "$SIMULATE" "$directory/files.f" "$directory/simulation.log" || simulated=1
    sed -n '/^chain /,/^scan shift:/p' "$directory/simulation.log"
    grep -E "^ERROR|^FATAL" "$directory/simulation.log" || true

    summary="scan shift: $chains of $chains chains passed"
    passes=$(grep -cE "^ +[0-9]+ .* pass$" "$directory/simulation.log" || true)
    if [ $traced = 0 ] && [ $simulated = 0 ] && [ "$passes" = $chains ] && grep -q "^$summary," "$directory/simulation.log"; then
        echo "PASS $level: $chains chains in $((SECONDS - start)) s"
    else
        echo "FAIL $level: trace status $traced, simulator status $simulated, $passes of $chains chains passed ($directory/simulation.log)"
        status=1
    fi
done
exit $status
