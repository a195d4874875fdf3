#!/usr/bin/env bash
# Hand-off view check on good views, then on damaged copies that it must reject
set -euo pipefail

if [ $# -ne 2 ] || [ ! -d "$1" ] || [ ! -f "$2" ]; then
  echo "usage: $0 VIEWS_DIR ROUTED_DEF" >&2
  exit 2
fi
views=$(cd "$1" && pwd)
layout=$(cd "$(dirname "$2")" && pwd)/$(basename "$2")
root=$(cd "$(dirname "$0")/.." && pwd)
top=passband_emulator
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT

check() {
  python3 "$root/scripts/check_views.py" --views "$1" --rtl "$root/rtl/$top.sv" --top "$top" --def "$layout"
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

# Liberty without the timing groups of one type on one pin, as drop_timing PIN TIMING_TYPE
drop_timing() {
  awk -v pin="pin(\"$1\")" -v kind="timing_type : $2;" '
    !inside && index($0, pin) { inside = 1; depth = 0 }
    inside && held == "" && /^[ \t]*timing\(\)[ \t]*\{/ { held = $0 "\n"; level = 1; next }
    held != "" {
      held = held $0 "\n"
      level += gsub(/\{/, "{") - gsub(/\}/, "}")
      if (level == 0) {
        if (!index(held, kind)) printf "%s", held
        held = ""
      }
      next
    }
    inside { depth += gsub(/\{/, "{") - gsub(/\}/, "}"); if (depth == 0) inside = 0 }
    { print }'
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

# LEF pin moved by 0.96 um
folder=$(copy_views lef_pin_moved)
damage "$folder" $top.lef awk '
  /^[ \t]*PIN hsel[ \t]*$/ { inside = 1 }
  inside && $1 == "RECT" { $2 += 0.96; $4 += 0.96; inside = 0 }
  { print }'
expect_failure lef_pin_moved "$folder" '^FAIL lef pin shapes: layer or place differs on hsel'

# LEF pin on another layer
folder=$(copy_views lef_pin_layer)
damage "$folder" $top.lef awk '
  /^[ \t]*PIN hsel[ \t]*$/ { inside = 1 }
  inside && $1 == "LAYER" { sub(/Metal2/, "Metal4"); inside = 0 }
  { print }'
expect_failure lef_pin_layer "$folder" '^FAIL lef pin shapes: .*hsel: LEF Metal4'

# Liberty input without its hold arc
folder=$(copy_views lib_hold_removed)
damage "$folder" ${top}_typ.lib drop_timing 'hwdata[5]' hold_rising
expect_failure lib_hold_removed "$folder" '^FAIL lib '"${top}"'_typ.lib arcs: no hold_rising arc to hclk on hwdata\[5\]$'

# Liberty output without its clock-to-output arc
folder=$(copy_views lib_output_arc_removed)
damage "$folder" ${top}_fast.lib drop_timing hreadyout rising_edge
expect_failure lib_output_arc_removed "$folder" '^FAIL lib '"${top}"'_fast.lib arcs: no rising_edge arc to hclk on hreadyout$'

# SDC naming a library by its path on the build machine
folder=$(copy_views sdc_absolute_path)
damage "$folder" ${top}_func.sdc sed '0,/-library sg13g2_stdcell_slow_1p08V_125C /s##-library /opt/pdk/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib #'
expect_failure sdc_absolute_path "$folder" '^FAIL refs '"${top}"'_func.sdc: names paths outside the views: /opt/pdk/'

# Functional SDC that times the scan paths, without the case analysis on scan_en
folder=$(copy_views sdc_scan_enable_free)
damage "$folder" ${top}_func.sdc sed '/^set_case_analysis 0 \[get_ports {\?scan_en}\?\]/d'
expect_failure sdc_scan_enable_free "$folder" '^FAIL sdc '"${top}"'_func.sdc cases: no case analysis on scan_en, which func holds at 0'

# SDC sourcing a helper, by a name without a folder
folder=$(copy_views sdc_source)
damage "$folder" ${top}_shift.sdc sed '/^current_design /a source sdc_helpers.tcl'
expect_failure sdc_source "$folder" '^FAIL sdc '"${top}"'_shift.sdc resolved: reads files: source sdc_helpers.tcl'

# SDC with the period left as a variable
folder=$(copy_views sdc_variable)
damage "$folder" ${top}_shift.sdc sed 's/^create_clock -name clk_core -period 40.0000 /create_clock -name clk_core -period $shift_period /'
expect_failure sdc_variable "$folder" '^FAIL sdc '"${top}"'_shift.sdc resolved: Tcl variables: \$shift_period'

# Liberty including a file that is not handed off
folder=$(copy_views lib_include_file)
damage "$folder" ${top}_slow.lib sed '/^library (/a\  include_file(common_templates.lib);'
expect_failure lib_include_file "$folder" '^FAIL refs '"${top}"'_slow.lib: includes files that are not in the views: common_templates.lib'

# A session log left in the views folder
folder=$(copy_views stray_log)
printf 'read /opt/orfs/flow/platforms/ihp-sg13g2/lef/sg13g2_tech.lef\n' > "$folder/views_slow.log"
expect_failure stray_log "$folder" '^FAIL refs views_slow.log: names paths outside the views: /opt/'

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
