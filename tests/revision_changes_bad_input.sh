#!/usr/bin/env bash
# The check that a revision's own changes touch RTL alone: on a good set of changes, then on bad
# ones that it must reject. The trees are small stand-ins written here.
set -euo pipefail

check="$(cd "$(dirname "$0")/.." && pwd)/scripts/check_revision_changes.py"
scratch=$(mktemp -d "${TMPDIR:-/tmp}/revision_changes.XXXXXX")
trap 'rm -rf "$scratch"' EXIT

# tree DIR: a patched tree with two RTL files, a bench, a model and one case
tree() {
  mkdir -p "$1/rtl" "$1/tb" "$1/model" "$1/tests/cases/workload"
  echo "module unit; endmodule" > "$1/rtl/unit.sv"
  echo "module top; unit u(); endmodule" > "$1/rtl/top.sv"
  echo "module top_tb; endmodule" > "$1/tb/top_tb.sv"
  echo "print('model')" > "$1/model/model.py"
  echo "0011" > "$1/tests/cases/workload/drive.hex"
  printf '{"files": ["rtl/unit.sv", "rtl/top.sv"]}\n' > "$1/design.json"
}

# case NAME SETUP: a patched tree, its copy and a changes folder, edited by SETUP, then checked
run_case() {
  local name=$1 setup=$2
  local dir="$scratch/$name"
  tree "$dir/patched"
  cp -r "$dir/patched" "$dir/revision"
  mkdir -p "$dir/changes/rtl"
  echo "module unit; wire faster; endmodule" > "$dir/changes/rtl/unit.sv"
  echo "module half; endmodule" > "$dir/changes/rtl/half.sv"
  (cd "$dir" && eval "$setup")
  python3 "$check" --changes "$dir/changes" --patched "$dir/patched" --revision "$dir/revision" --apply > "$dir.log" 2>&1
}

if ! run_case good ":"; then
  cat "$scratch/good.log"
  echo "revision_changes_bad_input: FAIL the check rejects good changes"
  exit 1
fi
python3 -c "import json,sys; sys.exit(json.load(open(\"$scratch/good/revision/design.json\"))[\"files\"] != [\"rtl/unit.sv\", \"rtl/half.sv\", \"rtl/top.sv\"])" \
  || { echo "revision_changes_bad_input: FAIL a new module did not join the list ahead of the top"; exit 1; }

missed=0
caught=0
expect_failure() {
  local name=$1 setup=$2 pattern=$3
  if run_case "$name" "$setup"; then
    echo "revision_changes_bad_input: MISSED $name"
    missed=$((missed + 1))
  elif grep -qE "$pattern" "$scratch/$name.log"; then
    caught=$((caught + 1))
  else
    echo "revision_changes_bad_input: MISSED $name (failed without naming the fault)"
    cat "$scratch/$name.log"
    missed=$((missed + 1))
  fi
}

expect_failure bench_in_changes "mkdir -p changes/tb && echo changed > changes/tb/top_tb.sv" "tb/top_tb.sv is not a whole module"
expect_failure case_in_changes "mkdir -p changes/tests/cases/workload && echo 1100 > changes/tests/cases/workload/drive.hex" "is not a whole module"
expect_failure model_in_changes "mkdir -p changes/model && echo changed > changes/model/model.py" "model/model.py is not a whole module"
expect_failure not_a_module "echo notes > changes/rtl/notes.txt" "rtl/notes.txt is not a whole module"
expect_failure nested_rtl "mkdir -p changes/rtl/sub && echo 'module x; endmodule' > changes/rtl/sub/x.sv" "is not a whole module"
expect_failure case_edited "echo 1100 > revision/tests/cases/workload/drive.hex" "tests/cases/workload/drive.hex differs"
expect_failure bench_edited "echo 'module top_tb; wire w; endmodule' > revision/tb/top_tb.sv" "tb/top_tb.sv differs"
expect_failure model_added "echo x > revision/model/extra.py" "model/extra.py is only in the revision"
expect_failure case_removed "rm revision/tests/cases/workload/drive.hex" "only in the patched tree"
expect_failure no_changes_folder "rm -rf changes" "is missing"

echo "revision_changes_bad_input: $caught of $((caught + missed)) bad inputs rejected"
test "$missed" -eq 0
