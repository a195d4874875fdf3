#!/usr/bin/env bash
# The density map on a small placed design written here, then on damaged copies that it must refuse.
set -euo pipefail

map="$(cd "$(dirname "$0")/.." && pwd)/scripts/density_map.py"
scratch=$(mktemp -d "${TMPDIR:-/tmp}/density_map.XXXXXX")
trap 'rm -rf "$scratch"' EXIT
macro=RM_IHPSG13_1P_256x32_c2_bm_bist

cat > "$scratch/good.def" <<DEF
VERSION 5.8 ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 1400000 ) ;
COMPONENTS 4 ;
- u_coef_a.u_macro $macro + FIXED ( 500000 1200000 ) N ;
- cell0 sg13g2_inv_1 + PLACED ( 100000 100000 ) N ;
- cell1 sg13g2_nand2_1 + PLACED ( 120000 100000 ) N ;
- cell2 sg13g2_dfrbpq_1 + PLACED ( 300000 600000 ) FS ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 0 ;
END NETS
SPECIALNETS 0 ;
END SPECIALNETS
END DESIGN
DEF

run() {
  python3 "$map" --def "$1" --macro-masters $macro --png "$scratch/map.png" --label test > "$scratch/log" 2>&1
}

if ! run "$scratch/good.def" || ! grep -q "whole core" "$scratch/log" || [ ! -s "$scratch/map.png" ]; then
  cat "$scratch/log"
  echo "density_map_bad_input: FAIL the map refuses a good placement"
  exit 1
fi

missed=0
caught=0
expect_failure() {
  local name=$1 edit=$2 pattern=$3
  sed "$edit" "$scratch/good.def" > "$scratch/$name.def"
  if run "$scratch/$name.def"; then
    echo "density_map_bad_input: MISSED $name"
    missed=$((missed + 1))
  elif grep -qE "$pattern" "$scratch/log"; then
    caught=$((caught + 1))
  else
    echo "density_map_bad_input: MISSED $name (failed without naming the fault)"
    cat "$scratch/log"
    missed=$((missed + 1))
  fi
}

expect_failure unplaced 's/- cell1 sg13g2_nand2_1 + PLACED ( 120000 100000 ) N ;/- cell1 sg13g2_nand2_1 ;/' "cell1 is not placed"
expect_failure unknown_cell 's/sg13g2_inv_1/sg13g2_inv_99/' "has no LEF view"
expect_failure no_macro '/u_coef_a.u_macro/d' "no macros or no placed cells"
expect_failure no_engine 's/u_coef_a.u_macro/u_other.u_macro/' "no engine macro"
expect_failure no_components '/^COMPONENTS/,/^END COMPONENTS/d' "has no COMPONENTS section"
expect_failure garbled 's/+ PLACED ( 300000 600000 ) FS/+ PLACED ( 300000 ) FS/' "cannot parse component|cell2 is not placed"
if python3 "$map" --def "$scratch/missing.def" --macro-masters $macro --png "$scratch/map.png" --label test > "$scratch/log" 2>&1; then
  echo "density_map_bad_input: MISSED missing_def"; missed=$((missed + 1))
else
  caught=$((caught + 1))
fi

echo "density_map_bad_input: $caught of $((caught + missed)) bad inputs refused"
[ "$missed" -eq 0 ] || { echo "density_map_bad_input: FAIL"; exit 1; }
echo "density_map_bad_input: PASS"
