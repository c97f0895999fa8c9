#!/bin/sh
# ============================================================================
# counter_proof.sh
# Counter revision proved against release 1.3
# ============================================================================
# Arguments: work folder, release 1.3's RTL folder, the revision's RTL
# folder, and "unassumed" to drop the below-saturation assumption. Exits 0
# only if every unit but the ring is the same file and the ring proof holds.
set -u
if [ $# -lt 3 ] || [ $# -gt 4 ] || [ "${4:-unassumed}" != unassumed ]; then
  echo "usage: counter_proof.sh WORK RELEASE_RTL COUNTER_RTL [unassumed]" >&2
  exit 2
fi
work=$1
release=$2
counter=$3
assumes=-set-assumes
[ $# -eq 4 ] && assumes=""
limit=300
ring_units="sync_2ff.sv clock_gate.sv register_ring_core.sv register_ring_node.sv register_ring.sv"
changed_units="register_ring_core.sv register_ring_node.sv register_ring.sv"

rm -rf "$work"
mkdir -p "$work/release" "$work/counter"

# ----------------------------------------------------------------------------
# Units outside the ring
# ----------------------------------------------------------------------------

(cd "$release" && ls *.sv) > "$work/release.units"
(cd "$counter" && ls *.sv) > "$work/counter.units"
if ! cmp -s "$work/release.units" "$work/counter.units"; then
  echo "counter_proof: the two copies hold other units" | tee "$work/units.log"
  diff "$work/release.units" "$work/counter.units" | tee -a "$work/units.log"
  exit 1
fi

same=0
: > "$work/units.log"
for file in $(cat "$work/release.units"); do
  case " $changed_units " in
    *" $file "*) continue ;;
  esac
  if cmp -s "$release/$file" "$counter/$file"; then
    same=$((same + 1))
  else
    echo "counter_proof: $file differs from release 1.3's" >> "$work/units.log"
  fi
done
cat "$work/units.log"
[ -s "$work/units.log" ] && exit 1
echo "counter_proof: $same units the same as release 1.3's, byte for byte"

# ----------------------------------------------------------------------------
# Ring units
# ----------------------------------------------------------------------------

for file in $ring_units; do
  cp "$release/$file" "$work/release/" || exit 1
  cp "$counter/$file" "$work/counter/" || exit 1
done
cp counter/proof/*.sv counter/proof/*.py counter/proof/*.unmatched counter/proof/*.unpaired "$work/" || exit 1
cp lowpower/proof/gate_enables.py "$work/" || exit 1
cp fast/proof/siso_cell.sv "$work/gate_cell.sv" || exit 1

cd "$work"

# Each side flattened, its clock gates read as register enables
for side in release counter; do
  files=""
  for file in $ring_units; do files="$files $side/$file"; done
  yosys -ql read_$side.log -p "read_slang $files gate_cell.sv ring_answer_mask.sv ring_${side}_unit.sv --top ring_${side}_unit; \
    hierarchy -top ring_${side}_unit; proc; flatten; opt_clean; write_json $side.json" \
    || { echo "counter_proof: $side side not read (read_$side.log)"; exit 1; }
done
python3 gate_enables.py units.json release.json counter.json > gates.log || { cat gates.log; exit 1; }
sed "s/^gate_enables:/counter_proof:/" gates.log

# Registers and ports only. The combinational nets stay free, and so do the
# nets of ring.unmatched.
cat ring.unmatched units.combinational > unmatched
python3 register_pairs.py units.json unmatched ring_release_unit ring_counter_unit release.unpaired counter.unpaired > pairs.log
status=$?
sed "s/^register_pairs:/counter_proof:/" pairs.log
[ $status -eq 0 ] || exit 1

# Both clocks step together in the induction. That covers every order of
# clk and ring_clk edges, because each paired signal is a register, or a
# function of ring_clk registers alone (ring_out_compared), so it holds in
# any mix of stepped and held domains. The one assumption is the counter
# wrapper's below-saturation term, which "unassumed" leaves out.
start=$(date +%s)
timeout $limit yosys -ql equiv.log -p "read_json units.json; chformal -assert -remove; chformal -lower; \
  select -assert-count 1 t:\$assume; async2sync; opt_expr; wreduce; opt_clean; \
  equiv_make -blacklist unmatched ring_release_unit ring_counter_unit ring_equiv; hierarchy -top ring_equiv; \
  select -assert-none t:sg13g2_slgcp_1; \
  equiv_induct -seq 1 $assumes; equiv_status -assert"
status=$?
seconds=$(($(date +%s) - start))

summary=$(grep -E "Of those cells" equiv.log | sed "s/^ *//; s/\.$//")
echo "counter_proof: ring: ${summary:-no summary}, induction depth 1 ($seconds s)"
grep -E "Unproven|ERROR" equiv.log | sed 's/^ */  /' | head -8
[ $status -eq 124 ] && echo "counter_proof: ring: no answer within $limit s"
exit $status
