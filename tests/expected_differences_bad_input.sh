#!/usr/bin/env bash
# The check of expected netlist differences on a good report, then on damaged copies that it must
# reject. The reports are written here in the equivalence checker's layout.
set -euo pipefail

check="$(cd "$(dirname "$0")/.." && pwd)/tools/eqcheck_expected.py"
scratch=$(mktemp -d "${TMPDIR:-/tmp}/expected_differences.XXXXXX")
trap 'rm -rf "$scratch"' EXIT
point='u_loader.acknowledge_rdata[0]$_DFF_P_:data'

# report NAME PYTHON_EDIT: a report of 100 points with the one expected difference, edited
report() {
  python3 - "$scratch/$1.json" "$point" "$2" <<'PYTHON'
import json
import sys

path, point, edit = sys.argv[1:]
report = {
    "designs": [{"compare_points": {}}, {"compare_points": {"common": 100, "one_sided": 0, "open": 0, "broken": 0}}],
    "comparison": {"compare_points_comparable": 100, "compare_points_compared": 100, "differences_truncated": False,
                   "differences": [{"golden": point, "candidate": point}]},
    "diagnosis": {"undecided": 0},
}
exec(edit)
json.dump(report, open(path, "w"))
PYTHON
}

report good "pass"
if ! python3 "$check" "$scratch/good.json" --differs "$point"; then
  echo "expected_differences_bad_input: FAIL the check rejects a good report"
  exit 1
fi

missed=0
caught=0
expect_failure() {
  local name=$1 pattern=$2 status=0
  python3 "$check" "$scratch/$name.json" --differs "$point" > "$scratch/$name.log" 2>&1 || status=$?
  if [ "$status" -ne 0 ] && grep -qE "$pattern" "$scratch/$name.log"; then
    echo "caught $name: $(grep -E "$pattern" "$scratch/$name.log" | head -1)"
    caught=$((caught + 1))
  else
    echo "MISSED $name (exit $status)"
    sed 's/^/  /' "$scratch/$name.log"
    missed=$((missed + 1))
  fi
}

report extra_difference "report['comparison']['differences'].append({'golden': 'u_engine0.x:data'})"
expect_failure extra_difference "points that differ"
report no_difference "report['comparison']['differences'] = []"
expect_failure no_difference "points that differ: none"
report points_left "report['comparison']['compare_points_compared'] = 99"
expect_failure points_left "99 of 100 comparable points compared"
report undecided "report['diagnosis']['undecided'] = 2"
expect_failure undecided "2 points undecided"
report truncated "report['comparison']['differences_truncated'] = True"
expect_failure truncated "cut short"
report one_sided "report['designs'][1]['compare_points']['one_sided'] = 3"
expect_failure one_sided "one-sided 3"
report no_comparison "del report['comparison']"
expect_failure no_comparison "unreadable report"
printf '{"comparison": ' > "$scratch/cut.json"
expect_failure cut "unreadable report"

if [ "$missed" -ne 0 ]; then
  echo "expected_differences_bad_input: FAIL $missed damaged reports passed or failed otherwise, $caught caught"
  exit 1
fi
echo "expected_differences_bad_input: PASS good report passed, $caught damaged reports caught"
