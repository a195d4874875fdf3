#!/bin/sh
# Proves a layout netlist (scan outputs taken off) equal to the RTL in function, scan held off.
# The wrappers return x on a collision, which the findings list, so an x of the RTL may take any value.
# Usage: eqcheck.sh WORK NETLIST STAGES FILE..
set -eu
work=$1
netlist=$2
stages=$3
shift 3
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

# eqcheck refuses paths through links and inputs in its own folder.
rm -rf "$work"
mkdir -p "$work/reference" "$work/candidate"
work=$(readlink -f "$work")
cp "$netlist" "$work/candidate/netlist.v"
rm -rf "$work/stages"
cp -r "$stages" "$work/stages"

# The SRAMs stay boxes, compared at their pins.
macros=""
for macro in ${MACROS:-RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}; do
  macros="$macros --blackbox $macro $kit/sg13g2_sram/verilog/$macro.v"
done
gatesyn ref --top passband_emulator --ignore-assertions --remove-port scan_out \
  --lib "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib" $macros \
  -o "$work/reference/reference.v" --findings "$work/reference/findings.txt" "$@" > "$work/reference.log" 2>&1

# The stages name the SRAMs without declaring them, so each copy gets the boxes of the reference.
for stage in "$work"/stages/*.v; do
  cat "$work/reference/reference.v.boxes" >> "$stage"
done

cat > "$work/job.yaml" <<JOB
input_paths:
  - ['reference/reference.v', 'reference/reference.v.boxes']
  - ['candidate/netlist.v', 'reference/reference.v.boxes']
verilog_design1_top: passband_emulator
verilog_design2_top: passband_emulator
liberty_files: ['$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib']
mode: replace
golden_x: dont_care
unset_registers: chosen_after_reset
coarse_cells: true
clock: [clk_core, hclk]
constants: {scan_en: 0}
reset: {rst_core_n: 0, hresetn: 0}
reset_cycles: 4
control_rule: off
hints: ['stages']
threads: ${THREADS:-4}
budget_wall_s: 900
report_json: report.json
log_file: eqcheck.log
JOB

cd "$work"
eqcheck --config job.yaml
