#!/usr/bin/env bash
# ============================================================================
# ci.sh
# Checks run on every landing
# ============================================================================
set -u
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

# Each step logs to its own file, and any non-zero exit counts as a failure.
step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "=== $name: $*"
    if "$@" > "$out/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "--- $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "--- $name FAILED in $((SECONDS - start)) s; last lines:"
        tail -40 "$out/$name.log"
    fi
}

# Installs and tools
step install bash scripts/install.sh

# Reference model
step model python3 model/test_model.py

# Specification and testbench
step signoff_function signoff run signoff/sundress_tpd.toml \
    --only lock,design,bench,coverage,mutants --out "$out/signoff_function"

# Flow through global placement
step flow make place
step floorplan_targets make check-floorplan
step early_def make early-def
step signoff_early signoff run signoff/sundress_tpd.toml \
    --early build/flow/3_place.def --out "$out/signoff_early"

# Equivalence of the placed netlist
step equivalence make equiv

# Own checks: reset, loop delay, utilization and scan shift
step own_checks make own-checks

echo
for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "ci: $passed passed, $failed failed"
test "$failed" -eq 0
