#!/bin/sh
# Proves one module's synthesized netlist equal to another version of its RTL, scan held off, as for
# a change that only stops clocks where registers hold their value.
# Usage: eqcheck_module.sh WORK TOP NETLIST STAGES FILE..   (CLOCK and RESET name the ports)
set -eu
work=$1
top=$2
netlist=$3
stages=$4
shift 4
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

# eqcheck refuses paths through links and inputs in its own folder.
rm -rf "$work"
mkdir -p "$work/reference" "$work/candidate"
work=$(readlink -f "$work")
cp "$netlist" "$work/candidate/netlist.v"
cp -r "$stages" "$work/stages"

gatesyn ref --top "$top" --ignore-assertions \
  --lib "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib" \
  -o "$work/reference/reference.v" --findings "$work/reference/findings.txt" "$@" > "$work/reference.log" 2>&1

cat > "$work/job.yaml" <<JOB
input_paths:
  - ['reference/reference.v']
  - ['candidate/netlist.v']
verilog_design1_top: $top
verilog_design2_top: $top
liberty_files: ['$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib']
mode: replace
golden_x: dont_care
unset_registers: chosen_after_reset
coarse_cells: true
clock: [${CLOCK:-clk}]
constants: {scan_en: 0}
reset: {${RESET:-rst_n}: 0}
reset_cycles: 4
hints: ['stages']
threads: ${THREADS:-4}
budget_wall_s: 900
report_json: report.json
log_file: eqcheck.log
JOB

cd "$work"
eqcheck --config job.yaml
