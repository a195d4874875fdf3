#!/usr/bin/env bash
# The path-class table on a good report, then on bad ones that it must refuse: an empty report,
# a path cut off before its slack, and a path without a single cell.
set -euo pipefail

script="$(cd "$(dirname "$0")/.." && pwd)/scripts/path_classes.py"
scratch=$(mktemp -d "${TMPDIR:-/tmp}/path_classes.XXXXXX")
trap 'rm -rf "$scratch"' EXIT

cat > "$scratch/good.rpt" <<'REPORT'
Startpoint: u_engine0.top_re_7[3]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_core)
Endpoint: u_engine0.pair_refl_re[31]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_core)
   Delay     Time   Description
   0.000    0.000 ^ u_engine0.top_re_7[3]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
   0.500    0.500 v u_engine0.top_re_7[3]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
   0.300    0.800 ^ _1_/Y (sg13g2_nand2_1)
   0.100    0.900 ^ u_engine0.pair_refl_re[31]$_DFF_P_/D (sg13g2_sdfrbpq_1)
           -0.055   slack (VIOLATED)
Startpoint: u_engine1.top_re_7[4]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_core)
Endpoint: u_engine1.pair_refl_re[30]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_core)
   0.000    0.000 ^ u_engine1.top_re_7[4]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
   0.500    0.500 v u_engine1.top_re_7[4]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
   0.100    0.600 ^ u_engine1.pair_refl_re[30]$_DFF_P_/D (sg13g2_sdfrbpq_1)
           -0.010   slack (VIOLATED)
REPORT
python3 "$script" "$scratch/good.rpt" --label good > "$scratch/good.txt"
grep -qE 'u_engine\*\.top_re_7 +u_engine\*\.pair_refl_re +2 +-0\.055 +2' "$scratch/good.txt" \
  || { cat "$scratch/good.txt"; echo "path_classes_bad_input: FAIL the good report was sorted wrongly"; exit 1; }

: > "$scratch/empty.rpt"
{ head -n 7 "$scratch/good.rpt" | grep -v slack; tail -n 6 "$scratch/good.rpt"; } > "$scratch/cut.rpt"
grep -v '(sg13g2_' "$scratch/good.rpt" > "$scratch/no_cells.rpt"
missed=0
for bad in empty cut no_cells; do
  if python3 "$script" "$scratch/$bad.rpt" --label "$bad" > "$scratch/$bad.txt" 2>&1; then
    echo "path_classes_bad_input: MISSED $bad"
    missed=$((missed + 1))
  fi
done
echo "path_classes_bad_input: $((3 - missed)) of 3 bad reports refused"
test "$missed" -eq 0
