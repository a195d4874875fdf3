#!/usr/bin/env bash
# The measured savings must refuse a damaged power table, a budget without an estimate, and a
# measure that finds no cells.
set -euo pipefail

script="$(cd "$(dirname "$0")/.." && pwd)/scripts/power_measured.py"
work="$(mktemp -d)"
trap 'rm -rf "$work"' EXIT

header=$'instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w'
printf '%s\n' "$header" > "$work/table.tsv"
printf 'u_drive.buffer[0][1]$_DFF_PP0_\tsg13g2_sdfrbpq_1\t4.8e-06\t1e-07\t1e-12\t4.9e-06\n' >> "$work/table.tsv"
printf '%s\n' "$header" > "$work/after.tsv"
printf 'u_drive.g_buffer[0].word[1]$_DFF_PP0_\tsg13g2_sdfrbpq_1\t4.8e-07\t1e-08\t1e-12\t4.9e-07\n' >> "$work/after.tsv"
echo "Gates on drive staging words  192  6  1.28  0.38  0.03  1.25" > "$work/budget.rst"

expect_failure() {
  local name="$1" pattern="$2"
  shift 2
  if output=$(python3 "$script" --label test "$@" 2>&1); then
    echo "FAIL: $name was accepted"
    exit 1
  fi
  if ! grep -q "$pattern" <<<"$output"; then
    echo "FAIL: $name failed for another reason: $output"
    exit 1
  fi
  echo "ok: refused $name: $output"
}

expect_failure "a budget without every measure's estimate" "no estimate for Stage gates" \
  --before "$work/table.tsv" --after "$work/after.tsv" --budget "$work/budget.rst"

{ cat "$work/table.tsv"; printf 'u_drive.buffer[1][1]$_DFF_PP0_\tsg13g2_sdfrbpq_1\n'; } > "$work/short.tsv"
expect_failure "a truncated table line" "short.tsv:3: 2 fields" \
  --before "$work/short.tsv" --after "$work/after.tsv" --budget "$work/budget.rst"

sed '2s/4.9e-06/many/' "$work/table.tsv" > "$work/word.tsv"
expect_failure "a power that is not a number" "unreadable power" \
  --before "$work/word.tsv" --after "$work/after.tsv" --budget "$work/budget.rst"

# Every estimate present, but the tables hold only the drive words
python3 -c "
import importlib.util, sys
spec = importlib.util.spec_from_file_location('m', '$script'); m = importlib.util.module_from_spec(spec); spec.loader.exec_module(m)
open('$work/full.rst', 'w').write(''.join(f'{label}  1  1  1.00  0.10  0.00  1.00\n' for label, _, _ in m.MEASURES))
"
expect_failure "a measure with no cells" "no cells for Stage gates" \
  --before "$work/table.tsv" --after "$work/after.tsv" --budget "$work/full.rst"

echo "measured power input checks passed"
