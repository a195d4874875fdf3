#!/usr/bin/env bash
# The clock gate bench on copies of the RTL with one gate enable forced open
set -euo pipefail

if [ $# -eq 0 ]; then
    echo "usage: SIMULATE=... KIT_MODELS=... $0 RTL_FILE..." >&2
    exit 2
fi
: "${SIMULATE:?SIMULATE must hold the simulator command line, as make gate-edges-test sets it}"
: "${KIT_MODELS:?KIT_MODELS must list the kit cell and memory models}"

root=$(cd "$(dirname "$0")/.." && pwd)
bench=$root/tests/gate_edges_tb.sv
logs=$root/${SIM_OUT:-build/sim}/gate_edges_stuck_open
work=$(mktemp -d "${TMPDIR:-/tmp}/gate_edges.XXXXXX")
trap 'rm -rf "$work"' EXIT
mkdir -p "$logs"
rtl=("$@")
for file in "${rtl[@]}"; do
    [ -r "$root/$file" ] || { echo "missing RTL file $file" >&2; exit 2; }
done
passed=0
failures=0

# Copy the RTL and replace one gate's enable expression with a constant 1. The
# copy must change exactly one line, or the test stops.
make_copy() {
    local name=$1 file=$2 gate=$3 enable=$4
    mkdir -p "$work/$name"
    for source in "${rtl[@]}"; do cp "$root/$source" "$work/$name/"; done
    [ -n "$file" ] || return 0
    local target=$work/$name/$(basename "$file")
    local original="$gate (.clk, .enable ($enable)"
    local count
    count=$(grep -c -F "$original" "$target" || true)
    if [ "$count" != 1 ]; then
        echo "could not force $gate open in $file: its enable appears $count times" >&2
        exit 1
    fi
    local text
    text=$(< "$target")
    printf '%s\n' "${text/"$original"/"$gate (.clk, .enable (1'b1)"}" > "$target"
    [ "$(diff "$root/$file" "$target" | grep -c '^>')" = 1 ] || { echo "forcing $gate open changed more than one line" >&2; exit 1; }
}

simulate() {
    local name=$1
    local sources=()
    for source in "${rtl[@]}"; do sources+=("$work/$name/$(basename "$source")"); done
    mkdir -p "$logs/$name"
    # shellcheck disable=SC2086
    (cd "$logs/$name" && $SIMULATE $KIT_MODELS "${sources[@]}" "$bench" --top gate_edges_tb > bench.log 2>&1)
}

# A pass needs exit 0 and BENCH PASS as the last line. A fail needs a non-zero
# exit, BENCH FAIL, and failed gates that are exactly the forced ones.
expect() {
    local name=$1 outcome=$2 forced=$3
    local status=0
    simulate "$name" || status=$?
    local log=$logs/$name/bench.log
    local failed
    failed=$(grep '^gate [^:]*: .*FAILED' "$log" | sed 's/^gate \([^:]*\):.*/\1/' | sort | tr '\n' ' ' || true)
    if [ "$outcome" = PASS ]; then
        if [ $status -eq 0 ] && [ "$(tail -n 1 "$log")" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
            echo "ok    $name: $(grep -m 1 'gates judged' "$log"), BENCH PASS"
            passed=$((passed + 1))
            return
        fi
    elif [ $status -ne 0 ] && grep -q "^BENCH FAIL" "$log" && [ "$failed" = "$forced" ]; then
        echo "ok    $name: caught, exit status $status"
        grep -e '^gate .*FAILED' -e '^BENCH FAIL' -e 'clock gate ' "$log" | sed 's/^/      /'
        passed=$((passed + 1))
        return
    fi
    echo "FAIL  $name: expected $outcome, exit status $status, failed gates: ${failed:-none}"
    tail -n 20 "$log" | sed 's/^/      /'
    failures=$((failures + 1))
}

make_copy clean "" "" ""
expect clean PASS ""

make_copy engine_stage rtl/mode_engine.sv u_decay_5_gate "stage_open[5]"
expect engine_stage FAIL "dut.u_engine0.u_decay_5_gate dut.u_engine1.u_decay_5_gate "

make_copy coefficient_write rtl/sram_1p_256x64.sv u_wdata_gate "loader_grant & loader_write"
expect coefficient_write FAIL "dut.u_coef_a0.u_wdata_gate dut.u_coef_a1.u_wdata_gate dut.u_coef_b0.u_wdata_gate dut.u_coef_b1.u_wdata_gate "

# The test enable of the mechanical unit's resonance gates held high, which opens
# them in function although their own enables are intact
make_copy mechanical_test_enable "" "" ""
target=$work/mechanical_test_enable/mechanical_detuning.sv
awk '/\.enable    \(clearing \| state_im_write\[n\]\),/ { print; getline; sub(/\(scan_en\)/, "(1'"'"'b1)") } { print }' \
    "$root/rtl/mechanical_detuning.sv" > "$target"
[ "$(diff "$root/rtl/mechanical_detuning.sv" "$target" | grep -c '^>')" = 1 ] \
    || { echo "holding the resonance gates' test enable high changed other than one line" >&2; exit 1; }
forced=$(for n in $(seq 0 11); do echo "dut.u_mechanical.g_state[$n].u_im_gate"; done | sort | tr '\n' ' ')
expect mechanical_test_enable FAIL "$forced"

echo "gate edges: $passed passed, $failures failed"
[ $failures -eq 0 ]
