#!/usr/bin/env bash
# The derivative's bench on copies of its RTL with one line edited, each expected to fail named runs
# or to trip a named assertion
set -euo pipefail

: "${SIMULATE:?SIMULATE must hold the simulator command line}"
: "${KIT_MODELS:?KIT_MODELS must list the kit cell and memory models}"
root=$(cd "$(dirname "$0")/.." && pwd)
src=$(realpath "${1:-build/se/src}")
logs=$(realpath -m "${SIM_OUT:-build/se/sim}")/se_bench_bad_input
rm -rf "$logs" && mkdir -p "$logs"
failures=0

# copy NAME MODULE PATTERN EDIT: the derivative's sources with one line of MODULE edited
copy() {
  local name=$1 module=$2 pattern=$3 edit=$4
  mkdir -p "$logs/$name"
  cp -r "$src/rtl" "$logs/$name/"
  local target=$logs/$name/rtl/$module
  if [ "$(grep -c -E "$pattern" "$target" || true)" != 1 ]; then
    echo "$name: the line to edit is not found once in $module"
    exit 1
  fi
  sed -i -E "/$pattern/ $edit" "$target"
  if [ "$(diff "$src/rtl/$module" "$target" | grep -c '^>' || true)" != 1 ]; then
    echo "$name: the edit did not change exactly one line of $module"
    exit 1
  fi
  diff "$src/rtl/$module" "$target" | grep '^[<>]' | sed 's/^/      /' || true
  python3 -c "import json, sys; d = json.load(open('$src/design.json')); \
print('\n'.join(f.replace('$src/rtl', '$logs/$name/rtl').replace('build/se/src/rtl', '$logs/$name/rtl') for f in d['files'] + d['bench']['files']))" \
    > "$logs/$name/files.f"
}

# expect_fail NAME RUN: the run must end in BENCH FAIL
expect_fail() {
  local name=$1 run=$2 log
  log=$logs/$name/$(echo "$run" | tr -c 'a-z0-9_\n' '_').log
  # shellcheck disable=SC2086
  (cd "$root" && $SIMULATE $KIT_MODELS -f "$logs/$name/files.f" --top passband_emulator_tb $run \
     +cases=$src/tests/cases +period_ns=7.326 > "$log" 2>&1) || true
  if grep -q "^BENCH FAIL" "$log"; then
    echo "ok    $name, $run: $(grep -m 1 '^BENCH FAIL' "$log")"
    grep -m 1 '^ERROR' "$log" | sed 's/^/      /'
  else
    echo "FAIL  $name, $run: not caught, last line $(tail -n 1 "$log")"
    failures=$((failures + 1))
  fi
}

# expect_assertion NAME RUN MODULE LABEL: the run must report the assertion LABEL of MODULE failed,
# which the simulator names by its file and line
expect_assertion() {
  local name=$1 run=$2 module=$3 label=$4 log line
  log=$logs/$name/$(echo "$run" | tr -c 'a-z0-9_\n' '_').log
  line=$(grep -n -E "^ *$label : assert property" "$logs/$name/rtl/$module" | cut -d: -f1)
  if [ -z "$line" ]; then
    echo "FAIL  $name: no assertion $label in $module"
    failures=$((failures + 1))
    return
  fi
  # shellcheck disable=SC2086
  (cd "$root" && $SIMULATE $KIT_MODELS -f "$logs/$name/files.f" --top passband_emulator_tb $run \
     +cases=$src/tests/cases +period_ns=7.326 > "$log" 2>&1) || true
  if grep -q -E "$module:$line\b" "$log"; then
    echo "ok    $name, $run: $label failed $(grep -c -E "$module:$line\b" "$log") times"
  else
    echo "FAIL  $name, $run: $label ($module:$line) not reported, last line $(tail -n 1 "$log")"
    failures=$((failures + 1))
  fi
}

# Pi-power tap on every even slot, mode 2 included
copy tap_even_slots mode_engine.sv '^ *assign pi_valid *= write_back & \(token_slot\[AT_WRITE\]\[1:0\] == 2.d0\);' \
  "s/\\[1:0\\] == 2'd0/[0] == 1'b0/"
expect_fail tap_even_slots "+test=mechanics"
expect_fail tap_even_slots "+test=saturation"

# Word loads compared on three bits of the frame counter, so a word in frame cycle c + 24 loads
copy load_three_bits drive_staging.sv "^ *assign word_load = scheduled & \\(frame_cycle == 5'\\(cavity\\)\\);" \
  "s/frame_cycle == 5'\\(cavity\\)/frame_cycle[2:0] == 3'(cavity)/"
expect_fail load_three_bits "+test=relock"

# Stage 5 of the token fields on the gate of stage 4, so the last token of a run does not move in
copy fields_early_gate mode_engine.sv '^ *always_ff @\(posedge mode_detune_clk or negedge rst_n\) begin' \
  "s/mode_detune_clk/decay_4_clk/"
expect_assertion fields_early_gate "+test=workload" mode_engine.sv fields_moved

# Drive word loaded in the second slot of each cavity instead of the first
copy drive_second_slot drive_staging.sv "^ *assign drive_load = issuing \? \(slot\[1:0\] == 2'd0\) : issued;" \
  "s/2'd0/2'd1/"
expect_assertion drive_second_slot "+test=workload" drive_staging.sv drive_word_held

# Coupling count stopped while the last token of a run is in stage 14, a cycle before its read
copy ring_short mode_engine.sv '^ *for \(int n = 3; n <= 14; n\+\+\) begin' "s/n <= 14/n <= 13/"
expect_assertion ring_short "+test=run_bit +case=missed_words" mode_engine.sv output_coupling_returned

echo "derivative bench on bad RTL: $failures not caught"
[ "$failures" -eq 0 ]
