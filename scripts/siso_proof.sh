#!/bin/sh
# ============================================================================
# siso_proof.sh
# Induction proof of the grade's SISO output against release 1.1's
# ============================================================================
# Arguments: work folder, the grade's component SISO, release 1.1's RTL
# folder, the grade's RTL folder. Exits 0 only if every matched signal is
# proved.
set -u
work=$1
siso=$2
release=$3
grade=$4

rm -rf "$work"
mkdir -p "$work/release" "$work/grade"
units="sundress_pkg.sv clock_gate.sv hamming_siso.sv parity_siso.sv component_siso.sv extrinsic_update.sv"
for unit in $units; do
  cp "$release/$unit" "$work/release/" || exit 1
  cp "$grade/$unit" "$work/grade/" || exit 1
done
cp "$siso" "$work/grade/component_siso.sv" || exit 1
cp fast/proof/siso_cell.sv fast/proof/siso_release_unit.sv fast/proof/siso_grade_unit.sv fast/proof/siso_gates.py "$work/" || exit 1

# The row SISOs are black boxes that both sides share, which holds only for
# identical files
for unit in sundress_pkg.sv clock_gate.sv hamming_siso.sv parity_siso.sv; do
  cmp -s "$work/release/$unit" "$work/grade/$unit" || { echo "siso_proof: $unit differs between the releases"; exit 1; }
done

cd "$work"

# Each side flattened, with test_mode free (any) and held low (functional)
for mode in any functional; do
  mkdir -p $mode
  functional=0
  [ $mode = functional ] && functional=1
  for side in release grade; do
    files=""
    for unit in $units; do files="$files $side/$unit"; done
    yosys -ql $mode/read_$side.log -p "read_slang $files siso_cell.sv siso_${side}_unit.sv --top siso_${side}_unit \
        -G FUNCTIONAL=$functional --blackboxed-module hamming_siso --blackboxed-module parity_siso; \
      hierarchy -top siso_${side}_unit; proc; flatten; opt_clean; memory_collect; memory_map; opt_clean; \
      write_json $mode/$side.json" || { echo "siso_proof: $side side not read ($mode/read_$side.log)"; exit 1; }
  done
  python3 siso_gates.py $mode/units.json $mode/release.json $mode/grade.json || exit 1
done

# Matched signals by induction. The functional proof matches registers and
# ports only, so that the output registers need to agree only while
# siso_out_valid is high.
prove() {
  yosys -ql $1/equiv.log -p "read_json $1/units.json; chformal -remove; async2sync; opt_clean; \
    equiv_make $2 siso_release_unit siso_grade_unit siso_equiv; hierarchy -top siso_equiv; \
    select -assert-none t:sg13g2_slgcp_1; \
    select -assert-count 2 t:hamming_siso t:parity_siso %u; \
    select -assert-none t:* t:\$* t:hamming_siso t:parity_siso %u %u %d; \
    equiv_induct -seq 1 -ignore-unknown-cells; equiv_status -assert"
}

prove any "" &
any_pid=$!
prove functional "-blacklist functional/units.combinational" &
functional_pid=$!
wait $any_pid
any_status=$?
wait $functional_pid
functional_status=$?

for mode in any functional; do
  echo "siso_proof: $mode"
  grep -E "Found [0-9]+ \\\$equiv cells|Of those cells|Unproven|successfully proven|ERROR" $mode/equiv.log | sed 's/^ */  /' | head -12
done
[ $any_status -eq 0 ] && [ $functional_status -eq 0 ]
