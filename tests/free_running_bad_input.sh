#!/usr/bin/env bash
# The free-running flop report must refuse a missing activity, a flop clocked from nowhere and a
# power table that lacks an instance, and must list a free flop and a gated one on good input.
set -euo pipefail

script="$(cd "$(dirname "$0")/.." && pwd)/scripts/free_running.py"
work="$(mktemp -d)"
trap 'rm -rf "$work"' EXIT

cat > "$work/sample.v" <<'VERILOG'
module sample (clk,
    en,
    d,
    q);
 input clk;
 input en;
 input d;
 output [1:0] q;

 wire clknet_0_clk;
 wire gated;
 wire clknet_0_gated;

 sg13g2_buf_8 clkbuf_0_clk (.A(clk),
    .X(clknet_0_clk));
 sg13g2_slgcp_1 \u_unit.u_gate.u_cell  (.GATE(en),
    .SCE(en),
    .CLK(clknet_0_clk),
    .GCLK(gated));
 sg13g2_buf_8 clkbuf_0_gated (.A(gated),
    .X(clknet_0_gated));
 sg13g2_sdfrbpq_1 \u_unit.free[0]$_DFF_P_  (.Q(q[0]),
    .CLK(clknet_0_clk),
    .D(d),
    .RESET_B(en),
    .SCD(d),
    .SCE(en));
 sg13g2_sdfrbpq_1 \u_unit.held[0]$_DFF_P_  (.Q(q[1]),
    .CLK(clknet_0_gated),
    .D(d),
    .RESET_B(en),
    .SCD(d),
    .SCE(en));
endmodule
VERILOG

printf 'instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n' > "$work/table.tsv"
for row in "clkbuf_0_clk sg13g2_buf_8" "u_unit.u_gate.u_cell sg13g2_slgcp_1" "clkbuf_0_gated sg13g2_buf_8" \
    "u_unit.free[0]\$_DFF_P_ sg13g2_sdfrbpq_1" "u_unit.held[0]\$_DFF_P_ sg13g2_sdfrbpq_1"; do
  set -- $row
  printf '%s\t%s\t1e-06\t1e-06\t0\t2e-06\n' "$1" "$2" >> "$work/table.tsv"
done
cat > "$work/activity.tcl" <<'TCL'
set "::so::activity(clk)" {1e+08 0.5}
set "::so::activity(u_unit.u_gate.u_cell.GCLK)" {2.5e+07 0.1}
TCL

run() {
  python3 "$script" --table "$1" --netlist "$2" --activity "$3" --clock clk --label sample > "$work/out.rst" 2> "$work/err.txt"
}

# Good input: one free flop, one behind the gate open a quarter of the cycles
run "$work/table.tsv" "$work/sample.v" "$work/activity.tcl"
grep -q 'u_unit.free\[\]  *1  *0.002' "$work/out.rst"
grep -q 'u_unit.u_gate.u_cell  *0.250  *1' "$work/out.rst"
if grep -q 'u_unit.held' "$work/out.rst"; then echo "free_running: a gated flop was listed as free"; exit 1; fi

failures=0
expect_failure() {
  local what=$1; shift
  if run "$@"; then
    echo "free_running: accepted $what"
    failures=$((failures + 1))
  else
    echo "free_running: refused $what ($(head -c 100 "$work/err.txt"))"
  fi
}

expect_failure "a missing activity file" "$work/table.tsv" "$work/sample.v" "$work/none.tcl"
grep -v 'GCLK' "$work/activity.tcl" > "$work/no_gate.tcl"
expect_failure "a gate without activity" "$work/table.tsv" "$work/sample.v" "$work/no_gate.tcl"
sed 's/.CLK(clknet_0_gated)/.CLK(d)/' "$work/sample.v" > "$work/stray.v"
expect_failure "a flop clocked from a data port" "$work/table.tsv" "$work/stray.v" "$work/activity.tcl"
sed 's/.CLK(clknet_0_gated)/.CLK(q[0])/' "$work/sample.v" > "$work/loop.v"
expect_failure "a flop clocked from another flop" "$work/table.tsv" "$work/loop.v" "$work/activity.tcl"
grep -v 'held' "$work/table.tsv" > "$work/short.tsv"
expect_failure "a table without one of the netlist's flops" "$work/short.tsv" "$work/sample.v" "$work/activity.tcl"
echo 'set "::so::activity(clk)" {oops}' >> "$work/activity.tcl"
expect_failure "an unreadable activity line" "$work/table.tsv" "$work/sample.v" "$work/activity.tcl"

if [ "$failures" -ne 0 ]; then
  exit 1
fi
echo "free_running: 6 bad inputs refused"
