#!/usr/bin/env bash
# The mechanics run of the top-level bench on copies of the mechanical unit whose line-sync cut-off
# is a cycle off, which it must fail
set -euo pipefail

if [ $# -ne 1 ]; then
    echo "usage: SIMULATE=... KIT_MODELS=... $0 DESIGN_JSON" >&2
    exit 2
fi
: "${SIMULATE:?SIMULATE must hold the simulator command line, as make line-sync-test sets it}"
: "${KIT_MODELS:?KIT_MODELS must list the kit cell and memory models}"

design=$(realpath "$1")
logs=$(realpath -m "${SIM_OUT:-build/sim}")/line_sync_bad_input
work=$(mktemp -d "${TMPDIR:-/tmp}/line_sync.XXXXXX")
trap 'rm -rf "$work"' EXIT
mkdir -p "$logs"

# Sources, bench top and the mechanics run's plusargs from the design description
python3 - "$design" "$work" <<'EOF'
import json
import sys
from pathlib import Path

design, work = json.load(open(sys.argv[1])), Path(sys.argv[2])
files = design["files"] + design["bench"]["files"]
units = [name for name in files if Path(name).name == "mechanical_detuning.sv"]
runs = [run for run in design["bench"]["plusargs"] if run.split()[0] == "+test=mechanics"]
if len(units) != 1 or len(runs) != 1:
    sys.exit(f"{sys.argv[1]}: {len(units)} mechanical units and {len(runs)} mechanics runs, expected one of each")
(work / "files.txt").write_text("\n".join(files) + "\n")
(work / "unit.txt").write_text(units[0] + "\n")
(work / "run.txt").write_text(runs[0] + "\n")
(work / "top.txt").write_text(design["bench"]["top"] + "\n")
EOF
unit=$(cat "$work/unit.txt")
run=$(cat "$work/run.txt")
top=$(cat "$work/top.txt")
passed=0
failures=0

# make_copy NAME OLD NEW [OLD NEW ...]: the unit with each OLD text, which must occur exactly
# once, replaced by NEW
make_copy() {
    local name=$1
    shift
    mkdir -p "$work/$name"
    python3 - "$unit" "$work/$name/mechanical_detuning.sv" "$@" <<'EOF'
import sys
from pathlib import Path

source, target, edits = Path(sys.argv[1]), Path(sys.argv[2]), sys.argv[3:]
text = source.read_text()
for old, new in zip(edits[0::2], edits[1::2]):
    if text.count(old) != 1:
        sys.exit(f"{source}: {old!r} occurs {text.count(old)} times")
    text = text.replace(old, new)
target.write_text(text)
EOF
    diff "$unit" "$work/$name/mechanical_detuning.sv" | grep '^[<>]' | sed 's/^/      /' || true
    sed "s|^$unit\$|$work/$name/mechanical_detuning.sv|" "$work/files.txt" > "$work/$name/files.f"
}

# A pass needs exit 0 and BENCH PASS as the last line, a fail a non-zero exit or BENCH FAIL, and
# an output mismatch
expect() {
    local name=$1 outcome=$2
    local status=0
    local log=$logs/$name.log
    # shellcheck disable=SC2086
    $SIMULATE $KIT_MODELS -f "$work/$name/files.f" --top "$top" $run > "$log" 2>&1 || status=$?
    if [ "$outcome" = PASS ]; then
        if [ $status -eq 0 ] && [ "$(tail -n 1 "$log")" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
            echo "ok    $name: BENCH PASS"
            passed=$((passed + 1))
            return
        fi
    elif { [ $status -ne 0 ] || grep -q "BENCH FAIL" "$log"; } && grep -q "^ERROR at .*cavity [0-5] iq" "$log"; then
        echo "ok    $name: caught, exit status $status"
        grep -m 1 "^ERROR at .*cavity [0-5] iq" "$log" | sed 's/^/      /'
        passed=$((passed + 1))
        return
    fi
    echo "FAIL  $name: expected $outcome, exit status $status"
    tail -n 20 "$log" | sed 's/^/      /'
    failures=$((failures + 1))
}

make_copy clean
expect clean PASS

# One more delay stage: an edge first sampled at I0 - 4 reaches the run after
make_copy latency_long \
    "logic [2:0] line_delay;" "logic [3:0] line_delay;" \
    "line_delay <= 3'd0;" "line_delay <= 4'd0;" \
    "line_delay <= {line_delay[1:0], line_level};" "line_delay <= {line_delay[2:0], line_level};" \
    "assign line_rise = line_delay[1] & ~line_delay[2];" "assign line_rise = line_delay[2] & ~line_delay[3];"
expect latency_long FAIL

# One delay stage less: an edge first sampled at I0 - 3 is taken at that run
make_copy latency_short \
    "assign line_rise = line_delay[1] & ~line_delay[2];" "assign line_rise = line_delay[0] & ~line_delay[1];"
expect latency_short FAIL

# The run's clear wins over a rise in cycle I0, so an edge first sampled at I0 - 3 is lost
make_copy rise_at_issue_lost \
    "line_pending <= run & (line_rise | (line_pending & ~issue_start));" \
    "line_pending <= run & ~issue_start & (line_rise | line_pending);"
expect rise_at_issue_lost FAIL

echo "line sync: $passed passed, $failures failed"
[ $failures -eq 0 ]
