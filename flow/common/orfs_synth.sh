#!/bin/bash
# ============================================================================
# orfs_synth.sh
# Yosys synthesis of one level through ORFS
# ============================================================================
# usage: orfs_synth.sh CONFIG WORK_DIR NETLIST [VARIABLE=VALUE ...]
set -euo pipefail

config=$(realpath "$1")
work=$(realpath -m "$2")
netlist=$(realpath -m "$3")
shift 3
overrides=("$@")
mkdir -p "$work"

# The platform overwrites DONT_USE_CELLS, so the list is given on the command
# line. DFFHQx4 has no scan twin and must never be mapped.
dont_use="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*"

orfs() {
  make --no-print-directory -C "$FLOW_HOME" -f "$FLOW_HOME/Makefile" \
    DESIGN_CONFIG="$config" WORK_HOME="$work" FLOW_VARIANT=base \
    NUM_CORES="${NUM_CORES:-8}" DONT_USE_CELLS="$dont_use" "${overrides[@]}" "$@"
}

orfs clean_synth
results=$(orfs print-RESULTS_DIR | sed -n 's/^RESULTS_DIR: //p')
orfs "$results/1_2_yosys.v"

cp "$results/1_2_yosys.v" "$netlist"
cp "$(orfs print-REPORTS_DIR | sed -n 's/^REPORTS_DIR: //p')/synth_stat.txt" "${netlist%.v}.stat"
