#!/usr/bin/env bash
# The derivative's bench on copies of its RTL with one line edited, each expected to fail named runs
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

# Pi-power tap on every even slot, mode 2 included
copy tap_even_slots mode_engine.sv '^ *assign pi_valid *= write_back & \(token_slot\[AT_WRITE\]\[1:0\] == 2.d0\);' \
  "s/\\[1:0\\] == 2'd0/[0] == 1'b0/"
expect_fail tap_even_slots "+test=mechanics"
expect_fail tap_even_slots "+test=saturation"

# Word loads compared on three bits of the frame counter, so a word in frame cycle c + 24 loads
copy load_three_bits drive_staging.sv "^ *assign word_load = scheduled & \\(frame_cycle == 5'\\(cavity\\)\\);" \
  "s/frame_cycle == 5'\\(cavity\\)/frame_cycle[2:0] == 3'(cavity)/"
expect_fail load_three_bits "+test=relock"

echo "derivative bench on bad RTL: $failures not caught"
[ "$failures" -eq 0 ]
