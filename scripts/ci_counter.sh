#!/usr/bin/env bash
# ============================================================================
# ci_counter.sh
# Counter ECO through placement, in a copy of the tree
# ============================================================================
# The ECO starts from release 1.3's routed layout, which this rebuilds from
# the committed files. It runs in a copy of the tracked files with a build
# folder of its own, so that its rebuild of release 1.3 shares no make stamp
# with the low-power steps that run beside it.
set -eu
cd "$(dirname "$0")/.."
out=$(realpath -m build/ci)
tree=build/ci/counter_tree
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
    echo "=== counter $name: $*"
    if ! "$@" > "$out/counter_part_$name.log" 2>&1; then
        echo "--- counter $name FAILED in $((SECONDS - start)) s; last lines:"
        tail -40 "$out/counter_part_$name.log"
        exit 1
    fi
    echo "--- counter $name passed in $((SECONDS - start)) s"
}

part eco make REVISION=counter counter-place
part equivalence make REVISION=counter counter-equiv
part signoff_early signoff run signoff/sundress_tpd_counter.toml \
    --early build/flow_counter/9_counter/placed.def --out "$out/counter_signoff_early"
part frozen make REVISION=counter counter-frozen-check counter-frozen-bad
part scan_shift make REVISION=counter scan-shift SCAN_NETLIST=build/flow_counter/9_counter/placed.v
