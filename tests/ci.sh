#!/usr/bin/env bash
# ==============================================================
# ci.sh  Landing checks: bench, mutants, flow to placement
# ==============================================================
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "=== $name: $*"
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name: pass"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== $name: FAIL"
    fi
}

# Flow through global placement, with its own constraint and supply checks.
# It runs first, since the sign-off configuration names the macro views
# that it writes.
step flow make ci-flow

# Function: lock, design, bench, coverage and mutants
step function signoff run signoff/nosean_ctd.toml --only lock,design,bench,coverage,mutants -j 8 \
    --out build/signoff/ci_function

# Reference model
step model python3 model/ctd_model.py --selftest
step cases python3 tests/gen_cases.py --check tests/cases/*

# Constraints and taps of the placed database
step early signoff run signoff/nosean_ctd.toml --early build/nosean_ctd-g900/3_1_global.odb \
    --out build/signoff/ci_early
step early-g900 signoff run signoff/nosean_ctd-g900.toml --early build/nosean_ctd-g900/3_1_global.odb \
    --out build/signoff/ci_early_g900

# Floorplan and scan targets of the legalized placement and the flow settings
step floorplan make check-floorplan

echo "failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
