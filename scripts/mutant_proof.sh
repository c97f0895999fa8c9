#!/bin/sh
# ============================================================================
# mutant_proof.sh
# Property check of one surviving mutant at one level
# ============================================================================
# Arguments: check (ring, siso, sequencer), sby task, design file of the
# level, work folder, and "bad" for the check's bad input ("ungated" for the
# SISO miter with its stage lemmas taken without the valid bits).
# Exits with the property checker's status: 0 only if proved.
set -u
check=$1
task=$2
design=$3
work=$4
variant=${5:-mutant}

rm -rf "$work"
mkdir -p "$work"

# Units of the level
unit() {
  python3 -c "import json,os,sys; f=[p for p in json.load(open(sys.argv[1]))['files'] if os.path.basename(p)==sys.argv[2]]; print(f[0] if f else '')" "$design" "$1.sv"
}
copy() {
  for name in "$@"; do
    source=$(unit "$name")
    test -f "$source" || { echo "mutant_proof: $name.sv not found for $design"; exit 1; }
    cp "$source" "$work/$name.sv"
  done
}
# A sed edit that changes nothing stops the check
mutate() {
  source=$1
  target=$2
  shift 2
  sed "$@" "$work/$source.sv" > "$work/$target.sv"
  if cmp -s "$work/$source.sv" "$work/$target.sv"; then
    echo "mutant_proof: $target.sv unchanged"
    exit 1
  fi
}
quote="'"

case $check in
ring)
  copy reset_sync sync_2ff register_ring_core register_ring_node register_ring clock_gate
  cp tests/proof/ring_pair.sv tests/proof/ring_miter.sv tests/proof/ring.sby tests/proof/clock_gate_model.sv "$work/"
  mutate sync_2ff sync_2ff_mutant -e 's/^module sync_2ff ($/module sync_2ff_mutant (/' \
    -e "/^      meta   <= 1${quote}b0;\$/d" -e '/^      meta   <= d;$/d' \
    -e 's/^  logic stable;$/  logic stable;\n\n  always_ff @(posedge clk) begin\n    meta <= d;\n  end/'
  grep -q "^module sync_2ff_mutant" "$work/sync_2ff_mutant.sv" || { echo "mutant_proof: sync_2ff not renamed"; exit 1; }
  test "$(grep -c 'meta' "$work/sync_2ff_mutant.sv")" -eq 3 || { echo "mutant_proof: meta reset not removed"; exit 1; }
  mutate register_ring register_ring_mutant -e 's/^module register_ring ($/module register_ring_mutant (/' \
    -e 's/^  sync_2ff u_clear_ack_sync ($/  sync_2ff_mutant u_clear_ack_sync (/'
  test "$(grep -c '_mutant' "$work/register_ring_mutant.sv")" -eq 2 || { echo "mutant_proof: register_ring not mutated"; exit 1; }
  ;;
siso)
  copy sundress_pkg clock_gate hamming_siso parity_siso component_siso
  cp tests/proof/siso_miter.sv tests/proof/siso.sby tests/proof/clock_gate_cell.sv tests/proof/siso_stages.py \
    fast/proof/siso_gates.py "$work/"
  if [ "$variant" = bad ]; then
    enable="s/assign path_enable = in_valid | (|valid\[STAGES-1:1\]);/assign path_enable = in_valid;/"
  else
    enable="s/assign path_enable = in_valid | (|valid\[STAGES-1:1\]);/assign path_enable = 1${quote}b1 | (|valid[STAGES-1:1]);/"
  fi
  mutate hamming_siso hamming_siso_mutant -e 's/^module hamming_siso #($/module hamming_siso_mutant #(/' -e "$enable"
  mutate component_siso component_siso_mutant -e 's/^module component_siso #($/module component_siso_mutant #(/' \
    -e 's/^  hamming_siso #($/  hamming_siso_mutant #(/'
  ;;
sequencer)
  copy sundress_pkg sequencer input_buffer
  cp tests/proof/sequencer_miter.sv tests/proof/sequencer.sby tests/proof/sram_model.sv "$work/"
  if [ "$variant" = bad ]; then
    start="s/end else if (pair_start \&\& (idle || pair_end)) begin/end else if (1${quote}b1 \&\& (idle || pair_end)) begin/"
  else
    start="s/end else if (pair_start \&\& (idle || pair_end)) begin/end else if (pair_start \&\& 1${quote}b1) begin/"
  fi
  mutate sequencer sequencer_mutant -e 's/^module sequencer$/module sequencer_mutant/' -e "$start"
  test "$(diff "$work/sequencer.sv" "$work/sequencer_mutant.sv" | grep -c '^>')" -eq 2 || { echo "mutant_proof: sequencer not mutated"; exit 1; }
  ;;
*)
  echo "mutant_proof: no check named $check"
  exit 1
  ;;
esac

cd "$work"
start_time=$(date +%s)

# The SISO miter is flattened, its clock gates become register enables, and
# the mutant's Hamming stages are split on the design's valid bits
if [ "$check" = siso ]; then
  case $task in
  final) defines="-D LEVEL_FINAL" ;;
  fast)  defines="-D LEVEL_FINAL -D LEVEL_FAST" ;;
  lowpower) defines="-D LEVEL_FINAL -D LEVEL_LOWPOWER" ;;
  *)     defines="" ;;
  esac
  [ "$variant" = ungated ] && defines="$defines -D NO_VALID_CONDITION"
  yosys -ql units.log -p "read_slang $defines sundress_pkg.sv clock_gate.sv clock_gate_cell.sv hamming_siso.sv \
      parity_siso.sv component_siso.sv hamming_siso_mutant.sv component_siso_mutant.sv siso_miter.sv --top siso_miter; \
    hierarchy -top siso_miter; proc; flatten; \
    select -assert-count 2 t:\$check a:src=component_siso* %i; chformal -remove t:\$check a:src=component_siso* %i; \
    opt_clean; memory_collect; memory_map; opt_expr; opt_clean; write_json flat.json" \
    || { echo "mutant_proof: miter not read (units.log)"; exit 1; }
  python3 siso_gates.py units.json flat.json || exit 1
  python3 siso_stages.py units.json stages.json siso_miter || exit 1
fi

sby -f "$check.sby" "$task" > sby.log 2>&1
status=$?
grep -E "summary: (engine_0|failed assertion)|DONE" sby.log | sed 's/^SBY [0-9:]* \[[a-z_]*\] //'
echo "time: $(( $(date +%s) - start_time )) s"
exit $status
