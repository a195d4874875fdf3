#!/usr/bin/env bash
# The area budget must refuse a truncated instance table, a cell without a LEF size, a report that
# disagrees and an instance that no DEF holds.
set -euo pipefail

script="$(cd "$(dirname "$0")/.." && pwd)/scripts/area_budget.py"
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

# Stage DEFs: global holds a buffer that a later stage removes, closure adds the hold cells and a filler
component() {
  printf '    - %s %s + PLACED ( %s %s ) %s ;\n' "$@"
}
closure_components() {
  component FILLER_0_0 sg13g2_fill_2 0 0 N
  component clkbuf_0_clk sg13g2_buf_8 60000 60000 N
  component input1 sg13g2_buf_1 10000 10000 N
  component _010_ sg13g2_nand2_1 20000 10000 N
  component hold4 sg13g2_buf_1 40000 50000 N
  component hold5 sg13g2_dlygate4sd3_1 90000 90000 N
  component hold6 sg13g2_dlygate4sd3_1 95000 90000 N
  component 'u_alpha.state$_DFF_P_' sg13g2_sdfrbpq_2 50000 50000 N
  component u_alpha.state_8 sg13g2_tiehi 48000 50000 N
  component u_alpha.state_9 sg13g2_tielo 48000 54000 FS
  component u_beta.u_macro_10 sg13g2_tielo 100000 94000 N
  component u_beta.u_macro_11 sg13g2_tielo 102000 94000 N
  component u_beta.u_macro_12 sg13g2_tielo 104000 94000 N
  component u_beta.u_macro RM_IHPSG13_1P_16x2_test 100000 100000 N
  component output2 sg13g2_buf_4 150000 150000 N
  component spare_r00_c00_tielo0 sg13g2_tielo 198000 200000 FS
  component spare_r00_c00_inv0 sg13g2_inv_1 200000 200000 FS
}
write_def() {
  local components
  components="$(cat)"
  printf 'VERSION 5.8 ;\nDESIGN sample ;\nUNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( 300000 300000 ) ;\n'
  printf 'COMPONENTS %s ;\n%s\nEND COMPONENTS\nEND DESIGN\n' "$(grep -c . <<<"$components")" "$components"
}
closure_components | write_def > "$work/closure.def"
{ closure_components | grep -v -e FILLER -e ' hold'; component rebuffer7 sg13g2_buf_1 30000 10000 N; } \
  | write_def > "$work/global.def"

run() {
  local table="$1" lef="$2" report="$3" final="$4"
  python3 "$script" --table "$table" --netlist "$work/sample.v" --report "$report" \
    --def "global=$work/global.def" --def "closure=$final" --lef "$lef" --lef "$work" \
    --label "the sample" --out "$work/out.rst"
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
if ! run "$work/instances.tsv" "$work/cells.lef" "$work/report.json" "$work/closure.def" > "$work/log.txt" 2>&1; then
  echo "FAIL: the good sample was refused"
  cat "$work/log.txt"
  exit 1
fi
head -n 1 "$work/out.rst" | grep -q '^\.\. Generated by scripts/area_budget\.py from '
expect_row 'Standard cells +15 +100\.0 +100\.00 +6\.000'
expect_row 'hold +3 +20\.0 +0\.600 +100\.00 +0 +3'
expect_row 'global +14 +1 +13 +0 +0\.0 +0\.000'
expect_row 'closure +3 +0 +3 +3 +20\.0 +0\.600'
expect_row 'SRAM inputs +2 +16\.0 +0\.400'
expect_row 'registers +1 +4\.0 +0\.200'
expect_row 'SRAM macro pins +tie-low +3 +3 +1\.00 +12\.0 +0\.000'
expect_row 'register RESET_B pins +tie-high +1 +1 +1\.00 +4\.0 +0\.000'
expect_row 'other pins +tie-low +1 +1 +1\.00 +4\.0 +0\.000'
expect_row 'tie-low +4 +4 +2 +16\.0 +8\.0 +8\.0'
grep -q 'The ties of the spare cells (1) stay as they are' "$work/out.rst"
expect_row 'sg13g2_sdfrbpq_2 +1 +24\.0 +1\.500 +20\.0'
grep -q 'would give back 4.0 um2' "$work/out.rst"
echo "ok: good sample, hold cells by chain end, three macro-pin ties shared, spare ties kept, 4 um2 from a smaller flop"

# Truncated instance tables
head -c -8 "$work/instances.tsv" > "$work/cut.tsv"
expect_failure "a table cut inside a line" "cut.tsv:18: 5 fields" \
  "$work/cut.tsv" "$work/cells.lef" "$work/report.json" "$work/closure.def"

head -n 16 "$work/instances.tsv" > "$work/short.tsv"
expect_failure "a table cut after a line" "is not in $work/short.tsv" \
  "$work/short.tsv" "$work/cells.lef" "$work/report.json" "$work/closure.def"

# A cell without a LEF size
sed '/^MACRO sg13g2_nand2_1$/,/^END sg13g2_nand2_1$/d' "$work/cells.lef" > "$work/missing.lef"
expect_failure "a cell missing from the LEF" "cell sg13g2_nand2_1 of _010_ has no SIZE" \
  "$work/instances.tsv" "$work/missing.lef" "$work/report.json" "$work/closure.def"

# Reports that disagree
report 100.02 > "$work/high.json"
expect_failure "a report whose cell area is 0.02% off" "differs from cell_area_um2 100.0200 um2" \
  "$work/instances.tsv" "$work/cells.lef" "$work/high.json" "$work/closure.def"

sed 's/"power_mw": 10.0/"power_mw": 10.01/' "$work/report.json" > "$work/power.json"
expect_failure "a report whose total power is 0.1% off" "differs from power_mw 10.0100 mW" \
  "$work/instances.tsv" "$work/cells.lef" "$work/power.json" "$work/closure.def"

# DEFs that lack an instance, or end early
closure_components | grep -v ' hold4 ' | write_def > "$work/no_hold.def"
expect_failure "an instance that no DEF holds" "instance hold4 of the table is in none of the DEFs" \
  "$work/instances.tsv" "$work/cells.lef" "$work/report.json" "$work/no_hold.def"

closure_components | grep -v ' input1 ' | write_def > "$work/no_input.def"
expect_failure "an instance missing from the final DEF only" "instance input1 of the table is not in the final DEF" \
  "$work/instances.tsv" "$work/cells.lef" "$work/report.json" "$work/no_input.def"

head -n 12 "$work/closure.def" > "$work/cut.def"
expect_failure "a DEF cut inside its components" "cut.def: no whole COMPONENTS section" \
  "$work/instances.tsv" "$work/cells.lef" "$work/report.json" "$work/cut.def"

expect_failure "a missing DEF" "absent.def: cannot read" \
  "$work/instances.tsv" "$work/cells.lef" "$work/report.json" "$work/absent.def"

echo "area budget input checks passed"
