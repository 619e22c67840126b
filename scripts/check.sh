#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
    local name="$1"
    shift
    local log="build/ci/$name.log"
    local start=$SECONDS
    if "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
        tail -25 "$log"
    fi
}

# FUNCTION
step stripe-function signoff run signoff/interp_stripe.toml --only lock,design,bench,coverage,mutants \
    --out build/ci/stripe-function -j 8
step top-function signoff run signoff/interp_top.toml --only lock,design,bench,coverage,mutants \
    --out build/ci/top-function -j 8
step xcheck bash scripts/xcheck.sh
step stripe-candidates bash scripts/stripe_candidates.sh build/ci/stripe-candidates
step stripe-landing bash scripts/stripe_landing.sh build/ci/stripe-landing

# LAYOUT THROUGH PLACEMENT
step layout make --no-print-directory -j 4 ci-layout
step bad-inputs make --no-print-directory check-cases

echo "checks: $passed passed, $failed failed"
if [ "$failed" -gt 0 ]; then
    echo "failed: ${failures[*]}"
    exit 1
fi
