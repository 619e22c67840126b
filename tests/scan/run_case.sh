#!/usr/bin/env bash
# usage: tests/scan/run_case.sh
# The scan shift check must fail on a copy of the placed stripe whose chains 0 and 1 trade scan inputs.
set -uo pipefail
cd "$(dirname "$0")/../.."

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
PYTHON=${PYTHON:-python3}
case_dir=build/scan/case
mkdir -p $case_dir
"$PYTHON" tests/scan/break_chain.py build/interp_stripe/place.v $case_dir/interp_stripe.v \
    --models "$FLOW_HOME"/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v tb/models/*.sv || exit 1

STRIPE_NETLIST=$case_dir/interp_stripe.v SCAN_BUILD=$case_dir scripts/scan_shift.sh stripe
status=$?
if [ $status = 1 ] && grep -q "scan_out\[0\] carries the pattern of scan_in\[1\]" $case_dir/stripe/simulation.log; then
    echo "the scan shift check failed on the broken chains, as it must"
    exit 0
fi
echo "the scan shift check did not fail on the broken chains (status $status)"
exit 1
