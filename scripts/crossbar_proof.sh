#!/bin/sh
# ============================================================================
# crossbar_proof.sh
# Property check of the grade's crossbar against release 1.1's
# ============================================================================
# Arguments: work folder, the grade's crossbar, release 1.1's RTL folder.
# Exits with the property checker's status: 0 only if proved.
set -u
work=$1
crossbar=$2
release=$3

rm -rf "$work"
mkdir -p "$work"
cp "$release/sundress_pkg.sv" fast/proof/crossbar_miter.sv fast/proof/crossbar.sby "$work/"
sed 's/^module access_crossbar$/module access_crossbar_release/' "$release/access_crossbar.sv" > "$work/release_crossbar.sv"
cp "$crossbar" "$work/access_crossbar.sv"
grep -q "^module access_crossbar_release" "$work/release_crossbar.sv" || { echo "crossbar_proof: release 1.1's crossbar not renamed"; exit 1; }

cd "$work"
sby -f crossbar.sby > sby.log 2>&1
status=$?
grep -E "summary: (engine_0|failed assertion)|DONE" sby.log | sed 's/^SBY [0-9:]* \[[a-z_]*\] //'
exit $status
