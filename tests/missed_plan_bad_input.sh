#!/usr/bin/env bash
# The metal planner's search by function on an intact netlist, then on damaged copies that it must
# reject: a clock gate enable swapped between cavities, and the holding register's gate enable
# moved to another net
set -euo pipefail

if [ $# -ne 3 ] || [ ! -f "$1" ] || [ ! -f "$2" ] || [ ! -f "$3" ]; then
  echo "usage: $0 NETLIST DEF LIBERTY" >&2
  exit 2
fi
netlist=$1
layout=$2
liberty=$3
planner="$(cd "$(dirname "$0")/.." && pwd)/eco/missed_flags_plan.py"
scratch=$(mktemp -d "${TMPDIR:-/tmp}/missed_plan.XXXXXX")
trap 'rm -rf "$scratch"' EXIT

plan() {
  python3 "$planner" --netlist "$1" --def "$layout" --liberty "$liberty" --roles "$scratch/roles.tsv"
}

if ! plan "$netlist" > "$scratch/intact.log" 2>&1; then
  sed 's/^/  /' "$scratch/intact.log"
  echo "missed_plan_bad_input: FAIL the planner rejects the intact netlist $netlist"
  exit 1
fi
tail -1 "$scratch/intact.log"

missed=0
caught=0
expect_failure() {
  local name=$1 pattern=$2 status=0
  plan "$scratch/damaged.v" > "$scratch/$name.log" 2>&1 || status=$?
  if [ "$status" -eq 1 ] && grep -qE "$pattern" "$scratch/$name.log"; then
    echo "caught $name: $(grep -E "$pattern" "$scratch/$name.log" | head -1)"
    caught=$((caught + 1))
  else
    echo "MISSED $name (exit $status)"
    sed 's/^/  /' "$scratch/$name.log"
    missed=$((missed + 1))
  fi
}

# swap_gate_nets INSTANCE_A INSTANCE_B: the GATE pins of two clock gates trade nets
swap_gate_nets() {
  python3 - "$netlist" "$scratch/damaged.v" "$1" "$2" <<'PYTHON'
import re
import sys

source, target, first, second = sys.argv[1:]
text = open(source).read()
nets = []
for name in (first, second):
    match = re.search(r"\\" + re.escape(name) + r"\s+\((.*?)\);", text, re.S)
    gate = re.search(r"\.GATE\(([^()]*)\)", match.group(1)) if match else None
    if gate is None:
        sys.exit(f"no GATE pin on {name}")
    nets.append((match, gate))
for (match, gate), (_, other) in zip(nets, reversed(nets)):
    body = match.group(1)
    text = text.replace(body, body.replace(gate.group(0), f".GATE({other.group(1)})"), 1)
open(target, "w").write(text)
PYTHON
}

swap_gate_nets "u_drive.g_buffer[2].u_gate.u_cell" "u_drive.g_buffer[3].u_gate.u_cell"
expect_failure cavity_enables_swapped "the gate enable of cavity [23] is not"

swap_gate_nets "u_loader.u_hold_gate.u_cell" "u_loader.u_command_gate.u_cell"
expect_failure holding_gate_moved "the holding register's gate enable does not match"

if [ "$missed" -ne 0 ]; then
  echo "missed_plan_bad_input: FAIL $missed damaged copies passed or failed otherwise, $caught caught"
  exit 1
fi
echo "missed_plan_bad_input: PASS intact netlist passed, $caught damaged copies caught"
