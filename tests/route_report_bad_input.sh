#!/usr/bin/env bash
# The router report check on made-up reports: an empty report passes; a report with violations, a
# missing report, a line of no entry and an entry without its box must fail.
set -euo pipefail

check="$(cd "$(dirname "$0")/.." && pwd)/scripts/check_route_report.py"
scratch=$(mktemp -d "${TMPDIR:-/tmp}/route_report.XXXXXX")
trap 'rm -rf "$scratch"' EXIT

: > "$scratch/clean.rpt"
printf '%s\n' 'violation type: Cut Short' '	srcs: net:spare_tie_net' \
  '	bbox = (305.6650, 931.8850) - (305.8300, 932.0750) on Layer Via1' \
  'violation type: Short' '	srcs: net:a net:b' '	bbox = ( 10.0, 20.0 ) - ( 10.2, 20.4 ) on Layer Metal2' > "$scratch/violations.rpt"
printf '%s\n' 'violation type: Short' '	srcs: net:a net:b' '	box somewhere on Metal2' > "$scratch/unparsed.rpt"
printf '%s\n' 'violation type: Short' '	srcs: net:a net:b' > "$scratch/no_box.rpt"

if ! python3 "$check" "$scratch/clean.rpt"; then
  echo "route_report_bad_input: FAIL the check rejects an empty report"
  exit 1
fi
failed=0
expect_fail() {
  local name=$1 says=$2 output
  if output=$(python3 "$check" "$scratch/$name.rpt" 2>&1); then
    echo "$output"
    echo "route_report_bad_input: FAIL the check passes $name.rpt"
    failed=1
  elif ! grep -q "$says" <<< "$output"; then
    echo "$output"
    echo "route_report_bad_input: FAIL $name.rpt fails without saying '$says'"
    failed=1
  else
    echo "caught $name.rpt: $(tail -1 <<< "$output")"
  fi
}
expect_fail violations "FAIL 2 violations left"
expect_fail missing "No such file"
expect_fail unparsed "not part of a violation entry"
expect_fail no_box "has no box"
if [ $failed -ne 0 ]; then
  exit 1
fi
echo "route_report_bad_input: PASS"
