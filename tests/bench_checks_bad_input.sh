#!/usr/bin/env bash
# The bench's relock, STATUS, set-switch and run-bit checks on mutated copies of the RTL and a damaged case
set -euo pipefail

if [ $# -ne 1 ]; then
    echo "usage: SIMULATE=... KIT_MODELS=... $0 TREE" >&2
    exit 2
fi
: "${SIMULATE:?SIMULATE must hold the simulator command line, as make bench-checks-test sets it}"
: "${KIT_MODELS:?KIT_MODELS must list the kit cell and memory models}"

tree=$(cd "$1" && pwd)
walk_bench=$(dirname "$(realpath "$0")")/run_dips_walk.sv
[ -r "$tree/design.json" ] || { echo "no design.json in $tree" >&2; exit 2; }
logs=$(realpath -m "${SIM_OUT:-build/sim}")/bench_checks_bad_input
work=$(mktemp -d "${TMPDIR:-/tmp}/bench_checks.XXXXXX")
trap 'rm -rf "$work"' EXIT
mkdir -p "$logs"
passed=0
failures=0
misses=0

# A copy of the tree with its RTL and bench listed by absolute path
make_copy() {
    local name=$1
    mkdir -p "$work/$name"
    cp -r "$tree/rtl" "$tree/tb" "$work/$name/"
    mkdir -p "$work/$name/tests"
    cp -r "$tree/tests/cases" "$work/$name/tests/"
    python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join(d["files"] + d["bench"]["files"]))' \
        "$tree/design.json" | sed -E "s#^(.*/)?(rtl|tb)/#$work/$name/\2/#" > "$work/$name/files.f"
}

# Replace the lines of a file that match, once unless a count is given
edit_line() {
    local name=$1 file=$2 pattern=$3 edit=$4 lines=${5:-1}
    local target=$work/$name/$file
    local count
    count=$(grep -c -E "$pattern" "$target" || true)
    if [ "$count" != "$lines" ]; then
        echo "$name: the line to edit appears $count times in $file, not $lines" >&2
        exit 1
    fi
    cp "$target" "$work/$name.orig"
    sed -i -E "/$pattern/ $edit" "$target"
    diff "$work/$name.orig" "$target" | grep '^[<>]' | sed 's/^/      /' || true
}

# A pass needs BENCH PASS as the last line; a fail needs BENCH FAIL and the
# check's own message
expect() {
    local name=$1 run=$2 outcome=$3 message=${4:-}
    local log=$logs/$name.log
    # shellcheck disable=SC2086
    (cd "$work/$name" && $SIMULATE $KIT_MODELS -f files.f --top passband_emulator_tb $run > "$log" 2>&1) || true
    if [ "$outcome" = PASS ]; then
        if [ "$(tail -n 1 "$log")" = "BENCH PASS" ] && ! grep -q "ERROR" "$log"; then
            echo "ok    $name $run: BENCH PASS"
            passed=$((passed + 1))
            return
        fi
    elif grep -q "^BENCH FAIL" "$log" && grep -q "^ERROR.*$message" "$log"; then
        echo "ok    $name $run: caught"
        grep -m 2 "^ERROR.*$message" "$log" | sed 's/^/      /'
        passed=$((passed + 1))
        return
    fi
    echo "FAIL  $name $run: expected $outcome${message:+ with '$message'}"
    tail -n 12 "$log" | sed 's/^/      /'
    failures=$((failures + 1))
}

# A listed miss passes the bench, as the open items say. Once the bench catches it, it is no
# longer a miss, and this fails until the list is brought up to date.
expect_miss() {
    local name=$1 run=$2 message=$3
    local log=$logs/$name.log
    # shellcheck disable=SC2086
    (cd "$work/$name" && $SIMULATE $KIT_MODELS -f files.f --top passband_emulator_tb $run > "$log" 2>&1) || true
    if [ "$(tail -n 1 "$log")" = "BENCH PASS" ]; then
        echo "miss  $name $run: BENCH PASS$(grep -q "assertion failed" "$log" && echo ", with the RTL's own assertions failing")"
        misses=$((misses + 1))
    elif grep -q "^BENCH FAIL" "$log" && grep -q "^ERROR.*$message" "$log"; then
        echo "FAIL  $name $run: caught, so no longer a listed miss"
        grep -m 2 "^ERROR.*$message" "$log" | sed 's/^/      /'
        failures=$((failures + 1))
    else
        echo "FAIL  $name $run: expected BENCH PASS as a listed miss"
        tail -n 12 "$log" | sed 's/^/      /'
        failures=$((failures + 1))
    fi
}

# The run dips play inside the run_bit run, which the derivative's design list gives with its
# own case
derivative=0
dips="+test=run_bit +period_ns=7.326"
if grep -q "localparam int FRAME_CYCLES = 32;" "$tree/tb/passband_emulator_tb.sv"; then
    derivative=1
    dips="+test=run_bit +case=missed_words +period_ns=7.326"
fi

make_copy clean
for run in +test=relock +test=status +test=set_switch +test=mechanics "$dips"; do
    expect clean "$run" PASS
done

# Restarts whose first run start ends a zero walk early, a figure of the run dips. The bench sees
# only the ports, so a wrapper around it watches the walk inside the first engine.
walk_log=$logs/clean_walk.log
engine=$([ $derivative = 1 ] && echo -DSINGLE_ENGINE || true)
# shellcheck disable=SC2086
(cd "$work/clean" && $SIMULATE $KIT_MODELS $engine -f files.f "$walk_bench" --top run_dips_walk $dips > "$walk_log" 2>&1) || true
if grep -q "^BENCH PASS" "$walk_log" && grep -q "^WALK " "$walk_log" && ! grep -q "ERROR" "$walk_log"; then
    echo "ok    clean $dips: $(grep "^WALK " "$walk_log" | sed 's/^WALK //')"
    passed=$((passed + 1))
else
    echo "FAIL  clean $dips: no count of walks ended early"
    tail -n 12 "$walk_log" | sed 's/^/      /'
    failures=$((failures + 1))
fi

# A relock leaves the frame counter a cycle ahead
make_copy relock_cycle_off
edit_line relock_cycle_off rtl/drive_staging.sv "^ *frame_cycle <= relock_cycle \\? ([45])'d1 :" "s/\\? ([45])'d1 :/? \\1'd2 :/"
# Every error is printed, because the output compare and the STATUS reads of a
# tree with missed-word flags reach the usual limit before the recovery check runs.
expect relock_cycle_off "+test=relock +error_prints=100000" FAIL "after the lock at cycle"

# The relock count takes each relock a cycle late
make_copy count_late
edit_line count_late rtl/register_file.sv "^ *logic \\[7:0\\] relocks;" "s/\$/ logic relock_late; always_ff @(posedge clk) relock_late <= relock;/"
edit_line count_late rtl/register_file.sv "^ *end else if \\(relock && relocks" "s/\\(relock &&/(relock_late \\&\\&/"
expect count_late +test=status FAIL "STATUS read captured"

# The relock count stops at 254
make_copy saturates_early
edit_line saturates_early rtl/register_file.sv "relocks != 8'hff" "s/8'hff/8'hfe/"
expect saturates_early +test=status FAIL "STATUS read captured"

# STATUS never shows cavity 0's missed-word flag, in a tree that has the flags
if grep -q "register_rdata = {10'd0, missed, relocks" "$tree/rtl/register_file.sv"; then
    make_copy flag_dropped
    edit_line flag_dropped rtl/register_file.sv "register_rdata = \{10'd0, missed, relocks" "s/missed, relocks/missed \& 6'h3E, relocks/"
    expect flag_dropped +test=status FAIL "STATUS read captured"
fi

# Both sets give the same outputs, so no run shows which set it used
make_copy same_sets
awk 'length($0) == 41 && $0 !~ /^F+$/ { $0 = substr($0, 1, 25) substr($0, 10, 16) } { print }' \
    "$tree/tests/cases/set_switch/expected.hex" > "$work/same_sets/tests/cases/set_switch/expected.hex"
expect same_sets +test=set_switch FAIL "no whole run on the"

# The zero walk stops when run rises, so a short dip of run leaves states of the last run. In the
# core it also goes on from the slot where it stopped, and in the derivative it starts at slot 0 at
# each fall, as each engine's walk did before it went on after run rises.
make_copy walk_stops
edit_line walk_stops rtl/mode_engine.sv "^ *assign walk += ~busy & " "s/= ~busy &/= ~run \\& ~busy \\&/"
if [ $derivative = 0 ]; then
    edit_line walk_stops rtl/mode_engine.sv "^ *if \\(run_seen && !run\\) begin" "s/run_seen && !run/1'b0/"
fi
expect walk_stops "$dips" FAIL "expected zero four frames after run was cleared"

# The same walk, and slots in flight that ignore run and write their states after a fall, against
# the dips through which the converter goes on. The walk fails there in the derivative, whose first
# run start after a fall can meet it unfinished. The slots, and in the core the walk too, pass,
# since the shortest dip that the bus gives outlasts what they need, and stay listed misses.
make_copy live_slots
edit_line live_slots rtl/mode_engine.sv "token_live\[[^]]+\] <= token_live\[[^]]+\] & run;" "s/ & run;/;/" \
    "$([ $derivative = 1 ] && echo 15 || echo 1)"
edit_line live_slots rtl/mode_engine.sv "^ *assign keep += write_back & token_live\[AT_WRITE\] & run;" "s/ & run;/;/"
if [ $derivative = 1 ]; then
    expect walk_stops "$dips +error_prints=100000" FAIL "outputs unlike those of a run from zero state"
    expect_miss live_slots "$dips" "outputs unlike those of a run from zero state"
else
    make_copy walk_stops_at_rise
    edit_line walk_stops_at_rise rtl/mode_engine.sv "^ *assign walk += ~busy & " "s/= ~busy &/= ~run \\& ~busy \\&/"
    expect_miss walk_stops_at_rise "$dips" "outputs unlike those of a run from zero state"
    expect_miss live_slots "$dips" "outputs unlike those of a run from zero state"
fi

# The dips through which the converter goes on, against a bridge that ends each transfer two hclk
# cycles late and a frame that locks only from the ninth cycle after run rises
make_copy okay_late
edit_line okay_late rtl/ahb_bridge.sv "^ *logic +acknowledge_seen;" \
    "s/\$/ logic acknowledge_late; logic acknowledge_later; always_ff @(posedge hclk) {acknowledge_later, acknowledge_late} <= {acknowledge_late, acknowledge_seen};/"
edit_line okay_late rtl/ahb_bridge.sv "^ *assign finished = pending & core_request & acknowledge_seen" \
    "s/acknowledge_seen \\& core_running/acknowledge_seen \\& acknowledge_later \\& core_running/"
expect okay_late "$dips +error_prints=100000" FAIL "before run can have been set again"

make_copy lock_late
edit_line lock_late rtl/drive_staging.sv "^ *logic +relock_cycle;" \
    "s/\$/ logic [3:0] run_age; always_ff @(posedge clk) run_age <= !run ? 4'd0 : run_age + 4'(run_age != 4'd15);/"
edit_line lock_late rtl/drive_staging.sv "^ *assign relock_cycle = run & port_valid" "s/= run \\& port_valid/= run \\& (run_age > 4'd8) \\& port_valid/"
expect lock_late "$dips +error_prints=100000" FAIL "after run was set again"

# The same walk after a core reset and run set at once, which only the derivative's 24 slots outlast
if [ $derivative = 1 ]; then
    expect clean "+test=core_reset +case=missed_words +period_ns=7.326" PASS
    expect walk_stops "+test=core_reset +case=missed_words +period_ns=7.326" FAIL \
        "expected zero four frames after a .*-cycle core reset"
fi

# A run cut by a dip of run still gives its output word when run is back
make_copy cut_output
edit_line cut_output rtl/mode_engine.sv "^ *pair_valid +<= token_valid\\[AT_PAIR\\] & token_slot\\[AT_PAIR\\]\\[0\\] & token_live" \
    "s/ & token_live\\[AT_PAIR\\] & run;/;/"
expect cut_output "$dips" FAIL "after run was cleared (OKAY in cycle"

# A resonance step reads alpha and omega from the registers in each of its
# products again, so a write that lands inside the step tears it
make_copy step_torn
edit_line step_torn rtl/mechanical_detuning.sv "select_coefficient = -?19'\\(step_(decay|rotate)\\);" \
    "s/19'\\(step_(decay|rotate)\\)/19'(coefficient_\\1)/" 4
expect step_torn +test=mechanics FAIL "which none of the .* histories of its resonance writes"

echo "bench checks: $passed passed, $failures failed, $misses listed misses"
[ $failures -eq 0 ]
