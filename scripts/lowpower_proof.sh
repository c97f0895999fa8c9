#!/bin/sh
# ============================================================================
# lowpower_proof.sh
# Low-power units proved against release 1.1's
# ============================================================================
# Arguments: unit (siso, crossbar, ring or sram), work folder, release 1.1's
# RTL folder, the revision's RTL folder. Exits 0 only if every proof of the
# unit holds.
set -u
if [ $# -ne 4 ]; then
  echo "usage: lowpower_proof.sh siso|crossbar|ring|sram WORK RELEASE_RTL LOWPOWER_RTL" >&2
  exit 2
fi
unit=$1
work=$2
release=$3
lowpower=$4
limit=300

# The SISO with the update and the ring core are proved with test_mode free
# (any) and held at 0 (functional). The crossbar has no test_mode.
case $unit in
  siso)     units="sundress_pkg.sv clock_gate.sv hamming_siso.sv parity_siso.sv component_siso.sv extrinsic_update.sv"
            modes="any functional" ;;
  crossbar) units="sundress_pkg.sv access_crossbar.sv";    modes="functional" ;;
  ring)     units="clock_gate.sv register_ring_core.sv";   modes="any functional" ;;
  sram)     units="sram_2p_512x32.sv";                     modes="" ;;
  *)        echo "lowpower_proof: no unit $unit" >&2; exit 2 ;;
esac

rm -rf "$work"
mkdir -p "$work/release" "$work/lowpower"
for file in $units; do
  cp "$release/$file" "$work/release/" || exit 1
  cp "$lowpower/$file" "$work/lowpower/" || exit 1
done
cp lowpower/proof/*.sv lowpower/proof/*.py lowpower/proof/*.unmatched "$work/" || exit 1
cp fast/proof/siso_cell.sv "$work/gate_cell.sv" || exit 1
cp fast/proof/siso_release_unit.sv "$work/" || exit 1

# The row SISOs are black boxes that both sides share, which holds only for
# identical files
if [ $unit = siso ]; then
  for file in sundress_pkg.sv clock_gate.sv hamming_siso.sv parity_siso.sv; do
    cmp -s "$work/release/$file" "$work/lowpower/$file" || { echo "lowpower_proof: $file differs between the releases"; exit 1; }
  done
fi

cd "$work"

# ----------------------------------------------------------------------------
# Macro wrapper
# ----------------------------------------------------------------------------

if [ $unit = sram ]; then
  sed 's/^module sram_2p_512x32 (/module sram_2p_512x32_release (/' release/sram_2p_512x32.sv > release/sram_renamed.sv
  grep -q "^module sram_2p_512x32_release (" release/sram_renamed.sv || { echo "lowpower_proof: release 1.1's wrapper not renamed"; exit 1; }

  start=$(date +%s)
  timeout $limit yosys -ql sat.log -p "read_slang release/sram_renamed.sv lowpower/sram_2p_512x32.sv sram_macro_pins.sv sram_miter.sv \
      --top sram_miter; hierarchy -top sram_miter; proc; flatten; chformal -lower; opt_clean; \
    select -assert-count 5 t:\$assert; \
    sat -prove-asserts -verify -show-inputs -show a_men,b_men,release_a_strobes,lowpower_a_strobes,release_b_strobes,lowpower_b_strobes"
  status=$?

  echo "lowpower_proof: sram: $(grep -E 'SAT proof finished' sat.log | sed 's/^ *//') ($(($(date +%s) - start)) s)"
  [ $status -eq 124 ] && echo "lowpower_proof: sram: no answer within $limit s"
  exit $status
fi

# ----------------------------------------------------------------------------
# Sequential units
# ----------------------------------------------------------------------------

# Each side flattened, its clock gates read as register enables
read_side() {
  mode=$1
  side=$2
  functional=0
  [ $mode = functional ] && functional=1
  parameter=""
  [ $unit != crossbar ] && parameter="-G FUNCTIONAL=$functional"
  [ $unit = siso ] && parameter="$parameter --blackboxed-module hamming_siso --blackboxed-module parity_siso"
  files=""
  for file in $units; do files="$files $side/$file"; done
  yosys -ql $mode/read_$side.log -p "read_slang $files gate_cell.sv ${unit}_${side}_unit.sv --top ${unit}_${side}_unit $parameter; \
    hierarchy -top ${unit}_${side}_unit; proc; flatten; opt_clean; memory_collect; memory_map; opt_clean; \
    write_json $mode/$side.json" || { echo "lowpower_proof: $side side not read ($mode/read_$side.log)"; return 1; }
}

for mode in $modes; do
  mkdir -p $mode
  read_side $mode release || exit 1
  read_side $mode lowpower || exit 1
  python3 gate_enables.py $mode/units.json $mode/release.json $mode/lowpower.json > $mode/gates.log || { cat $mode/gates.log; exit 1; }
  sed "s/^gate_enables:/lowpower_proof: $unit $mode:/" $mode/gates.log
done

# Registers that must have found their partner
required_siso_any="u_component_siso.apriori u_component_siso.tag u_component_siso.out_tag u_component_siso.out_channel_sign \
  u_extrinsic_update.update_valid u_extrinsic_update.update_half u_extrinsic_update.x_syndrome_q[0] \
  u_extrinsic_update.y_parity_q[31] u_extrinsic_update.failed_q hd_out_valid pair_done corrected_flips frame_failed \
  seen_scaled seen_decision"
required_siso_functional="$required_siso_any u_extrinsic_update.frame0_q u_extrinsic_update.frame1_q \
  u_extrinsic_update.frame0_half1_q update_axis update_row update_position_data hd_out_data"
required_siso_any="$required_siso_any u_extrinsic_update.scaled u_extrinsic_update.decision"
required_crossbar_functional="u_access_crossbar.half0_q[0] u_access_crossbar.frame1_half1_q[0] u_access_crossbar.row_tag_q[11] \
  u_access_crossbar.row_tag_q[13] u_access_crossbar.tag_row_q[0] siso_channel[0] update_bank_data[0] update_bank_channel[63]"
required_ring_any="u_register_ring_core.pair_count u_register_ring_core.drop_count u_register_ring_core.corrected_count \
  u_register_ring_core.failed_count clear_ack snapshot_request"
required_ring_functional="$required_ring_any snapshot_held"

# Every signal of the same name on both sides is proved equal one step after
# any state in which all of them agree, and signals without a partner stay
# free. opt_expr and wreduce cut the proving time about tenfold. The
# crossbar's nets are split into bits, so that only spare bit 0 of its row
# tag goes without a partner.
#
# The SISO's output registers differ between the releases, so their match is
# carried by the update's scaled and decision nets, which release 1.1 forms
# from its 224-bit register. With test_mode at 0 only registers and ports are
# matched, and those two nets are compared while siso_out_valid is high
# (seen_scaled, seen_decision), as for the speed grade.
prove() {
  mode=$1
  blacklist=""
  : > $mode/unmatched
  [ -f ${unit}_$mode.unmatched ] && cat ${unit}_$mode.unmatched >> $mode/unmatched
  [ $unit = siso ] && [ $mode = functional ] && cat $mode/units.combinational >> $mode/unmatched
  [ -s $mode/unmatched ] && blacklist="-blacklist $mode/unmatched"
  split=""
  [ $unit = crossbar ] && split="splitnets -ports;"
  boxes=""
  [ $unit = siso ] && boxes="select -assert-count 2 t:hamming_siso t:parity_siso %u; \
    select -assert-none t:* t:\$* t:hamming_siso t:parity_siso %u %u %d;"
  unknown=""
  [ $unit = siso ] && unknown="-ignore-unknown-cells"
  checks=""
  eval "required=\$required_${unit}_$mode"
  set -f
  for name in $required; do checks="$checks select -assert-any w:$name;"; done
  set +f

  start=$(date +%s)
  timeout $limit yosys -ql $mode/equiv.log -p "read_json $mode/units.json; chformal -remove; async2sync; \
    opt_expr; wreduce; opt_clean; $split \
    equiv_make $blacklist ${unit}_release_unit ${unit}_lowpower_unit ${unit}_equiv; hierarchy -top ${unit}_equiv; \
    select -assert-none t:sg13g2_slgcp_1; $boxes $checks \
    equiv_induct -seq 1 $unknown; equiv_status -assert"
  status=$?
  echo $(($(date +%s) - start)) > $mode/seconds
  return $status
}

for mode in $modes; do
  prove $mode > /dev/null 2>&1 &
  eval "pid_$mode=$!"
done

result=0
for mode in $modes; do
  eval "wait \$pid_$mode"
  status=$?
  summary=$(grep -E "Of those cells" $mode/equiv.log | sed 's/^ *//')
  echo "lowpower_proof: $unit $mode: ${summary:-no summary} ($(cat $mode/seconds 2>/dev/null || echo ?) s)"
  grep -E "Unproven|ERROR" $mode/equiv.log | sed 's/^ */  /' | head -8
  [ $status -eq 124 ] && echo "lowpower_proof: $unit $mode: no answer within $limit s"
  [ $status -eq 0 ] || result=1
done
exit $result
