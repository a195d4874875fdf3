#!/usr/bin/env bash
# Proof that bit 22 of the squarer's fourteenth partial sum (loop index 13) reaches no bit of the
# engine's e = (d * d + 2^26) >> 27, and the same proof seen to fail for loop index 5.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=$(realpath -m "${1:-build/squarer_mutant_proof}")
rm -rf "$work" && mkdir -p "$work"
cd "$work"

# Copies of the squarer with bit 22 inverted after one addition of the loop
for index in 13 5; do
  python3 - "$root/rtl/squarer.sv" "$index" > "mutated_$index.sv" <<'PYTHON'
import sys
text = open(sys.argv[1]).read()
addition = "(SUM_WIDTH'(low >> (i + 1)) << (2 * i + 2))));\n"
if text.count(addition) != 1:
    sys.exit("the squarer's addition is not found once")
inverted = f"      if (i == {sys.argv[2]}) square[22] = ~square[22];\n"
print(text.replace("module squarer", "module squarer_mutated").replace(addition, addition + inverted), end="")
PYTHON
done

# e as the engine forms it, from either squarer
cat > halves.sv <<'VERILOG'
module gold (input logic signed [20:0] value, output logic [13:0] half);
  logic [40:0] square;
  squarer #(.WIDTH(21)) u_square (.value, .square);
  assign half = 14'((42'(square) + 42'd67108864) >> 27);
endmodule

module gate (input logic signed [20:0] value, output logic [13:0] half);
  logic [40:0] square;
  squarer_mutated #(.WIDTH(21)) u_square (.value, .square);
  assign half = 14'((42'(square) + 42'd67108864) >> 27);
endmodule
VERILOG

# Miter of the two, every input value at once
prove() {
  local index=$1
  cat > "proof_$index.ys" <<YOSYS
read_verilog -sv $root/rtl/squarer.sv mutated_$index.sv halves.sv
hierarchy -check
proc
flatten
opt -fast
miter -equiv -flatten -make_assert gold gate miter
hierarchy -top miter
sat -verify -prove-asserts -show-inputs
YOSYS
  local start=$SECONDS status=0
  yosys -q -l "proof_$index.log" "proof_$index.ys" > /dev/null 2>&1 || status=$?
  echo "loop index $index: exit $status after $((SECONDS - start)) s, $(grep -m 1 'SAT proof finished' "proof_$index.log" || echo 'no verdict')"
  return $status
}

failed=0
if prove 13 && grep -q "no model found: SUCCESS" proof_13.log; then
  echo "squarer proof: bit 22 after loop index 13 changes no bit of e for any d"
else
  echo "squarer proof: FAIL the proof for loop index 13 did not succeed"
  failed=1
fi
if ! prove 5 && grep -q "model found: FAIL" proof_5.log; then
  echo "squarer proof: bit 22 after loop index 5 changes e, at d = $(grep -m 1 -E '^ +.in_value +[0-9]' proof_5.log | awk '{print $2}')"
else
  echo "squarer proof: FAIL the proof did not find the difference after loop index 5"
  failed=1
fi
exit $failed
