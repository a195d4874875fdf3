#!/usr/bin/env bash
# The power budget must refuse a damaged power table or activity file, and a table too small to fit.
set -euo pipefail

script="$(cd "$(dirname "$0")/.." && pwd)/scripts/power_budget.py"
work="$(mktemp -d)"
trap 'rm -rf "$work"' EXIT

header=$'instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w'
{
  echo "$header"
  printf 'u_engine0.token_valid[1]$_DFF_PP0_\tsg13g2_sdfrbpq_1\t4.8e-06\t1e-07\t1e-12\t4.9e-06\n'
} > "$work/good.tsv"
cat > "$work/good.tcl" <<'ACTIVITY'
set "::so::activity(u_engine0.token_valid\[1\]\$_DFF_PP0_.CLK)" {2.6e+08 0.5}
set "::so::activity(u_engine0.token_valid\[1\]\$_DFF_PP0_.Q)" {1e+07 0.46}
set "::so::activity(u_engine0.token_valid\[1\]\$_DFF_PP0_.D)" {1e+07 0.46}
foreach {objects setter} [list] {
}
ACTIVITY

expect_failure() {
  local name="$1" pattern="$2"
  shift 2
  if output=$(python3 "$script" --netlist /dev/null "$@" 2>&1); then
    echo "FAIL: $name was accepted"
    exit 1
  fi
  if ! grep -q "$pattern" <<<"$output"; then
    echo "FAIL: $name failed for another reason: $output"
    exit 1
  fi
  echo "ok: refused $name: $output"
}

# Wrong header
sed '1s/total_w/total/' "$work/good.tsv" > "$work/header.tsv"
expect_failure "a table with another header" "unexpected header" --table "$work/header.tsv" --activity "$work/good.tcl"

# Truncated line
{ cat "$work/good.tsv"; printf 'u_engine0.token_valid[2]$_DFF_PP0_\tsg13g2_sdfrbpq_1\t4.8e-06\n'; } > "$work/short.tsv"
expect_failure "a truncated table line" "short.tsv:3: 3 fields" --table "$work/short.tsv" --activity "$work/good.tcl"

# Power that is not a number
sed '2s/4.8e-06/four/' "$work/good.tsv" > "$work/word.tsv"
expect_failure "a power that is not a number" "unreadable power" --table "$work/word.tsv" --activity "$work/good.tcl"

# Garbled activity line
sed '2s/{1e+07 0.46}/{1e+07}/' "$work/good.tcl" > "$work/garbled.tcl"
expect_failure "a garbled activity line" "garbled.tcl:2: unreadable line" --table "$work/good.tsv" --activity "$work/garbled.tcl"

# A table too small for the fit of flop power
expect_failure "a table of one flop" "only 1 flops" --table "$work/good.tsv" --activity "$work/good.tcl"

echo "power budget input checks passed"
