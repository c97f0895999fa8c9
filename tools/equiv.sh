#!/bin/sh
# ============================================================================
# equiv.sh
# Placed netlist proved equal to the RTL
# ============================================================================
# EQUIV_NETLIST, EQUIV_STAGES and EQUIV_DESIGN name another netlist, its
# synthesis stages and the design file whose RTL is the reference, such as
# the speed grade's synthesized netlist against release 1.1's RTL.
# EQUIV_MODE names the checker's mode for free registers: replace (the
# default) or settled, where registers may be copied and agree after a few
# ticks.
set -e
top=sundress_tpd
flow_dir=${FLOW_DIR:-build/flow}
netlist=$(realpath ${EQUIV_NETLIST:-$flow_dir/3_place.v})
stages=$(realpath ${EQUIV_STAGES:-$flow_dir/synth/stages})
rtl_files=$(python3 -c "import json; print(' '.join(json.load(open('${EQUIV_DESIGN:-${DESIGN_FILE:-design.json}}'))['files']))")
lib_ref=$PDK_ROOT/ihp-sg13g2/libs.ref
cell_lib=$lib_ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram_lib=$lib_ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
# Other SRAM masters that SRAM_MASTERS names
extra_libs=
job_libs="'$cell_lib', '$sram_lib'"
for master in ${SRAM_MASTERS:-}; do
  [ "$master" = RM_IHPSG13_2P_512x32_c2_bm_bist ] && continue
  lib=$lib_ref/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
  extra_libs="$extra_libs --lib $lib"
  job_libs="$job_libs, '$lib'"
done

# The checker refuses paths through links and inputs in its own folder.
mkdir -p "$1/in"
work=$(realpath "$1")
rm -rf "$work/in/stages"
cp -r "$stages" "$work/in/stages"

# ----------------------------------------------------------------------------
# Reference and candidate
# ----------------------------------------------------------------------------
# scan_out leaves both sides, because the chains drive it only in the layout.
gatesyn ref --top $top --lib "$cell_lib" --lib "$sram_lib" $extra_libs --remove-port scan_out \
  -o "$work/in/ref.v" --findings "$work/in/ref.findings" $rtl_files

python3 - "$netlist" "$work/in/net.v" <<'EDIT'
import re
import sys
text = open(sys.argv[1]).read()
head, body = text.split(");", 1)
head = re.sub(r",\s*scan_out\b", "", head)
body = body.replace("output [8:0] scan_out;", "wire [8:0] scan_out;", 1)
open(sys.argv[2], "w").write(head + ");" + body)
EDIT

# ----------------------------------------------------------------------------
# Job
# ----------------------------------------------------------------------------
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$job_libs]
mode: ${EQUIV_MODE:-replace}
golden_x: free
coarse_cells: true
clock: ['clk', 'ring_clk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: 4
budget_wall_s: 1800
report_json: report.json
log_file: eqcheck.log
JOB

cd "$work"
eqcheck --config job.yaml
