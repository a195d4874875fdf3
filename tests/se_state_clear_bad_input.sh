#!/usr/bin/env bash
# The derivative's state clearing bench on copies of its RTL whose engine leaves states unwritten
set -euo pipefail

if [ $# -ne 1 ]; then
    echo "usage: SIMULATE=... KIT_MODELS=... $0 DERIVATIVE_RTL_DIR" >&2
    exit 2
fi
: "${SIMULATE:?SIMULATE must hold the simulator command line, as make se-state-clear-test sets it}"
: "${KIT_MODELS:?KIT_MODELS must list the kit cell and memory models}"

root=$(cd "$(dirname "$0")/.." && pwd)
bench=$root/tests/se_state_clear_tb.sv
rtl=$(cd "$1" && pwd)
[ -r "$rtl/mode_engine.sv" ] || { echo "no mode_engine.sv in $rtl" >&2; exit 2; }
logs=$(realpath -m "${SIM_OUT:-build/sim}")/se_state_clear_bad_input
work=$(mktemp -d "${TMPDIR:-/tmp}/se_state_clear.XXXXXX")
trap 'rm -rf "$work"' EXIT
mkdir -p "$logs"
passed=0
failures=0

# Copy the RTL and edit one line of a module, the engine unless named. The edit
# must change exactly that line, or the test stops.
make_copy() {
    local name=$1 pattern=$2 edit=$3 module=${4:-mode_engine.sv}
    mkdir -p "$work/$name"
    cp "$rtl"/*.sv "$work/$name/"
    [ -n "$pattern" ] || return 0
    local target=$work/$name/$module
    local count
    count=$(grep -c -E "$pattern" "$target" || true)
    if [ "$count" != 1 ]; then
        echo "$name: the line to edit appears $count times in $module" >&2
        exit 1
    fi
    sed -i -E "/$pattern/ $edit" "$target"
    if [ "$(diff "$rtl/$module" "$target" | grep -c '^>' || true)" != 1 ]; then
        echo "$name: the edit did not change exactly one line of $module" >&2
        exit 1
    fi
    diff "$rtl/$module" "$target" | grep '^[<>]' | sed 's/^/      /' || true
}

# A pass needs exit 0 and BENCH PASS as the last line, a fail a non-zero exit,
# BENCH FAIL, and a state word that reads other than zero. When slot is given,
# every such word must belong to it.
expect() {
    local name=$1 outcome=$2 slot=${3:-}
    local status=0
    mkdir -p "$logs/$name"
    # shellcheck disable=SC2086
    (cd "$logs/$name" && $SIMULATE $KIT_MODELS "$work/$name"/*.sv "$bench" --top se_state_clear_tb > bench.log 2>&1) || status=$?
    local log=$logs/$name/bench.log
    local words
    words=$(grep -o 'engine [01] slot [0-9]* [IQ] reads' "$log" | sed 's/ [IQ] reads$//' | sort -u | tr '\n' ',' || true)
    if [ "$outcome" = PASS ]; then
        if [ $status -eq 0 ] && [ "$(tail -n 1 "$log")" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
            echo "ok    $name: BENCH PASS"
            passed=$((passed + 1))
            return
        fi
    elif [ $status -ne 0 ] && grep -q "^BENCH FAIL" "$log" && [ -n "$words" ] \
        && { [ -z "$slot" ] || [ "$words" = "$slot," ]; }; then
        echo "ok    $name: caught, exit status $status, non-zero words in ${words%,}"
        grep -m 3 '^ERROR' "$log" | sed 's/^/      /'
        passed=$((passed + 1))
        return
    fi
    echo "FAIL  $name: expected $outcome, exit status $status, non-zero words in ${words:-none}"
    tail -n 20 "$log" | sed 's/^/      /'
    failures=$((failures + 1))
}

make_copy clean "" ""
expect clean PASS

# Only write-back writes the state macros
make_copy no_zero_writes '^ *assign state_write *= write_back \| walk;' 's/write_back \| walk;/write_back;/'
expect no_zero_writes FAIL

# The pass stops after slot 22, so slot 23 (engine 1, slot 11 in the window) keeps its state
make_copy one_slot_short "^ *if \\(run_start \\|\\| \\(walk && walk_slot == 5'\\(LAST_SLOT\\)\\)\\) begin" "s/5'\\(LAST_SLOT\\)/5'(LAST_SLOT - 1)/"
expect one_slot_short FAIL "engine 1 slot 11"

# Slots from 128 read zero, or reach another slot than m - 128
make_copy high_slots_zero '^ *read_data = state_rdata\[32 \* command_address\[8\] \+: 32\];' \
    's/= state_rdata/= command_address[7] ? 32'"'"'d0 : state_rdata/' coefficient_loader.sv
expect high_slots_zero FAIL
make_copy high_slots_shifted '^ *assign state_slot = \{command_address\[6:1\], engine, command_address\[0\]\};' \
    's/command_address\[6:1\], engine/command_address[6:2], command_address[1] ^ command_address[7], engine/' coefficient_loader.sv
expect high_slots_shifted FAIL

echo "state clearing: $passed passed, $failures failed"
[ $failures -eq 0 ]
