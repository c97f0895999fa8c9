#!/usr/bin/env bash
# ============================================================================
# ci_square.sh
# Square derivative through placement, in a copy of the tree
# ============================================================================
# The derivative's ports keep the base floorplan's pin map, which this
# builds too. It runs in a copy of the tracked files with a build folder of
# its own, so that it shares no make stamp with the base steps beside it.
set -eu
cd "$(dirname "$0")/.."
out=$(realpath -m build/ci)
tree=build/ci/square_tree
rm -rf "$tree"
mkdir -p "$tree" "$out"
git ls-files -z | tar --null -cf - -T - | tar -xf - -C "$tree"
cd "$tree"

# Each part logs to a file of its own, apart from the log of the CI step
# that runs this script.
part() {
    local name=$1
    shift
    local start=$SECONDS
    echo "=== square $name: $*"
    if ! "$@" > "$out/square_part_$name.log" 2>&1; then
        echo "--- square $name FAILED in $((SECONDS - start)) s; last lines:"
        tail -40 "$out/square_part_$name.log"
        exit 1
    fi
    echo "--- square $name passed in $((SECONDS - start)) s"
}

part flow make REVISION=square place
part floorplan_targets make REVISION=square check-floorplan square-floorplan-bad
part early_def make REVISION=square early-def
part signoff_early signoff run signoff/sundress_tpd_square.toml \
    --early build/flow_square/3_place.def --out "$out/square_signoff_early"
part equivalence make REVISION=square equiv
part own_checks make REVISION=square own-checks
