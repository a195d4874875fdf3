#!/usr/bin/env bash
# Hand-off view check on good views, then on damaged copies that it must reject
set -euo pipefail

if [ $# -ne 1 ] || [ ! -d "$1" ]; then
  echo "usage: $0 VIEWS_DIR" >&2
  exit 2
fi
views=$(cd "$1" && pwd)
root=$(cd "$(dirname "$0")/.." && pwd)
top=passband_emulator
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT

check() {
  python3 "$root/scripts/check_views.py" --views "$1" --rtl "$root/rtl/$top.sv" --top "$top"
}

# Good views
if ! check "$views" > "$scratch/good.log" 2>&1; then
  cat "$scratch/good.log"
  echo "check_views_damaged: FAIL the check rejects the good views in $views"
  exit 1
fi
tail -1 "$scratch/good.log"

# Unchanged files are links, so the large GDS and SPEF are not copied.
# A damaged file is written afresh, never through a link.
copy_views() {
  local folder=$scratch/$1
  mkdir "$folder"
  for file in "$views"/*; do
    ln -s "$file" "$folder/$(basename "$file")"
  done
  echo "$folder"
}

damage() {
  local folder=$1 file=$2
  shift 2
  rm "$folder/$file"
  "$@" < "$views/$file" > "$folder/$file"
  if cmp -s "$views/$file" "$folder/$file"; then
    echo "check_views_damaged: FAIL the edit left $file unchanged"
    exit 1
  fi
}

missed=0
caught=0

expect_failure() {
  local name=$1 folder=$2 pattern=$3 status=0
  check "$folder" > "$scratch/$name.log" 2>&1 || status=$?
  if [ "$status" -ne 0 ] && tail -1 "$scratch/$name.log" | grep -q '^views: FAIL' \
      && grep -E '^FAIL ' "$scratch/$name.log" | grep -qE "$pattern"; then
    echo "caught $name: $(grep -E '^FAIL ' "$scratch/$name.log" | grep -E "$pattern" | head -1)"
    caught=$((caught + 1))
  else
    echo "MISSED $name (exit $status)"
    sed 's/^/  /' "$scratch/$name.log"
    missed=$((missed + 1))
  fi
}

# LEF pin renamed
folder=$(copy_views lef_pin_renamed)
damage "$folder" $top.lef sed -E 's/^(\s*(PIN|END)\s+)hwrite\s*$/\1hwrite_renamed/'
expect_failure lef_pin_renamed "$folder" '^FAIL lef signal pins: .*hwrite'

# LEF pin direction flipped
folder=$(copy_views lef_direction_flipped)
damage "$folder" $top.lef awk '
  /^[ \t]*PIN hsel[ \t]*$/ { inside = 1 }
  inside && /DIRECTION INPUT/ { sub(/INPUT/, "OUTPUT"); inside = 0 }
  { print }'
expect_failure lef_direction_flipped "$folder" '^FAIL lef signal pins: wrong direction hsel output'

# Fast corner replaced by the slow one
folder=$(copy_views fast_lib_is_slow)
damage "$folder" ${top}_fast.lib cat "$views/${top}_slow.lib"
expect_failure fast_lib_is_slow "$folder" '^FAIL lib '"${top}"'_fast.lib corner: nom_voltage 1.08 V'

# Liberty pins renamed
folder=$(copy_views lib_pin_renamed)
damage "$folder" ${top}_typ.lib sed 's/pin("hsel")/pin("hsel_renamed")/'
expect_failure lib_pin_renamed "$folder" '^FAIL lib '"${top}"'_typ.lib pins: missing hsel; extra hsel_renamed'

folder=$(copy_views lib_bus_bit_renamed)
damage "$folder" ${top}_typ.lib sed 's/pin("haddr\[7\]")/pin("haddr[16]")/'
expect_failure lib_bus_bit_renamed "$folder" '^FAIL lib '"${top}"'_typ.lib pins: .*haddr\[16\] is outside bus haddr'

# Netlist top renamed
folder=$(copy_views netlist_top_renamed)
damage "$folder" $top.v sed "1,/^module $top\b/s/^module $top\b/module ${top}_renamed/"
expect_failure netlist_top_renamed "$folder" '^FAIL netlist .*0 definitions of module'

# Netlist bus narrowed
folder=$(copy_views netlist_bus_narrowed)
damage "$folder" $top.v sed 's/^ input \[15:0\] haddr;/ input [14:0] haddr;/'
expect_failure netlist_bus_narrowed "$folder" '^FAIL netlist .*haddr is input \[14:0\]'

# Files removed or emptied
for file in $top.lef ${top}_slow.lib $top.v ${top}_fast.spef $top.gds ${top}_func.sdc ${top}_shift.sdc; do
  folder=$(copy_views "removed_$file")
  rm "$folder/$file"
  expect_failure "removed_$file" "$folder" "^FAIL file $file: missing"
done
folder=$(copy_views empty_gds)
rm "$folder/$top.gds"
: > "$folder/$top.gds"
expect_failure empty_gds "$folder" "^FAIL file $top.gds: empty"

if [ "$missed" -ne 0 ]; then
  echo "check_views_damaged: FAIL $missed damaged copies passed, $caught caught"
  exit 1
fi
echo "check_views_damaged: PASS $caught damaged copies caught"
