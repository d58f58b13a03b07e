#!/bin/bash
# ============================================================================
# round_robin_equiv.sh
# Equivalence of the round robin against an earlier commit
# ============================================================================
# usage: round_robin_equiv.sh GOLD_COMMIT [GATE_FILE]
# Exits non-zero unless Yosys proves every output and flop equal at 4 and 5
# sources, the two sizes the top instantiates.
set -euo pipefail

root=$(git rev-parse --show-toplevel)
gold_commit=$1
gate_file=${2:-$root/rtl/cls_round_robin.sv}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

git -C "$root" show "$gold_commit:rtl/cls_round_robin.sv" \
  | sed 's/module cls_round_robin/module gold_rr/' > "$work/gold.sv"
sed 's/module cls_round_robin/module gate_rr/' "$gate_file" > "$work/gate.sv"

for sources in 4 5; do
  cat > "$work/equiv_$sources.ys" <<SCRIPT
read_slang $work/gold.sv $work/gate.sv --top gold_rr --top gate_rr -G SOURCES=$sources
proc
opt_clean
equiv_make gold_rr gate_rr equiv
hierarchy -top equiv
equiv_simple -seq 2
equiv_induct
equiv_status -assert
SCRIPT
  if yosys -q -l "$work/equiv_$sources.log" "$work/equiv_$sources.ys" > /dev/null 2>&1; then
    echo "sources $sources: $(grep -m1 -o 'Found [0-9]* \$equiv cells' "$work/equiv_$sources.log"), all proven"
  else
    echo "sources $sources: NOT PROVEN"
    grep -E 'Unproven|ERROR' "$work/equiv_$sources.log" | head -8
    exit 1
  fi
done
