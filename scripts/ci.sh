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

# A step in the background, beside the others, collected at the end
background=()
background_step() {
    local name=$1
    shift
    echo "=== $name (background): $*"
    ( start=$SECONDS
      "$@" > "$out/$name.log" 2>&1
      echo "$? $((SECONDS - start))" > "$out/$name.status" ) &
    background+=("$name")
}

collect() {
    local name status seconds
    wait
    for name in "${background[@]}"; do
        status=1
        seconds=0
        [ -f "$out/$name.status" ] && read -r status seconds < "$out/$name.status"
        if [ "$status" -eq 0 ]; then
            passed=$((passed + 1))
            echo "--- $name passed in $seconds s (background)"
        else
            failed=$((failed + 1))
            failures+=("$name")
            echo "--- $name FAILED in $seconds s (background); last lines:"
            tail -40 "$out/$name.log"
        fi
    done
}

# Installs and tools
step install bash scripts/install.sh

# Reference model
step model python3 model/test_model.py

# Final revision's source against its patch
step drop_patch make drop-patch-check

# The patched RTL of the metal revision and of the speed grade, then their
# function sign-offs and the property checks beside the other steps: the
# grade's SISO change against release 1.1's, and the mutants that no
# testbench run catches, each with its bad inputs
step metal_rtl make metal-rtl metal-design-check
step fast_rtl make fast-rtl fast-design-check
step lowpower_rtl make lowpower-rtl lowpower-design-check
background_step metal_signoff_function signoff run signoff/sundress_tpd_metal.toml \
    --only lock,design,bench,coverage,mutants --out "$out/metal_signoff_function"
background_step fast_signoff_function signoff run signoff/sundress_tpd_fast.toml \
    --only lock,design,bench,coverage,mutants --out "$out/fast_signoff_function"
background_step lowpower_signoff_function signoff run signoff/sundress_tpd_lowpower.toml \
    --only lock,design,bench,coverage,mutants --out "$out/lowpower_signoff_function"
background_step proofs make -j6 -O fast-siso-proof fast-siso-proof-bad mutant-proofs mutant-proofs-bad
background_step lowpower_proofs make -j2 -O lowpower-proofs lowpower-proofs-bad lowpower-first-write-bad lowpower-capture-bad

# Counter revision: function sign-off, the register ring's counter runs
# with their bad copies, the proof against release 1.3 with its bad copies,
# and the ECO through placement on release 1.3's rebuilt layout with its
# equivalence, early sign-off and own checks
step counter_rtl make counter-rtl counter-design-check
background_step counter_signoff_function signoff run signoff/sundress_tpd_counter.toml \
    --only lock,design,bench,coverage,mutants --out "$out/counter_signoff_function"
background_step counter_proofs make -j4 -O counter-proofs counter-proofs-bad
background_step counter_unit make ring-counter ring-counter-bad
background_step counter_eco bash scripts/ci_counter.sh

# Square derivative: function sign-off, and the flow through placement with
# its floorplan checks, early sign-off, equivalence of the placed netlist
# and own checks
step square_design make square-design-check
background_step square_signoff_function signoff run signoff/sundress_tpd_square.toml \
    --only lock,design,bench,coverage,mutants --out "$out/square_signoff_function"
background_step square_flow bash scripts/ci_square.sh

# Compact derivative: function sign-off, the lockstep simulation against
# release 1.4's RTL and the input buffer's unit test with their bad copies,
# the assertion's bad copy, the single-port energy count, and the flow
# through placement with its floorplan checks, early sign-off, equivalence
# of the placed netlist and own checks
step compact_design make REVISION=compact compact-rtl compact-design-check
background_step compact_signoff_function signoff run signoff/sundress_tpd_compact.toml \
    --only lock,design,bench,coverage,mutants --out "$out/compact_signoff_function"
background_step compact_lockstep make REVISION=compact compact-lockstep compact-lockstep-bad compact-assert-bad \
    compact-unit compact-unit-bad
background_step compact_power_count make power-corrected-sample-1p power-corrected-bad-1p
background_step compact_flow bash scripts/ci_compact.sh

# Both revisions: function sign-off, flow through global placement with its
# checks, early sign-off, equivalence of the placed netlist, own checks
for revision in base drop; do
    config=signoff/sundress_tpd.toml
    flow=build/flow
    if [ "$revision" = drop ]; then
        config=signoff/sundress_tpd_drop.toml
        flow=build/flow_drop
    fi
    step "${revision}_signoff_function" signoff run "$config" \
        --only lock,design,bench,coverage,mutants --out "$out/${revision}_signoff_function"
    step "${revision}_flow" make REVISION=$revision place
    step "${revision}_floorplan_targets" make REVISION=$revision check-floorplan
    step "${revision}_early_def" make REVISION=$revision early-def
    step "${revision}_signoff_early" signoff run "$config" \
        --early "$flow/3_place.def" --out "$out/${revision}_signoff_early"
    step "${revision}_equivalence" make REVISION=$revision equiv
    step "${revision}_own_checks" make REVISION=$revision own-checks
done

# Metal revision: the unit testbench of the held count, which must miss on
# the final revision
step metal_ring_saturation make ring-saturation
step metal_ring_saturation_bad make ring-saturation-bad

# Speed grade: flow through global placement with its constraint and
# floorplan checks, early sign-off on the placed DEF, equivalence of the
# placed netlist, own checks, and the property check of the crossbar's
# copies against release 1.1's
step fast_flow make REVISION=fast place
step fast_floorplan_targets make REVISION=fast check-floorplan
step fast_early_def make REVISION=fast early-def
step fast_signoff_early signoff run signoff/sundress_tpd_fast.toml \
    --early build/flow_fast/3_place.def --out "$out/fast_signoff_early"
step fast_equivalence make REVISION=fast equiv
step fast_own_checks make REVISION=fast own-checks
step fast_crossbar_proof make fast-crossbar-proof
step fast_crossbar_proof_bad make fast-crossbar-proof-bad

# Low-power revision: flow through global placement with its checks, early
# sign-off on the placed DEF, equivalence of the placed netlist, own checks,
# and the register activity and SRAM energy counts on their handmade inputs
step lowpower_flow make REVISION=lowpower place
step lowpower_floorplan_targets make REVISION=lowpower check-floorplan
step lowpower_early_def make REVISION=lowpower early-def
step lowpower_signoff_early signoff run signoff/sundress_tpd_lowpower.toml \
    --early build/flow_lowpower/3_place.def --out "$out/lowpower_signoff_early"
step lowpower_equivalence make REVISION=lowpower equiv
step lowpower_own_checks make REVISION=lowpower own-checks
step register_activity_bad make register-activity-bad
step power_count_sample make power-corrected-sample

collect

# The new input buffer's branch count, with the locked bench's coverage data
# from the compact derivative's function sign-off
step compact_coverage make REVISION=compact COMPACT_COVERAGE_DATA="$out/compact_signoff_function/coverage/line0" \
    compact-coverage

echo
for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "ci: $passed passed, $failed failed"
test "$failed" -eq 0
