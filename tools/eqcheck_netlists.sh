#!/bin/sh
# Proves a netlist equal to another, register by register, with every port compared and no input
# held, so scan shift is proved as well as function. The SRAMs are boxes compared at their pins.
# Usage: eqcheck_netlists.sh WORK GOLDEN CANDIDATE
set -eu
work=$1
golden=$2
candidate=$3
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

# eqcheck refuses paths through links and inputs in its own folder.
rm -rf "$work"
mkdir -p "$work/inputs"
work=$(readlink -f "$work")
cp "$golden" "$work/inputs/golden.v"
cp "$candidate" "$work/inputs/candidate.v"

libraries="--lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
for macro in ${MACROS:-RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}; do
  libraries="$libraries --lib $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib"
done

cd "$work"
eqcheck inputs/golden.v inputs/candidate.v --top passband_emulator $libraries --paired \
  --clock clk_core --clock hclk --threads "${THREADS:-4}" --wall 900 --report report.json --log eqcheck.log
