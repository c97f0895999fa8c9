#!/usr/bin/env bash
# ============================================================================
# ci_compact.sh
# Compact derivative through placement, in a copy of the tree
# ============================================================================
# The derivative's ports keep the base floorplan's pin map, which this
# builds too. It runs in a copy of the tracked files with a build folder of
# its own, so that it shares no make stamp with the base steps beside it.
set -eu
cd "$(dirname "$0")/.."
out=$(realpath -m build/ci)
tree=build/ci/compact_tree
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
    echo "=== compact $name: $*"
    if ! "$@" > "$out/compact_part_$name.log" 2>&1; then
        echo "--- compact $name FAILED in $((SECONDS - start)) s; last lines:"
        tail -40 "$out/compact_part_$name.log"
        exit 1
    fi
    echo "--- compact $name passed in $((SECONDS - start)) s"
}

part flow make REVISION=compact place
part floorplan_targets make REVISION=compact check-floorplan compact-floorplan-bad
part early_def make REVISION=compact early-def
part signoff_early signoff run signoff/sundress_tpd_compact.toml \
    --early build/flow_compact/3_place.def --out "$out/compact_signoff_early"
part equivalence make REVISION=compact equiv
part own_checks make REVISION=compact own-checks
