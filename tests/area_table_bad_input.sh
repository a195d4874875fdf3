#!/usr/bin/env bash
# The area table must refuse a truncated instance table, a cell without a LEF size and a report that disagrees.
set -euo pipefail

script="$(cd "$(dirname "$0")/.." && pwd)/scripts/area_table.py"
work="$(mktemp -d)"
trap 'rm -rf "$work"' EXIT

# Sample design: 100 um2 of standard cells, one 200 um2 macro, 10 mW
cat > "$work/sample.v" <<'EOF'
module sample (clk,
    rst_n,
    a,
    y);
 input clk;
 input rst_n;
 input a;
 output y;

 wire clknet_0_clk;
 wire net1;
 wire net2;
 wire net3;
 wire net4;
 wire net5;
 wire net6;
 wire net7;
 wire net8;
 wire net9;
 wire net10;
 wire net11;
 wire spare_out;
 wire \u_alpha.state ;
 wire \u_beta.rdata[0] ;
 wire \u_beta.rdata[1] ;

 sg13g2_fill_2 FILLER_0_0 ();
 sg13g2_buf_8 clkbuf_0_clk (.A(clk),
    .X(clknet_0_clk));
 sg13g2_buf_1 input1 (.A(a),
    .X(net1));
 sg13g2_nand2_1 _010_ (.Y(net2),
    .A(net1),
    .B(\u_beta.rdata[0] ));
 sg13g2_buf_1 hold4 (.A(net2),
    .X(net3));
 sg13g2_dlygate4sd3_1 hold5 (.A(net1),
    .X(net4));
 sg13g2_dlygate4sd3_1 hold6 (.A(net4),
    .X(net5));
 sg13g2_sdfrbpq_2 \u_alpha.state$_DFF_P_  (.Q(\u_alpha.state ),
    .CLK(clknet_0_clk),
    .RESET_B(net6),
    .SCD(\u_alpha.state ),
    .D(net3),
    .SCE(net7));
 sg13g2_tiehi \u_alpha.state_8  (.L_HI(net6));
 sg13g2_tielo \u_alpha.state_9  (.L_LO(net7));
 sg13g2_tielo \u_beta.u_macro_10  (.L_LO(net8));
 sg13g2_tielo \u_beta.u_macro_11  (.L_LO(net9));
 sg13g2_tielo \u_beta.u_macro_12  (.L_LO(net10));
 RM_IHPSG13_1P_16x2_test \u_beta.u_macro  (.A_CLK(clknet_0_clk),
    .A_DIN({net5,
    net4}),
    .A_ADDR({net8,
    net9}),
    .A_BIST_EN(net10),
    .A_DOUT({\u_beta.rdata[1] ,
    \u_beta.rdata[0] }));
 sg13g2_buf_4 output2 (.A(\u_beta.rdata[1] ),
    .X(y));
 sg13g2_tielo spare_r00_c00_tielo0 (.L_LO(net11));
 sg13g2_inv_1 spare_r00_c00_inv0 (.A(net11),
    .Y(spare_out));
endmodule
EOF

# Power in watts: internal, switching, leakage, total
tab=$'\t'
{
  echo "instance${tab}cell${tab}internal_w${tab}switching_w${tab}leakage_w${tab}total_w"
  while read -r name cell total; do
    echo "$name$tab$cell$tab$total${tab}0.0${tab}0.0$tab$total"
  done <<'EOF'
FILLER_0_0 sg13g2_fill_2 0.0
clkbuf_0_clk sg13g2_buf_8 0.002
input1 sg13g2_buf_1 0.0005
_010_ sg13g2_nand2_1 0.0005
hold4 sg13g2_buf_1 0.0002
hold5 sg13g2_dlygate4sd3_1 0.0002
hold6 sg13g2_dlygate4sd3_1 0.0002
u_alpha.state$_DFF_P_ sg13g2_sdfrbpq_2 0.0015
u_alpha.state_8 sg13g2_tiehi 0.0
u_alpha.state_9 sg13g2_tielo 0.0
u_beta.u_macro_10 sg13g2_tielo 0.0
u_beta.u_macro_11 sg13g2_tielo 0.0
u_beta.u_macro_12 sg13g2_tielo 0.0
u_beta.u_macro RM_IHPSG13_1P_16x2_test 0.004
output2 sg13g2_buf_4 0.0009
spare_r00_c00_tielo0 sg13g2_tielo 0.0
spare_r00_c00_inv0 sg13g2_inv_1 0.0
EOF
} > "$work/instances.tsv"

# Cell sizes, with pin shapes where the budget places tie loads
cell() {
  local name="$1" width="$2" kind="${3:-CORE}"
  printf 'MACRO %s\n  CLASS %s ;\n  ORIGIN 0 0 ;\n  SIZE %s BY 4 ;\n' "$name" "$kind" "$width"
  shift 3 || shift $#
  for pin in "$@"; do
    printf '  PIN %s\n    DIRECTION INPUT ;\n    PORT\n      LAYER Metal1 ;\n' "$pin"
    printf '        RECT 0.2 1 0.4 2 ;\n    END\n  END %s\n' "$pin"
  done
  printf 'END %s\n\n' "$name"
}
{
  printf 'VERSION 5.7 ;\n\n'
  cell sg13g2_buf_1 1
  cell sg13g2_buf_4 2
  cell sg13g2_buf_8 3
  cell sg13g2_nand2_1 1
  cell sg13g2_dlygate4sd3_1 2
  cell sg13g2_sdfrbpq_1 5
  cell sg13g2_sdfrbpq_2 6 CORE RESET_B SCE
  cell sg13g2_tielo 1
  cell sg13g2_tiehi 1
  cell sg13g2_inv_1 1 CORE A
  cell sg13g2_fill_2 0.5 "CORE SPACER"
  printf 'END LIBRARY\n'
} > "$work/cells.lef"
cat > "$work/RM_IHPSG13_1P_16x2_test.lef" <<'EOF'
VERSION 5.7 ;
MACRO RM_IHPSG13_1P_16x2_test
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 20 BY 10 ;
  PIN A_ADDR[0]
    PORT
      LAYER Metal2 ;
        RECT 1 0 1.2 0.2 ;
    END
  END A_ADDR[0]
  PIN A_ADDR[1]
    PORT
      LAYER Metal2 ;
        RECT 2 0 2.2 0.2 ;
    END
  END A_ADDR[1]
  PIN A_BIST_EN
    PORT
      LAYER Metal2 ;
        RECT 3 0 3.2 0.2 ;
    END
  END A_BIST_EN
  PIN A_DIN[0]
    PORT
      LAYER Metal2 ;
        RECT 4 0 4.2 0.2 ;
    END
  END A_DIN[0]
  PIN A_DIN[1]
    PORT
      LAYER Metal2 ;
        RECT 5 0 5.2 0.2 ;
    END
  END A_DIN[1]
  OBS
    LAYER Metal1 ;
      RECT 0 0 20 10 ;
  END
END RM_IHPSG13_1P_16x2_test
END LIBRARY
EOF

report() {
  printf '{"figures": {"cell_area_um2": %s, "macro_area_um2": 200.0, "core_area_um2": 1000.0, ' "$1"
  printf '"utilisation_pct": 30.0, "power_mw": 10.0}}\n'
}
report 100.0 > "$work/report.json"

run() {
  local table="$1" lef="$2" report="$3"
  python3 "$script" --table "a=$table" --netlist "a=$work/sample.v" --report "a=$report" \
    --lef "$lef" --lef "$work" --out "$work/out.rst"
}

expect_failure() {
  local what="$1" message="$2"
  shift 2
  if run "$@" > "$work/log.txt" 2>&1; then
    echo "FAIL: accepted $what"
    exit 1
  fi
  if ! grep -qF "$message" "$work/log.txt"; then
    echo "FAIL: $what gave no message about '$message'"
    cat "$work/log.txt"
    exit 1
  fi
  echo "ok: refused $what: $(tail -n 1 "$work/log.txt")"
}

expect_row() {
  if ! grep -qE "^   $1\$" "$work/out.rst"; then
    echo "FAIL: no row matching '$1'"
    cat "$work/out.rst"
    exit 1
  fi
}

# Good sample
if ! run "$work/instances.tsv" "$work/cells.lef" "$work/report.json" > "$work/log.txt" 2>&1; then
  echo "FAIL: the good sample was refused"
  cat "$work/log.txt"
  exit 1
fi
head -n 1 "$work/out.rst" | grep -q '^\.\. Generated by scripts/area_table\.py from a = '
expect_row 'spare cells +2 +8\.0'
expect_row 'flip-flops +1 +24\.0'
expect_row 'timing repair +3 +20\.0'
expect_row 'Standard cells +15 +100\.0'
expect_row 'SRAM macros +1 +200\.0'
expect_row 'Fill cells, not in the cell area +1 +2\.0'
expect_row 'a +100\.0 +200\.0 +1,000\.0 +30\.00 +30\.00'
echo "ok: good sample, 100 um2 of cells and 30.00% utilization"

# Two revisions with a difference column
python3 "$script" --table "a=$work/instances.tsv" --table "b=$work/instances.tsv" \
  --netlist "a=$work/sample.v" --netlist "b=$work/sample.v" \
  --report "a=$work/report.json" --report "b=$work/report.json" \
  --lef "$work/cells.lef" --lef "$work" --out "$work/out.rst"
expect_row 'Standard cells +15 +100\.0 +15 +100\.0 +\+0 +\+0\.0'
echo "ok: two revisions with a difference column"

# Truncated instance tables
head -c -8 "$work/instances.tsv" > "$work/cut.tsv"
expect_failure "a table cut inside a line" "cut.tsv:18: 5 fields" \
  "$work/cut.tsv" "$work/cells.lef" "$work/report.json"

head -n 16 "$work/instances.tsv" > "$work/short.tsv"
expect_failure "a table cut after a line" "is not in $work/short.tsv" \
  "$work/short.tsv" "$work/cells.lef" "$work/report.json"

# A cell without a LEF size
sed '/^MACRO sg13g2_nand2_1$/,/^END sg13g2_nand2_1$/d' "$work/cells.lef" > "$work/missing.lef"
expect_failure "a cell missing from the LEF" "cell sg13g2_nand2_1 of _010_ has no SIZE" \
  "$work/instances.tsv" "$work/missing.lef" "$work/report.json"

# Reports that disagree by more than 0.01%, and one just within
report 100.02 > "$work/high.json"
expect_failure "a report whose cell area is 0.02% off" "differs from cell_area_um2 100.0200 um2" \
  "$work/instances.tsv" "$work/cells.lef" "$work/high.json"

sed 's/"macro_area_um2": 200.0/"macro_area_um2": 210.0/' "$work/report.json" > "$work/macro.json"
expect_failure "a report whose macro area disagrees" "differs from macro_area_um2 210.0000 um2" \
  "$work/instances.tsv" "$work/cells.lef" "$work/macro.json"

sed 's/"core_area_um2": 1000.0, //' "$work/report.json" > "$work/partial.json"
expect_failure "a report without the core area" "no figure core_area_um2" \
  "$work/instances.tsv" "$work/cells.lef" "$work/partial.json"

report 100.005 > "$work/near.json"
if ! run "$work/instances.tsv" "$work/cells.lef" "$work/near.json" > "$work/log.txt" 2>&1; then
  echo "FAIL: a report 0.005% off was refused"
  cat "$work/log.txt"
  exit 1
fi
echo "ok: accepted a report 0.005% off"

echo "area table input checks passed"
