#!/usr/bin/env bash
# The derivative's model check on its own trees, then on damaged copies that it must reject.
# Arguments: the tree with the flag patch applied and the derivative's copy (make se-src).
set -euo pipefail

root="$(cd "$(dirname "$0")/.." && pwd)"
released=${1:-$root/build/se/patched}
derivative=${2:-$root/build/se/src}
for tree in "$released" "$derivative"; do
  if [ ! -d "$tree/model" ] || [ ! -d "$tree/tests/cases" ]; then
    echo "derivative_model_bad_input: FAIL $tree has no model or cases (make se-src)"
    exit 1
  fi
done
scratch=$(mktemp -d "${TMPDIR:-/tmp}/derivative_model.XXXXXX")
trap 'rm -rf "$scratch"' EXIT

# edit FILE OLD NEW: replace text that must occur exactly once
edit() {
  python3 - "$@" <<'EOF'
import sys
from pathlib import Path
path, old, new = Path(sys.argv[1]), sys.argv[2], sys.argv[3]
text = path.read_text()
if text.count(old) != 1:
    sys.exit(f"could not damage {path}: {old!r} occurs {text.count(old)} times")
path.write_text(text.replace(old, new))
EOF
}

# run_case NAME SETUP: fresh copies of both trees' models and cases and of the check, edited by SETUP
run_case() {
  local name=$1 setup=$2
  local dir="$scratch/$name"
  mkdir -p "$dir/released/tests" "$dir/derivative/tests" "$dir/scripts"
  cp -r "$released/model" "$dir/released/"
  cp -r "$released/tests/cases" "$dir/released/tests/"
  cp -r "$derivative/model" "$dir/derivative/"
  cp -r "$derivative/tests/cases" "$dir/derivative/tests/"
  cp "$root/scripts/check_derivative_model.py" "$dir/scripts/"
  (cd "$dir" && eval "$setup") || { echo "derivative_model_bad_input: FAIL could not set up $name"; exit 1; }
  timeout 600 python3 "$dir/scripts/check_derivative_model.py" --released "$dir/released" \
    --derivative "$dir/derivative" > "$dir.log" 2>&1
}

if ! run_case good ":"; then
  cat "$scratch/good.log"
  echo "derivative_model_bad_input: FAIL the check rejects the trees as they are"
  exit 1
fi
echo "ok    good: $(tail -n 1 "$scratch/good.log")"

missed=0
caught=0
expect_failure() {
  local name=$1 setup=$2 pattern=$3
  if run_case "$name" "$setup"; then
    echo "MISSED $name: the check passed"
    missed=$((missed + 1))
  elif grep -qE "$pattern" "$scratch/$name.log" && grep -q "^derivative model: FAIL" "$scratch/$name.log"; then
    echo "ok    $name: $(grep -E "$pattern" "$scratch/$name.log" | head -n 1 | sed 's/^ *//')"
    caught=$((caught + 1))
  else
    echo "MISSED $name: failed without naming the fault"
    cat "$scratch/$name.log"
    missed=$((missed + 1))
  fi
}

model=derivative/model/passband_model.py

# Cavity 5 steps with this run's T(5), as the released run times would give on the four-slot spacing
expect_failure t5_early "edit $model \
  'rotate(entry.c_re, entry.c_im, entry.k, mechanics.detune[cavity])' \
  'rotate(entry.c_re, entry.c_im, entry.k, (new_detune if cavity == 5 else mechanics.detune)[cavity])'" \
  "^derivative model: detune_walk +FAIL"

expect_failure output_time "edit $model 'run.first_issue + 4 * cavity + 13' 'run.first_issue + 4 * cavity + 12'" \
  "output of cavity [0-9] at cycle [0-9]+ belongs to no run"

# Modes 1 and 2 swapped in the one engine's slots
expect_failure slot_map "edit $model 'return 4 * cavity + mode' 'return 4 * cavity + 2 * (mode % 2) + mode // 2'" \
  "engine [01] slot [0-9]+: state"

# The run that starts in the 41st block of 32 cycles is never scheduled
expect_failure run_dropped "edit $model 'if locked and frame == 23 and not relock:' \
  'if locked and frame == 23 and not relock and cycle // FRAME_CYCLES != 40:'" \
  "runs in the released model, [0-9]+ in the derivative's"

expect_failure run_start_late "edit $model 'if locked and frame == 23 and not relock:' \
  'if locked and frame == 24 and not relock:'" \
  "run [0-9]+: first issue at cycle"

expect_failure model_raises "edit $model 'SLOTS = 24' 'SLOTS = 32'" "exception: ValueError"

# Relock windows one cycle off: the cancel window at 25 to 31 or 23 to 30, a relock in frame
# cycle 23 that still schedules the run, and a frame compare on four bits that takes no relock in
# frame cycle 16
expect_failure relock_window_late "edit $model 'if locked and 24 <= frame <= 31:' 'if locked and 25 <= frame <= 32:'" \
  "cavity 0 word in frame cycle 24: derivative model issues runs at"

expect_failure relock_window_early "edit $model 'if locked and 24 <= frame <= 31:' 'if locked and 23 <= frame <= 30:'" \
  "cavity 0 word in frame cycle 31: derivative model issues runs at"

expect_failure relock_schedules "edit $model 'if locked and frame == 23 and not relock:' 'if locked and frame == 23:'" \
  "cavity 0 word in frame cycle 23: derivative model issues runs at"

expect_failure relock_four_bits "edit $model 'index == 0 and (not locked or frame != 0)' \
  'index == 0 and (not locked or frame % 16 != 0)'" \
  "cavity 0 word in frame cycle 16: derivative model issues runs at"

# Line-sync edges taken up to frame cycle 28 or 30 instead of 29
expect_failure line_sync_late "edit $model 'LINE_SYNC_DELAY = 4' 'LINE_SYNC_DELAY = 5'" \
  "line-sync edge in frame cycle 29: derivative model run at [0-9]+ has phi"

expect_failure line_sync_early "edit $model 'LINE_SYNC_DELAY = 4' 'LINE_SYNC_DELAY = 3'" \
  "line-sync edge in frame cycle 30: derivative model run at [0-9]+ has phi"

# An edge that sets the pending flag in cycle I0 is dropped with the flag the run clears, rather
# than kept for the next run
expect_failure line_sync_rise_lost "edit $model \
  'if edge + LINE_SYNC_DELAY > cycle]' 'if edge + LINE_SYNC_DELAY > cycle + 1]'" \
  "line-sync edge in frame cycle 30: derivative model run at [0-9]+ has phi"

# The refusal of an edge within four cycles of the cut-off, as the models had it before
expect_failure line_sync_refused "edit $model 'result.runs.append(run)' 'result.runs.append(run)
            if any(abs(cycle - edge - LINE_SYNC_DELAY) < 4 for edge in result.line_sync_edges):
                raise ValueError(\"line-sync edge near the cut-off\")'" \
  "exception: ValueError: line-sync edge near the cut-off"

# Words taken one cycle after their own frame cycle
expect_failure word_window_late "edit $model 'and index < CAVITIES and frame == index:' \
  'and index < CAVITIES and frame == index + 1:' && \
  edit $model 'run.frame_start + index == cycle:' 'run.frame_start + index + 1 == cycle:'" \
  "word in frame cycle [0-9]+: derivative model run at [0-9]+ drives"

expect_failure model_missing "rm $model" "models cannot be loaded"

expect_failure released_case_missing "rm -rf released/tests/cases/relock" "relock is missing"

expect_failure walk_case_missing "rm -rf derivative/tests/cases/detune_walk" "detune_walk is missing"

expect_failure drive_truncated "head -n 1000 released/tests/cases/mechanics/drive.hex > cut && \
  mv cut released/tests/cases/mechanics/drive.hex" "drive.hex has no end line"

expect_failure setup_unparsed "sed -i '5s/.*/0000200Z00000000/' released/tests/cases/saturation/setup.hex" \
  "setup.hex line 5 is not hexadecimal"

# A walk whose phase stands still moves T(c) only when its resonances step
expect_failure walk_still "sed -i 's/^0000000C0125A3C7$/0000000C00000000/' derivative/tests/cases/detune_walk/setup.hex && \
  ! grep -q '^0000000C0125A3C7$' derivative/tests/cases/detune_walk/setup.hex" \
  "T\([0-5]\) repeats the previous run's value"

expect_failure mapping_shifted "edit scripts/check_derivative_model.py 'INSERT_AFTER = 7' 'INSERT_AFTER = 8'" \
  "^derivative model: mapping +FAIL"

expect_failure cycles_uncovered "edit scripts/check_derivative_model.py \
  'for cycle in range(DERIVATIVE_FRAME)]' 'for cycle in range(DERIVATIVE_FRAME - 8)]'" \
  "no word in \\[24, 25, 26, 27, 28, 29, 30, 31\\]"

# A count of the edges near a cut-off that finds none
expect_failure cut_off_uncounted "edit scripts/check_derivative_model.py \
  'start - 7 <= edge <= start - 1' 'start - 7 <= edge <= start - 8'" \
  "no edge near a cut-off compared"

echo "derivative_model_bad_input: $caught of $((caught + missed)) bad inputs rejected"
test "$missed" -eq 0
