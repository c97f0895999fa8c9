#!/usr/bin/env bash
# ============================================================================
# sim.sh
# Four-state simulation of the RTL or a netlist
# ============================================================================
set -u

pdk_ref=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
sram_dir=$pdk_ref/sg13g2_sram/verilog
cell_dir=$pdk_ref/sg13g2_stdcell/verilog

seed=1
limit=120
while [ $# -gt 0 ]; do
    case $1 in
        --seed)    seed=$2; shift 2 ;;
        --timeout) limit=$2; shift 2 ;;
        *)         break ;;
    esac
done
if [ $# -lt 3 ]; then
    echo "usage: sim.sh [--seed N] [--timeout S] TOP LOG FILE... [+PLUSARG...]" >&2
    exit 2
fi
top=$1
log=$2
shift 2

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
# The RTL needs the cell models too, for its clock gate cell. Cells run
# without their specify blocks, so that a netlist starts from X with zero
# delays.
sources=(+define+FUNCTIONAL
         -v "$sram_dir/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
         -v "$sram_dir/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
         -v "$cell_dir/sg13g2_udp.v"
         -v "$cell_dir/sg13g2_stdcell.v")
# Other SRAM masters that SRAM_MASTERS names, with the single-port core model
for master in ${SRAM_MASTERS:-}; do
    case $master in
        RM_IHPSG13_2P_512x32_c2_bm_bist) ;;
        RM_IHPSG13_1P_*) sources+=(-v "$sram_dir/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
                                   -v "$sram_dir/$master.v") ;;
        *) sources+=(-v "$sram_dir/$master.v") ;;
    esac
done
options=(--threads 4 --build-threads 4 --timescale 1ns/1ps -nospecify)

mkdir -p "$(dirname "$log")"
timeout "$limit" poppy sim "${options[@]}" --seed "$seed" --top "$top" \
    "${sources[@]}" "$@" > "$log" 2>&1
