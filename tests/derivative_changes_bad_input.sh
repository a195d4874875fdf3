#!/usr/bin/env bash
# The check of the derivative's changes: on the project's own changes, then on damaged copies of
# them that it must reject. The patched tree is the one that make se-src builds.
set -euo pipefail

root="$(cd "$(dirname "$0")/.." && pwd)"
check="$root/scripts/check_derivative_changes.py"
patched="$root/${SE:-build/se}/patched"
[ -d "$patched" ] || { echo "derivative_changes_bad_input: FAIL $patched is missing (make se-src)"; exit 1; }
scratch=$(mktemp -d "${TMPDIR:-/tmp}/derivative_changes.XXXXXX")
trap 'rm -rf "$scratch"' EXIT

# case NAME SETUP: a copy of the changes, edited by SETUP in its folder, then applied and checked
run_case() {
  local name=$1 setup=$2
  local dir="$scratch/$name"
  mkdir -p "$dir"
  cp -r "$root/se" "$dir/changes"
  (cd "$dir/changes" && eval "$setup")
  python3 "$check" --changes "$dir/changes" --patched "$patched" --derivative "$dir/derivative" --period 7.326 --apply > "$dir.log" 2>&1
}

# check_only NAME SETUP: the good changes applied, then the derivative's copy edited and checked
check_only() {
  local name=$1 setup=$2
  local dir="$scratch/$name"
  mkdir -p "$dir"
  python3 "$check" --changes "$root/se" --patched "$patched" --derivative "$dir/derivative" --period 7.326 --apply > "$dir.log" 2>&1
  (cd "$dir/derivative" && eval "$setup")
  python3 "$check" --changes "$root/se" --patched "$patched" --derivative "$dir/derivative" --period 7.326 > "$dir.log" 2>&1
}

if ! run_case good ":"; then
  cat "$scratch/good.log"
  echo "derivative_changes_bad_input: FAIL the check rejects the project's own changes"
  exit 1
fi

missed=0
caught=0
expect_failure() {
  local runner=$1 name=$2 setup=$3 pattern=$4
  if $runner "$name" "$setup"; then
    echo "derivative_changes_bad_input: MISSED $name"
    missed=$((missed + 1))
  elif grep -qE "$pattern" "$scratch/$name.log"; then
    caught=$((caught + 1))
  else
    echo "derivative_changes_bad_input: MISSED $name (failed without naming the fault)"
    cat "$scratch/$name.log"
    missed=$((missed + 1))
  fi
}

# Files that the derivative may not change
expect_failure run_case bridge_module "cp $patched/rtl/ahb_bridge.sv rtl/" "rtl/ahb_bridge.sv is not a derivative module"
expect_failure run_case flow_file "mkdir -p flow && echo x > flow/settings.tcl" "flow/settings.tcl is not a derivative"
expect_failure run_case missing_module "rm rtl/drive_staging.sv" "rtl/drive_staging.sv is missing"
expect_failure run_case other_patch "cp patches/passband_model.patch patches/ahb_bridge.patch" "patches/ahb_bridge.patch is not"
# Patches
expect_failure run_case patch_other_file "sed -i 's#model/passband_model.py#model/accuracy.py#' patches/passband_model.patch" "touches .*accuracy.py"
expect_failure run_case hunk_without_reason "sed -i 's/Derivative:/Because:/' patches/generate_cases.patch" "hunk [0-9]+ adds no 'Derivative:' reason"
expect_failure run_case patch_does_not_apply "sed -i '0,/^ /s/^ / x/' patches/passband_emulator_tb.patch" "does not apply|adds no"
expect_failure run_case empty_patch "echo > patches/passband_model.patch" "has no hunk"
# Cases
expect_failure run_case missing_case "rm -r cases/relock" "cases/relock is missing"
expect_failure run_case missing_new_case "rm -r cases/detune_walk" "no case besides the released ones"
expect_failure run_case stray_case "cp -r cases/relock cases/relock_copy" "no bench run loads the detuning walk relock_copy"
expect_failure run_case walk_standing "cp cases/saturation/*.hex cases/detune_walk/" "cases/detune_walk is no detuning walk"
expect_failure run_case walk_renamed "mv cases/detune_walk cases/drift" "no bench run loads the detuning walk drift"
expect_failure run_case case_file_missing "rm cases/workload/states.hex" "cases/workload holds"
# Design description
expect_failure run_case dropped_run "python3 -c \"import json; d=json.load(open('design.json')); d['bench']['plusargs'].pop(0); open('design.json','w').write(json.dumps(d))\"" "drops the released bench run"
expect_failure run_case twice "python3 -c \"import json; d=json.load(open('design.json')); d['bench']['plusargs'].append('+test=workload +period_ns=7.326'); open('design.json','w').write(json.dumps(d))\"" "lists a bench run twice"
expect_failure run_case other_period_run "python3 -c \"import json; d=json.load(open('design.json')); d['bench']['plusargs']=[r for r in d['bench']['plusargs'] if r!='+test=set_switch']; open('design.json','w').write(json.dumps(d))\"" "drops the released bench run '\\+test=set_switch'"
expect_failure run_case old_wrapper "sed -i 's#rtl/sram_1p_512x64.sv#rtl/sram_1p_256x64.sv#' design.json" "RTL list is not"
expect_failure run_case other_macro "sed -i 's#RM_IHPSG13_1P_512x64_c2_bm_bist#RM_IHPSG13_1P_256x64_c2_bm_bist#' design.json" "macros are not"
expect_failure run_case other_model "sed -i 's#model/passband_model.py#model/other.py#' design.json" "differs from the patched tree's in 'model'"
# The walk's bench run: a test that ignores +case, compares part of the case or none of it, or
# another case folder
walk_run() {
  echo "python3 -c \"import json; d=json.load(open('design.json')); r=d['bench']['plusargs']; \
r[r.index('+test=ahb_reset +case=detune_walk')]='$1'; open('design.json','w').write(json.dumps(d))\""
}
expect_failure run_case walk_under_mechanics "$(walk_run '+test=mechanics +case=detune_walk')" "no bench run loads the detuning walk detune_walk"
expect_failure run_case walk_under_core_reset "$(walk_run '+test=core_reset +case=detune_walk')" "no bench run loads the detuning walk detune_walk"
expect_failure run_case walk_under_run_bit "$(walk_run '+test=run_bit +case=detune_walk')" "no bench run loads the detuning walk detune_walk"
expect_failure run_case walk_under_status "$(walk_run '+test=status +case=detune_walk')" "no bench run loads the detuning walk detune_walk"
expect_failure run_case walk_other_folder "$(walk_run '+test=ahb_reset +case=detune_walk +cases=tests/other')" "no bench run loads the detuning walk detune_walk"
expect_failure run_case walk_bench_partial "python3 $root/tests/derivative_changes_hunk.py patches/passband_emulator_tb.patch $patched/tb/passband_emulator_tb.sv" "no bench run loads the detuning walk detune_walk"
expect_failure run_case broken_json "echo '{' > design.json" "design.json cannot be read"
# The derivative's copy edited after it was built
expect_failure check_only edited_bridge "echo '// edited' >> rtl/ahb_bridge.sv" "rtl/ahb_bridge.sv in the derivative's copy is not"
expect_failure check_only edited_bench "echo '// edited' >> tb/passband_emulator_tb.sv" "tb/passband_emulator_tb.sv in the derivative's copy is not"
expect_failure check_only edited_case "echo 00 >> tests/cases/relock/drive.hex" "tests/cases/relock/drive.hex in the derivative's copy is not"
expect_failure check_only extra_module "cp rtl/ahb_bridge.sv rtl/spare.sv" "rtl/spare.sv is only in the derivative's copy"
expect_failure check_only old_wrapper_back "cp $patched/rtl/sram_1p_256x64.sv rtl/" "rtl/sram_1p_256x64.sv is only in the derivative's copy"

# The walk renamed together with its run is the same walk
if ! run_case walk_renamed_with_run "mv cases/detune_walk cases/drift && sed -i 's/+case=detune_walk/+case=drift/' design.json"; then
  cat "$scratch/walk_renamed_with_run.log"
  echo "derivative_changes_bad_input: MISSED the walk renamed with its run is refused"
  missed=$((missed + 1))
fi

echo "derivative_changes_bad_input: $caught of $((caught + missed)) bad inputs rejected"
[ "$missed" -eq 0 ] || { echo "derivative_changes_bad_input: FAIL"; exit 1; }
echo "derivative_changes_bad_input: PASS"
